# Nidd-VRF

Nidd-VRF is the vector register file and the operand collectors of one GPU SIMD. It takes
decoded operations from waves of 16 threads, reads their three 512-bit sources from four banks
of register-file macros, gathers them in four operand collectors and dispatches one
three-operand operation per cycle. Results return on a masked 512-bit write-back bus, and
configuration and conflict statistics sit behind AXI4-Lite. The block is built in ASAP7 at
1.0 GHz as four hardened lane slices (`vrf_slice`), a control partition (`vrf_ctrl`) and top
logic (`nidd_vrf`), with 32 macros.

![Routed top level of the fourth closure pass, after its ECO](runs/pictures/nidd_vrf_third_routed.png)

The design is **not signed off**. Control (`vrf_ctrl`) gives SIGNOFF PASS: in the third
rebuild it was routed with the global router weighing each layer's resistance, repaired by the
ECO stage, which ends with a threshold swap on its extracted wires, and judged whole by the
sign-off command in both modes (setup +0.4 ps at SS, hold +3.6 ps at FF). The slice
(`vrf_slice`), with its read pointer clocked from a buffer of its own, now meets setup at SS
(+0.9 ps on its operand outputs, where it missed by 24.5 ps), but its sign-off fails on the
port skew at SS (53.9 ps against 50 ps, the tag registers of its ungated branch) and misses hold
at FF by 1.8 ps on two macro read addresses (fourth closure pass, run on commit 71fe5ee). A
rebuild from its tree stage with both causes fixed (commit a21c57b) was in its ECO at this
commit. The top (`nidd_vrf`) was built through `make` on that slice's views and judged whole
for the first time since the first layout: it fails `grid` (the H-tree's dummy loads had no
supply) and `crossings` (the scan inputs in func), misses setup by 8.0 ps at SS and hold by
11.0 ps at FF, and has three slew violations on one long net; its H-tree taps now arrive
within 5.9 ps at SS. Flat timing across the levels misses setup by 49.8 ps at SS on a
write-back input and hold by 11.0 ps at FF. Each of these has a fix in the flow at this commit
(run record *Fourth closure pass*), except the top's `clk` insertion of 609.4 ps at SS behind
the ECO's clock repeaters, and the top is to be built once more on the slice's new views.
Every open item is listed in `signoff/pending` with its figure. The run records are *Fourth
closure pass* (`runs/fourth_pass.rst`), *Third closure rebuild* (`runs/third_rebuild.rst`),
*Second closure rebuild* (`runs/second_rebuild.rst`), *Closure rebuild* (`runs/closure.rst`)
and *First layout of every level* (`runs/first_layout.rst`).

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
| Setup at SS, sign-off | WNS 0 | control +0.4 ps (third rebuild); slice +0.9 ps (operand outputs, fourth pass); top -8.0 ps (`dsp_opcode[8]`, fourth pass) | `runs/third_rebuild.rst`, `runs/fourth_pass.rst` | 15ec13a and 2004c5e, 71fe5ee, 71fe5ee |
| Hold at FF, sign-off | WNS 0 | control +3.6 ps (third rebuild); slice -1.8 ps (two macro read addresses, fourth pass); top -11.0 ps (the dispatch station's scan inputs, fourth pass) | `runs/third_rebuild.rst`, `runs/fourth_pass.rst` | 15ec13a and 2004c5e, 71fe5ee, 71fe5ee |
| Flat timing with parasitics | met at SS and FF | fourth pass, func at SS: setup -49.8 ps (TNS -135.8 ps, `wb_row[2]` into the east slice), hold -10.3 ps; func at FF: hold -11.0 ps; shift: setup +828.3 ps or more, hold -10.3 ps at SS and -11.0 ps at FF | `runs/fourth_pass.rst` | 71fe5ee |
| Insertion delay | 600 ps (`clk`), 700 ps (`axi_clk`) | fourth pass, top's clock report at SS: `clk` 542.4 to 609.4 ps (over, behind an ECO clock repeater), `axi_clk` 539.2 to 542.1 ps; flat midpoint up to 568.1 ps | `runs/fourth_pass.rst` | 71fe5ee |
| Skew | 100 ps, flat across levels | fourth pass: 74.4 ps at SS and 46.0 ps at FF flat (`axi_clk` 2.5 ps); slice 63.7 ps alone (fourth pass), control 37.2 ps alone (third rebuild) | `runs/fourth_pass.rst`, `runs/third_rebuild.rst` | 71fe5ee, 15ec13a |
| Tap arrivals of the H-tree | within 25 ps | fourth pass, routed top after its ECO: 5.9 ps at SS (177.7 to 183.6 ps, the divider at 179.0 ps) and 3.4 ps at FF | `make clock-report-nidd_vrf-slow`, `-fast`; `runs/fourth_pass.rst` | 71fe5ee |
| `wclk` early at FF | at least 50 ps | 59.5 to 86.4 ps | `make clock-report-vrf_slice-fast` | d641d6e |
| Hold buffers | under 10% of cell area | slice 3.29% and top 1.46% (fourth pass, ECO figures and the top's clock report), control 1.31% (third rebuild) | `runs/fourth_pass.rst`, `runs/third_rebuild.rst` | 71fe5ee, 15ec13a |
| Clock-pin slew at TT, sign-off | 60 ps | slice 34.8 ps (fourth pass), control 23.9 ps (third rebuild); top within its limit (sign-off `clocks` passed) | `runs/fourth_pass.rst`, `runs/third_rebuild.rst` | 71fe5ee, 15ec13a |
| Static IR drop, sign-off | 1% partitions, 2% top | slice 0.83% (fourth pass), control 0.31% (third rebuild); top not measured (its sign-off `ir` could not run on the dummies without supply), trial 1.55% (own analysis) | `runs/fourth_pass.rst`, `runs/third_rebuild.rst` | 71fe5ee, 15ec13a |
| Router violations and DRC | none | 0 and DRC clean in both partitions after the ECO (third rebuild, slice again in the fourth pass); top 0 and DRC clean on the deck's 113 of 561 windows (fourth pass) | `runs/third_rebuild.rst`, `runs/fourth_pass.rst` | 2004c5e, 15ec13a, 71fe5ee |
| Cells as placed (4 slices, control, top) | about 106,000 and 32 macros | 102,762 and 32 macros | `runs/first_synthesis.rst` | 4069b4d |
| Utilization | 48% slice, 62% control at the start | 48% and 62% at the floorplan, 54.7% and 69.5% routed | `runs/closure.rst` | 4db1593, d641d6e |
| Die | near 2:1, at most 53,500 um2 | 322.272 x 164.16 um, 1.96:1, 52,904 um2 | `runs/die_outline.rst` | be8d9b5 |
| Channels between partitions | at most 10 um | 4.32 um and 2.59 um | `runs/die_outline.rst` | be8d9b5 |
| SLVT share | at most 35% of cells | slice 25.7%, control 11.7% | `make layout-report-LEVEL` | 4db1593, d641d6e |
| Scan chains | at most 300 flops, inside one partition | 272 slice, 211 control, 103 top; every chain shifts on the placed partitions | `make scan-LEVEL` | 14dd006 |

## Using the repository

The tools needed are the `signoff` command (the project's sign-off), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, coverage and early sign-off at every level, the partitions through placement, and the project's own checks with their failing cases |
| `make signoff` | every level to GDS (the two partitions side by side, their sign-off runs beside the top's build), the sign-off command whole on each level, then the project's own reports (clock, layout, flat timing, IR split, scan shift, four-state check) |
| `make final-LEVEL`, `make eco-LEVEL`, `make abstract-LEVEL` | one level through routing, fill and GDS; the ECO stage on its routed database (with a second pass on its own extraction when the first leaves a miss); a partition's LEF and Liberty views from the repaired database |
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

What is closed: control, signed off (SIGNOFF PASS, third rebuild); the specification, the
interface and both design reviews with the review of the first layout; the RTL of every level, frozen; the bench, with 100% line and branch coverage; the
reshaped floorplan (die 1.96:1 under the area goal), buffered ports and scan outputs, the grid
derived from the current per feed point, the partitions' trees built to one latency with clock
slew under 50 ps, the H-tree with matched taps and the forwarded `axi_aclk`; the ECO stage and
the hand-off scripts with their failing cases.

What is open is listed in `signoff/pending`, each row with its figure. In short: the slice's
operand outputs (-58.3 ps at SS in the second rebuild's sign-off; its third build, with the
resistance weighting and the threshold swap, was in its ECO at this commit); the top's build on
the third rebuild's views, its ECO and sign-off, flat timing across the levels (the second
rebuild's top missed setup by 179.3 ps on its dispatch outputs) and the divider's H-tree tap
(26 to 28 ps late in the second rebuild, its node since moved). Release 1.0 waits for these.

The project's own checks stand beside the sign-off command where it measures nothing: the scan
shift simulation, the four-state simulation, the floorplan check, the clock and layout reports,
flat timing across the levels, the IR split and the hand-off manifest. Each is seen failing on
its case under `tests/cases`.
