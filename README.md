# Nidd-VRF

Nidd-VRF is the vector register file and the operand collectors of one GPU SIMD. It takes
decoded operations from waves of 16 threads, reads their three 512-bit sources from four banks
of register-file macros, gathers them in four operand collectors and dispatches one
three-operand operation per cycle. Results return on a masked 512-bit write-back bus, and
configuration and conflict statistics sit behind AXI4-Lite. The block is built in ASAP7 at
1.0 GHz as four hardened lane slices (`vrf_slice`), a control partition (`vrf_ctrl`) and top
logic (`nidd_vrf`), with 32 macros.

![Routed top level of the seventh closure pass](runs/pictures/nidd_vrf_seventh_routed.png)

The design is **not signed off**, and release 1.0 has not been made. In the tenth closure pass
(run record *Tenth closure pass*: `make signoff` on commit 02c03d9, in the
ninth pass's clean checkout, whose stages up to the partitions' routed and filled databases kept
their results by input hash), both partitions give **SIGNOFF PASS**, and again with
`signoff run --release`: the slice (`vrf_slice`) with setup +1.4 ps at SS and hold +3.2 ps at
FF, control (`vrf_ctrl`) with +4.2 ps and +4.6 ps. Their ECO stage now keeps the clock nets'
wires when it routes again, and the slice's ECO route starts with the whole block; in the eighth
and ninth passes the slice had missed setup or hold after its ECO. The run reached the top's ECO stage and ended
there when its machine was shut down, so the top's sign-off, flat timing and the reports of this
pass have not run, and the sign-off command's recorded runs of this pass were lost with its
`build/` folder.

Every open item is listed in `signoff/pending` with its figure. The earlier passes are recorded
in `runs/`: in the *Seventh closure pass* (commit 8583d83) every level passed the
sign-off command on its databases, the top in a second run after its stale pending row was
removed, while flat timing failed (hold -1.6 ps and -5.7 ps at FF, flat skew 125.0 ps at SS from
the slices' early macro read clocks). The *Eighth closure pass* (commit b07cb44)
trimmed the slices' macro read clocks to their registers' mean (the slice alone spans 36.9 ps,
100.7 ps before) and took in the slice-gap routing of commit f1f167e; the *Ninth
closure pass* (commit 2c2ab05) let the slice's ECO swap scan registers to faster
threshold flavours. The other records are *Sixth* to *Fourth closure pass*, *Third* and *Second
closure rebuild*, *Closure rebuild* and *First layout of every level*.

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
| Setup at SS, sign-off | WNS 0 | tenth pass: slice +1.4 ps, control +4.2 ps, top not run (-100.5 ps as routed, before its ECO); seventh pass: slice +1.8 ps, control +0.4 ps, top +9.7 ps | run records *Tenth closure pass*, *Seventh closure pass* | 02c03d9, 8583d83 |
| Hold at FF, sign-off | WNS 0 | tenth pass: slice +3.2 ps, control +4.6 ps, top not run (-33.4 ps as routed, before its ECO); seventh pass: slice +4.7 ps, control +3.6 ps, top +4.2 ps | run records *Tenth closure pass*, *Seventh closure pass* | 02c03d9, 8583d83 |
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
in a second run after its stale pending row was removed), and both partitions' SIGNOFF PASS,
with `--release` too, on the tenth pass's databases; the
specification, the interface and both design reviews with the reviews of every layout; the RTL
of every level, frozen; the bench, with 100% line and branch coverage; the reshaped floorplan
(die 1.96:1 under the area goal), buffered ports and scan outputs, the grid derived from the
current per feed point (top drop 1.54%), the partitions' trees built to one latency and the
top's trees to the same latency at both corners, the H-tree with matched taps (within 20.6 ps
at SS) and the forwarded `axi_aclk`; the ECO stage with its second pass judged one corner at a
time, and the hand-off scripts with their failing cases.

What is open is listed in `signoff/pending`, each row with its figure. In short: flat timing
across the levels (seventh pass: hold at FF by 1.6 ps and 5.7 ps, and flat skew at SS from the
slices' early macro read clocks and control's late tap), the top's ECO and sign-off on
databases of the current ECO stage (the tenth pass ended in the top's ECO), and the release
run. Release 1.0 and the hand-off
views wait for these.

The project's own checks stand beside the sign-off command where it measures nothing: the scan
shift simulation, the four-state simulation, the floorplan check, the clock and layout reports,
flat timing across the levels, the IR split and the hand-off manifest. Each is seen failing on
its case under `tests/cases`.
