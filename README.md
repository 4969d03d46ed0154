# Nidd-VRF

Nidd-VRF is the vector register file and the operand collectors of one GPU SIMD. It takes
decoded operations from waves of 16 threads, reads their three 512-bit sources from four banks
of register-file macros, gathers them in four operand collectors and dispatches one
three-operand operation per cycle. Results return on a masked 512-bit write-back bus, and
configuration and conflict statistics sit behind AXI4-Lite. The block is built in ASAP7 at
1.0 GHz as four hardened lane slices (`vrf_slice`), a control partition (`vrf_ctrl`) and top
logic (`nidd_vrf`), with 32 macros.

![Routed top level of the seventh closure pass](runs/pictures/nidd_vrf_seventh_routed.png)

The design is **not signed off**. In the seventh closure pass (`make signoff` on commit 8583d83,
run record *Seventh closure pass*, `runs/seventh_pass.rst`), both partitions give SIGNOFF PASS:
the slice (`vrf_slice`) with setup +1.8 ps at SS and hold +4.7 ps at FF, control (`vrf_ctrl`)
with +0.4 ps and +3.6 ps. The top (`nidd_vrf`), with its own clock trees now built to the
partitions' latency and its ECO stage judging each pass one corner at a time, passes every
timing check of the sign-off command (setup +9.7 ps at SS, hold +4.2 ps at FF, port skew
10.3 ps) and DRC, LVS, IR, clocks and electrical; in `make signoff` it failed on one item only,
the sixth pass's pending row for its hold miss, under which nothing fails any more. Run again on the same database with that row removed, the top's sign-off gives **SIGNOFF PASS** (29 checks passed, DRC on the deck's 113 of 561 windows), so every level has passed the sign-off command on the databases of this run. The design is still not signed off, because the project's flat timing fails and release 1.0 has not been run.
Flat timing across the levels passes at SS in both modes (func setup +4.9 ps, hold +9.5 ps;
-34.1 ps and -11.8 ps in the sixth pass) and still fails: hold -1.6 ps at FF into the intake
queue and -5.7 ps at FF in shift into control's scan input, and flat skew 125.0 ps at SS, from
the slices' early macro read clocks to control's latest registers. A change of the top's global
routing that keeps the dispatch outputs on M7 over the slices (commit f1f167e) was tried on
this pass's tree database: after its ECO stage the sign-off command's timing checks pass there
(setup +14.2 ps, hold +6.8 ps) and flat timing passes on every path, leaving only the flat skew
over its limit (114.1 ps at SS), since each slice alone spans 100.7 ps from its early macro read
clocks to its latest register. That change has had no full sign-off run yet. Every open item is listed in
`signoff/pending` with its figure. The run records are *Seventh closure pass*
(`runs/seventh_pass.rst`), *Sixth closure pass* (`runs/sixth_pass.rst`), *Fifth closure pass*
(`runs/fifth_pass.rst`), *Fourth closure pass* (`runs/fourth_pass.rst`), *Third closure
rebuild* (`runs/third_rebuild.rst`), *Second closure rebuild* (`runs/second_rebuild.rst`),
*Closure rebuild* (`runs/closure.rst`) and *First layout of every level*
(`runs/first_layout.rst`). Release 1.0 has not been made.

An eighth closure pass followed: `make signoff` from a clean checkout of commit b07cb44 (run
record *Eighth closure pass*, `runs/eighth_pass.rst`), which trims the slices' macro read clocks
to their registers' mean after timing repair and takes in the slice-gap routing of commit
f1f167e. In it, control repeated its databases and gives **SIGNOFF PASS** with
`signoff run --release`. The slice's routed read clocks stand within 11 ps of its register mean,
so that the slice spans 36.9 ps from its earliest read clock or register to its latest register
(100.7 ps in the seventh pass), but its ECO stage left setup -5.8 ps at SS on the operand outputs
and hold -3.6 ps at FF, and its sign-off gives **SIGNOFF FAIL** on `slack` alone (25 checks
passed). The run was stopped while the top was being routed; the top's ECO and sign-off, flat
timing and the reports of this pass have not run.

A ninth closure pass (run record *Ninth closure pass*, `runs/ninth_pass.rst`) lets the slice's
ECO repairs swap scan registers to their low and super-low threshold flavours (commit 2c2ab05):
the operand outputs' worst paths start at the read pointer's scan registers, which had been kept
at the regular threshold. In `make signoff` from a clean checkout of that commit, control
repeated its databases (setup +0.4 ps, hold +3.6 ps), and the slice's ECO read setup +13.9 ps
at SS after its first pass, with hold -6.8 ps at FF on scan inputs. Its second pass had not
finished its route when the run was stopped, so the slice has no ECO result in this pass, and
its sign-off, the top, flat timing and the reports have not run. The design is not signed off
and release 1.0 has not been made.

The RTL is frozen at commit be952b0. A later change to `rtl/` needs a reason from a report, a
review or a failing test, named in its commit message.

## Targets and results

Figures at SS, 0.63 V, 100 C with 5% OCV unless stated. Each names the run record in `runs/`
that gave it and the commit it was run on. Sign-off figures come from
`signoff run signoff/LEVEL.toml --record` (`make signoff-LEVEL`, which writes `runs/signoff.csv`).
"Trial" marks the top built outside `make` on the rebuilt partitions, measured by the flow and by
`scripts/flat_timing.tcl`, not by the sign-off command.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Dispatch rate on the bench workload | at least 0.85 | 0.851 (RTL, `+test=workload +seed=1`) | bench in `signoff run --only bench` | 7208048 |
| Conflict-free stream | 1 per cycle, at most 9 cycles | 1 per cycle, 6 to 7 cycles | bench `+test=stream` | 048dee1 |
| Coverage, lines and branches | 90% | 100% and 100% at every level | sign-off `coverage` | slice 9344b6f, control c2a9307 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | top 29 and 20; slice and control pass the sign-off `mutants` check | sign-off `mutants` | 7208048 |
| Setup at SS, sign-off | WNS 0 | seventh pass: slice +1.8 ps, control +0.4 ps, top +9.7 ps; eighth pass: slice -5.8 ps (operand outputs), control +0.4 ps, top not run; ninth pass, ECO stage (not sign-off): slice +13.9 ps after its first pass, control +0.4 ps | `runs/seventh_pass.rst`, `runs/eighth_pass.rst`, `runs/ninth_pass.rst` | 8583d83, b07cb44, 2c2ab05 |
| Hold at FF, sign-off | WNS 0 | seventh pass: slice +4.7 ps, control +3.6 ps, top +4.2 ps; eighth pass: slice -3.6 ps (slot scan inputs), control +3.6 ps, top not run; ninth pass, ECO stage (not sign-off): slice -6.8 ps after its first pass (scan inputs), control +3.6 ps | `runs/seventh_pass.rst`, `runs/eighth_pass.rst`, `runs/ninth_pass.rst` | 8583d83, b07cb44, 2c2ab05 |
| Flat timing with parasitics | met at SS and FF | seventh pass: func at SS setup +4.9 ps, hold +9.5 ps; func at FF setup +173.6 ps, hold -1.6 ps (`in_kind[1]` into the intake queue); shift at SS setup +869.8 ps, hold +9.5 ps; shift at FF hold -5.7 ps (`scan_in[10]` into control) | `runs/seventh_pass.rst` | 8583d83 |
| Insertion delay | 600 ps (`clk`), 700 ps (`axi_clk`) | seventh pass, top's clock report at SS: `clk` 530.9 to 553.1 ps, `axi_clk` 520.3 to 525.0 ps | `runs/seventh_pass.rst` | 8583d83 |
| Skew | 100 ps, flat across levels | seventh pass: top's clock report 22.2 ps at SS and 18.5 ps at FF; sign-off port skew 10.3 ps at SS (limit 50 ps); flat 125.0 ps at SS (over: the slices' macro read clocks against control's latest register) and 94.6 ps at FF; slice 42.8 ps and control 37.2 ps alone; eighth pass: the routed slice alone spans 36.9 ps with its macro read clocks (100.7 ps in the seventh), flat not run | `runs/seventh_pass.rst`, `runs/fifth_pass.rst`, `runs/eighth_pass.rst` | 8583d83, 00ffcf2, b07cb44 |
| Tap arrivals of the H-tree | within 25 ps | seventh pass: 20.6 ps at SS (171.6 to 192.2 ps) and 15.7 ps at FF | `make clock-report-nidd_vrf-slow`, `-fast`; `runs/seventh_pass.rst` | 8583d83 |
| `wclk` early at FF | at least 50 ps | 59.5 to 86.4 ps | `make clock-report-vrf_slice-fast` | d641d6e |
| Hold buffers | under 10% of cell area | seventh pass: top 1.83% (clock report); fifth pass: slice 3.41%; third rebuild: control 1.31% | `runs/seventh_pass.rst`, `runs/fifth_pass.rst`, `runs/third_rebuild.rst` | 8583d83, 00ffcf2, 15ec13a |
| Clock-pin slew at TT, sign-off | 60 ps | seventh pass: top 34.8 ps; fifth pass: slice 38.4 ps, control 23.9 ps | `runs/seventh_pass.rst`, `runs/fifth_pass.rst` | 8583d83, 00ffcf2 |
| Static IR drop, sign-off | 1% partitions, 2% top | fifth pass: slice 0.83%, control 0.31%; seventh pass: top 1.54% | `runs/fifth_pass.rst`, `runs/seventh_pass.rst` | 00ffcf2, 8583d83 |
| Router violations and DRC | none | fifth pass: 0 at every level, DRC clean in both partitions; seventh pass: top 0, DRC clean on the deck's 113 of 561 windows | `runs/fifth_pass.rst`, `runs/seventh_pass.rst` | 00ffcf2, 8583d83 |
| Cells as placed (4 slices, control, top) | about 106,000 and 32 macros | 102,762 and 32 macros | `runs/first_synthesis.rst` | 4069b4d |
| Utilization | 48% slice, 62% control at the start | 48% and 62% at the floorplan, 54.7% and 69.5% routed | `runs/closure.rst` | 4db1593, d641d6e |
| Die | near 2:1, at most 53,500 um2 | 322.272 x 164.16 um, 1.96:1, 52,904 um2 | `runs/die_outline.rst` | be8d9b5 |
| Channels between partitions | at most 10 um | 4.32 um and 2.59 um | `runs/die_outline.rst` | be8d9b5 |
| SLVT share | at most 35% of cells | slice 25.7%, control 11.7% | `make layout-report-LEVEL` | 4db1593, d641d6e |
| Scan chains | at most 300 flops, inside one partition | 272 slice, 211 control, 103 top; every chain shifts on the placed partitions, and on the routed levels of the fifth pass (the top with 63 chains through its partitions' routed netlists) | `make scan-LEVEL`, `make scan-final-LEVEL`; `runs/fifth_pass.rst` | 14dd006, 803afd0 |

## Using the repository

The tools needed are the `signoff` command (the project's sign-off), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, coverage and early sign-off at every level, the partitions through placement, and the project's own checks with their failing cases |
| `make signoff` | every level to GDS (the two partitions side by side, their sign-off runs beside the top's build), the sign-off command whole on each level, then the project's own reports (clock, layout, flat timing, IR split, scan shift, four-state check) |
| `make final-LEVEL`, `make eco-LEVEL`, `make abstract-LEVEL` | one level through routing, fill and GDS; the ECO stage on its routed database (with a second pass on its own extraction when the first leaves a miss, each pass judged in func and shift at SS and FF with one corner loaded); a partition's LEF and Liberty views from the repaired database |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC by mode and corner of every level, flat timing and a manifest in `build/handoff`, from the ECO stage's databases |
| `make clock-report-LEVEL-CORNER`, `make layout-report-LEVEL`, `make flat-timing`, `make ir-split` | the project's own reports on the routed levels |
| `signoff run signoff/LEVEL.toml --out DIR` | the sign-off command on one level |

`build/` holds every result and is never committed. Stages are skipped when the hash of their
inputs is unchanged, so a new checkout rebuilds only what its files change.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file |
| `views/` | behavioural model of the register-file macro |
| `model/` | transaction model and cycle rate model |
| `tb/` | self-checking top-level bench |
| `flow/` | constraints by mode, synthesis, floorplan, grid, scan and placement scripts |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `scripts/`, `tests/` | the project's own checks and their failing cases |
| `doc/` | specification, interface, timing budgets, design review, integration notes, test plan |
| `runs/` | run table, run records and layout pictures |

## Status

What is closed: SIGNOFF PASS at every level on the seventh closure pass's databases (the top
in a second run after its stale pending row was removed); the
specification, the interface and both design reviews with the reviews of every layout; the RTL
of every level, frozen; the bench, with 100% line and branch coverage; the reshaped floorplan
(die 1.96:1 under the area goal), buffered ports and scan outputs, the grid derived from the
current per feed point (top drop 1.54%), the partitions' trees built to one latency and the
top's trees to the same latency at both corners, the H-tree with matched taps (within 20.6 ps
at SS) and the forwarded `axi_aclk`; the ECO stage with its second pass judged one corner at a
time, and the hand-off scripts with their failing cases.

What is open is listed in `signoff/pending`, each row with its figure. In short: flat timing
across the levels (hold at FF by 1.6 ps and 5.7 ps, and flat skew at SS from the slices' early
macro read clocks and control's late tap), and the release run. Release 1.0 and the hand-off
views wait for these.

The project's own checks stand beside the sign-off command where it measures nothing: the scan
shift simulation, the four-state simulation, the floorplan check, the clock and layout reports,
flat timing across the levels, the IR split and the hand-off manifest. Each is seen failing on
its case under `tests/cases`.
