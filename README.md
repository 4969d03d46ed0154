# Nidd-VRF

Nidd-VRF is the vector register file and the operand collectors of one GPU SIMD. It takes
decoded operations from waves of 16 threads, reads their three 512-bit sources from four banks
of register-file macros, gathers them in four operand collectors and dispatches one
three-operand operation per cycle. Results return on a masked 512-bit write-back bus, and
configuration and conflict statistics sit behind AXI4-Lite. The block is built in ASAP7 at
1.0 GHz as four hardened lane slices (`vrf_slice`), a control partition (`vrf_ctrl`) and top
logic (`nidd_vrf`), with 32 macros.

![Routed top level of the thirteenth closure pass](runs/pictures/nidd_vrf_thirteenth_routed.png)

In the thirteenth closure pass (run record *Thirteenth closure pass*) **every level gives
SIGNOFF PASS** in the sign-off command: the slice (`vrf_slice`) with setup +1.4 ps at SS and
hold +3.2 ps at FF, control (`vrf_ctrl`) with +4.2 ps and +4.6 ps, both also with `--release`
(commit a6d2d4f), and the top (`nidd_vrf`) with setup +2.6 ps and hold +1.9 ps (SIGNOFF PASS, 28 checks passed,
commit 5f627af). That pass is `make signoff` on commit ab270b1, whose top placement removes
the global placer's buffers on detoured chains to the south outputs (design review L55), with
the AXI reset fixes (design review A1, A2), the clock-arrival tolerance in the top's port
constraints (A5) and the slew limit on the partitions' view inputs (L54). Release 1.0 has not
been made: two targets that the sign-off command does not judge are open in `signoff/pending`,
flat timing across the levels (setup -4.0 ps at SS, hold -13.5 ps at FF on the write-back inputs
into the slices) and the sustained workload's dispatch rate (eight of 16 seeds below 0.85). The
*Twelfth closure pass* (commit 5e9e975), the same design before L55's step, missed the top's
setup by 113.5 ps at SS.

