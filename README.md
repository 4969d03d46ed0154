# Nidd-VRF

Nidd-VRF is the vector register file and the operand collectors of one GPU SIMD. It takes
decoded operations from waves of 16 threads, reads their three 512-bit sources from four banks
of register-file macros, gathers them in four operand collectors and dispatches one
three-operand operation per cycle. Results return on a masked 512-bit write-back bus, and
configuration and conflict statistics sit behind AXI4-Lite. The block is built in ASAP7 at
1.0 GHz as four hardened lane slices (`vrf_slice`), a control partition (`vrf_ctrl`) and top
logic (`nidd_vrf`), with 32 macros.

![Routed top level of the second rebuild, before its ECO](runs/pictures/nidd_vrf_second_routed.png)

The design is **not signed off**. Control (`vrf_ctrl`) gives SIGNOFF PASS: in the third
rebuild it was routed with the global router weighing each layer's resistance, repaired by the
ECO stage, which ends with a threshold swap on its extracted wires, and judged whole by the
sign-off command in both modes (setup +0.4 ps at SS, hold +3.6 ps at FF). The slice
(`vrf_slice`) gives SIGNOFF OPEN on setup alone: -24.5 ps at SS on 20 of its 396 operand
outputs (third rebuild, commit 2004c5e, whose ECO finishes its route in sessions of its own);
every other check passes. Its read pointer launches 26 ps late on the tree's padded branch, and
the slice was being built again at this commit with that pointer clocked about 30 ps earlier
from a clock buffer of its own. The top has no sign-off run yet: its build on the new views was running at this
commit, and the slice's change will change those views again. A trial top on
the second rebuild's views, routed with the weighting, closed its own setup and hold in the ECO
(+3.5 and +0.5 ps, 17 hold buffers instead of 275), where the second rebuild's top missed by
179.3 ps in flat timing on its dispatch outputs. Every open item is listed in `signoff/pending`
with its figure. The run records are *Third closure rebuild* (`runs/third_rebuild.rst`),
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
| Setup at SS, sign-off | WNS 0 | control +0.4 ps (third rebuild); slice -24.5 ps (operand outputs, third rebuild); top -172.7 ps at the first layout, +3.5 ps in the trial top's own ECO timing | `runs/third_rebuild.rst`, `runs/first_layout.rst` | 15ec13a and 2004c5e, 2004c5e, 0df7d59 |
| Hold at FF, sign-off | WNS 0 | control +3.6 ps (third rebuild); slice +0.3 ps (third rebuild); top -26.5 ps at the first layout, +0.5 ps in the trial top's own ECO timing | `runs/third_rebuild.rst`, `runs/first_layout.rst` | 15ec13a and 2004c5e, 2004c5e, 0df7d59 |
| Flat timing with parasitics | met at SS and FF | third rebuild's first top after its ECO, with the slice before its read-pointer change, func at SS: setup -21.1 ps (TNS -57.6 ps), hold +19.5 ps; grant and select paths +249.1 ps or more; FF and shift not yet read | `runs/third_rebuild.rst` | 2004c5e |
| Insertion delay | 600 ps (`clk`), 700 ps (`axi_clk`) | top before its ECO: latest `clk` register 545.8 ps flat and 589.4 ps in the top's clock report, `axi_clk` 527.3 ps flat | `runs/second_rebuild.rst` | c8dee2e |
| Skew | 100 ps, flat across levels | third rebuild's first top after its ECO: 68.7 ps at SS (`clk` insertion 477.9 to 546.6 ps, `axi_clk` 3.0 ps); second rebuild's top: 59.7 ps at FF; slice 46.5 ps alone, control 37.2 ps alone (third rebuild) | `runs/second_rebuild.rst`, `runs/third_rebuild.rst` | c8dee2e, 2004c5e, 15ec13a |
| Tap arrivals of the H-tree | within 25 ps | top before its ECO, routed: 28.0 ps at SS and 17.6 ps at FF, the divider late; the other seven taps within 9.4 ps at SS | `runs/second_rebuild.rst` | c8dee2e |
| `wclk` early at FF | at least 50 ps | 59.5 to 86.4 ps | `make clock-report-vrf_slice-fast` | d641d6e |
| Hold buffers | under 10% of cell area | slice 3.19%, control 1.31% (third rebuild) | `runs/third_rebuild.rst` | 2004c5e, 15ec13a |
| Clock-pin slew at TT, sign-off | 60 ps | slice 32.5 ps, control 23.9 ps (third rebuild) | `runs/third_rebuild.rst` | 2004c5e, 15ec13a |
| Static IR drop, sign-off | 1% partitions, 2% top | slice 0.83%, control 0.31% (third rebuild); top trial 1.55% (own analysis), 27.1% at the first layout | `runs/third_rebuild.rst`, `runs/closure.rst` | 2004c5e, 15ec13a, 9344b6f |
| Router violations and DRC | none | 0 and DRC clean in both partitions after the ECO (third rebuild) | `runs/third_rebuild.rst` | 2004c5e, 15ec13a |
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
| `make final-LEVEL`, `make eco-LEVEL`, `make abstract-LEVEL` | one level through routing, fill and GDS; the ECO stage on its routed database; a partition's LEF and Liberty views from the repaired database |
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