Every open item is listed in `signoff/pending` with its figure. The earlier passes are recorded
in `runs/`: in the *Seventh closure pass* (commit 8583d83) every level passed the
sign-off command on its databases, the top in a second run after its stale pending row was
removed, while flat timing failed (hold -1.6 ps and -5.7 ps at FF, flat skew 125.0 ps at SS from
the slices' early macro read clocks). The *Eighth closure pass* (commit b07cb44)
trimmed the slices' macro read clocks to their registers' mean (the slice alone spans 36.9 ps,
100.7 ps before) and took in the slice-gap routing of commit f1f167e; the *Ninth
closure pass* (commit 2c2ab05) let the slice's ECO swap scan registers to faster
threshold flavours. In the *Eleventh closure pass* (commit 8d92488), before the tolerance, the
top missed setup by 11.6 ps at SS and had 27 pins over the slew limit, and the *Tenth closure
pass* ended in the top's ECO. The other records are *Sixth* to *Fourth closure pass*, *Third* and *Second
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
| Dispatch rate on the sustained workload | at least 0.85 on every seed | **not met**: 0.8444 to 0.8552 on seeds 1 to 16, eight below 0.85 (lowest seed 2); seed 1, the bench's run, 0.8507 | `make workload-rate` (RTL) | 8e18511 |
| Conflict-free stream | 1 per cycle, at most 9 cycles | 1 per cycle, 6 to 7 cycles | bench `+test=stream` | 048dee1 |
| Coverage, lines and branches | 90% | 100% and 100% at every level | sign-off `coverage` | slice 9344b6f, control c2a9307 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | top 29 and 20; slice and control pass the sign-off `mutants` check | sign-off `mutants` | 7208048 |
| Setup at SS, sign-off | WNS 0 | thirteenth pass: slice +1.4 ps, control +4.2 ps, top +2.6 ps; twelfth pass: top -113.5 ps (`dsp_opcode[14]`) | run records *Thirteenth closure pass*, *Twelfth closure pass* | ab270b1 and 5f627af, 5e9e975 |
| Hold at FF, sign-off | WNS 0 | thirteenth pass: slice +3.2 ps, control +4.6 ps, top +1.9 ps (shift; +9.0 ps in func) | run record *Thirteenth closure pass* | ab270b1 and 5f627af |
| Flat timing with parasitics | met at SS and FF | thirteenth pass: **fail**, func at SS setup -4.0 ps (`dsp_dst_bank[1]`), hold -1.0 ps; at FF setup +147.4 ps, hold -13.5 ps (`wb_data[188]` into a slice), shift alike | run record *Thirteenth closure pass* | ab270b1 |
| Insertion delay | 600 ps (`clk`), 700 ps (`axi_clk`) | thirteenth pass, top's clock report at SS: `clk` 523.1 to 547.3 ps, `axi_clk` 529.2 to 535.3 ps; slice 329.9 to 370.4 ps, control 346.0 to 388.9 ps from their clock pins (twelfth pass, the same partitions) | run records *Thirteenth closure pass*, *Twelfth closure pass* | ab270b1, 5e9e975 |
| Skew | 100 ps, flat across levels | thirteenth pass: top's clock report 24.2 ps at SS; flat 68.1 ps at SS and 62.1 ps at FF; slice 40.5 ps, control 43.0 ps (twelfth pass) | run records *Thirteenth closure pass*, *Twelfth closure pass* | ab270b1, 5e9e975 |
| Tap arrivals of the H-tree | within 25 ps | thirteenth pass: 18.7 ps at SS, 16.1 ps at TT | `make clock-report-nidd_vrf-slow`, `-typical`, `-fast`; run record *Thirteenth closure pass* | ab270b1 |
| `wclk` early at FF | at least 50 ps | 59.5 to 86.4 ps | `make clock-report-vrf_slice-fast` | d641d6e |
| Hold buffers | under 10% of cell area | thirteenth pass: top 4.19%; slice 3.23%, control 1.31% (clock reports) | run records *Thirteenth closure pass*, *Twelfth closure pass* | ab270b1, 5e9e975 |
| Clock-pin slew at TT, sign-off | 60 ps | thirteenth pass: top 43.3 ps; twelfth pass: slice 39.8 ps, control 23.9 ps | run records *Thirteenth closure pass*, *Twelfth closure pass* (sign-off `clocks`) | 5f627af, 5e9e975 |
| Static IR drop, sign-off | 1% partitions, 2% top | thirteenth pass: top 1.55%; twelfth pass: slice 0.83%, control 0.31% | run records *Thirteenth closure pass*, *Twelfth closure pass* (sign-off `ir`) | 5f627af, 5e9e975 |
| Router violations and DRC | none | thirteenth pass: 0 at the top, DRC clean on 113 of its 561 windows; twelfth pass: 0 in the partitions, clean on 36 of 112 (slice) and 36 of 44 (control) windows | run records *Thirteenth closure pass*, *Twelfth closure pass* | 5f627af, 5e9e975 |
| Cells as placed (4 slices, control, top) | about 106,000 and 32 macros | 102,762 and 32 macros | `runs/first_synthesis.rst` | 4069b4d |
| Utilization | 48% slice, 62% control at the start | 48% and 62% at the floorplan, 54.7% and 69.5% routed | `runs/closure.rst` | 4db1593, d641d6e |
| Die | near 2:1, at most 53,500 um2 | 322.272 x 165.78 um, 1.94:1, 53,426 um2 (north strip 3.78 um) | run record *Twelfth closure pass* | 5e9e975 |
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
| `make test-axi-power-on` | the bench from a set power-up state of the reset synchronizers, with a read of ID from the first `axi_aclk` edge after the power-on reset (part of `make ci`) |
| `make workload-rate` | the sustained workload on seeds 1 to 16, each held to 0.85 (outside `make ci`) |
| `signoff run signoff/LEVEL.toml --out DIR` | the sign-off command on one level |

`build/` holds every result and is never committed. Stages are skipped when the hash of their
inputs is unchanged, so a new checkout rebuilds only what its files change.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file |
| `views/` | behavioural model of the register-file macro |
| `model/` | transaction model and cycle rate model |
| `tb/` | self-checking top-level bench and the workload-rate script |
| `flow/` | constraints by mode, synthesis, floorplan, grid, scan and placement scripts |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `scripts/`, `tests/` | the project's own checks and their failing cases, and the power-on test's top |
| `doc/` | specification, interface, timing budgets, design review, integration notes, test plan |
| `runs/` | run table, run records and layout pictures |

## Status

What is closed: SIGNOFF PASS at every level in the thirteenth closure pass, with the
clock-arrival tolerance in the constraints, and with `--release` on both partitions; the
specification, the interface and both design reviews with the reviews of every layout; the RTL
of every level, frozen, with the AXI reset fixes (design review A1, A2); the bench, with 100%
line and branch coverage and an AXI checker that judges every edge after a release; the
reshaped floorplan (die 1.94:1 under the area goal), buffered ports and scan outputs, the grid
derived from the current per feed point, the partitions' trees built to one latency and the
top's trees to the same latency at both corners, the H-tree with matched taps and the forwarded
`axi_aclk`; the clock and layout reports at every corner; the ECO stage with its second pass
judged one corner at a time, and the hand-off scripts with their failing cases.

What is open is listed in `signoff/pending`, each row with its figure: flat timing across the
levels (setup -4.0 ps at SS, hold -13.5 ps at FF), the sustained workload's dispatch rate
(eight of 16 seeds below 0.85), and with them the release run of the top, release 1.0 and the
hand-off views.

The project's own checks stand beside the sign-off command where it measures nothing: the scan
shift simulation, the four-state simulation, the floorplan check, the clock and layout reports,
flat timing across the levels, the IR split and the hand-off manifest. Each is seen failing on
its case under `tests/cases`.
