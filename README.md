# Nidd-VRF

Nidd-VRF is the vector register file and the operand collectors of one GPU SIMD. It takes
decoded operations from waves of 16 threads, reads their three 512-bit sources from four banks
of register-file macros, gathers them in four operand collectors and dispatches one
three-operand operation per cycle. Results return on a masked 512-bit write-back bus, and
configuration and conflict statistics sit behind AXI4-Lite. The block is built in ASAP7 at
1.0 GHz as four hardened lane slices (`vrf_slice`), a control partition (`vrf_ctrl`) and top
logic (`nidd_vrf`), with 32 macros.

![Routed top level of the twelfth closure pass](runs/pictures/nidd_vrf_twelfth_routed.png)

The design is **not signed off**, and release 1.0 has not been made. The twelfth closure pass
(run record *Twelfth closure pass*) is `make signoff` on commit 5e9e975, from an empty `build/`
on a new machine, with the AXI reset fixes (design review A1, A2), the clock-arrival tolerance
in the top's port constraints (A5) and the slew limit on the partitions' view inputs (L54). In it
both partitions give **SIGNOFF PASS**: the slice (`vrf_slice`) with setup +1.4 ps at SS and hold
+3.2 ps at FF, control (`vrf_ctrl`) with +4.2 ps and +4.6 ps. The top (`nidd_vrf`) gives
**SIGNOFF FAIL** on `slack` alone among its measured checks: setup -113.5 ps at SS on 10
dispatch outputs (-12.6 ps at TT) and shift hold -1.0 ps at FF on `scan_in[4]`; `electrical`
failed only on a stale pending row of the eleventh pass, since removed, and the other 27 checks
pass, `drc`, `lvs`, `ir` and `clocks` among them. The project's clock and layout reports pass at
every level; flat timing fails (setup -122.9 ps at SS on the same outputs, hold -13.6 ps at FF
on the write-back inputs into the slices). The setup miss comes from the top's placement: the
dispatch outputs' chains run from the station in the channel's centre through buffers of the
global placer towards the channel's east end and back before they drop to the south ports
(design review L55). Commit ab270b1 removes those buffers at placement; `make signoff` has not
run with it yet.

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
| Setup at SS, sign-off | WNS 0 | twelfth pass: slice +1.4 ps, control +4.2 ps, top **-113.5 ps** (`dsp_opcode[14]`, 10 endpoints; -12.6 ps at TT); seventh pass, before the tolerance: slice +1.8 ps, control +0.4 ps, top +9.7 ps | run records *Twelfth closure pass*, *Seventh closure pass* | 5e9e975, 8583d83 |
| Hold at FF, sign-off | WNS 0 | twelfth pass: slice +3.2 ps, control +4.6 ps, top +6.4 ps in func and **-1.0 ps** in shift (`scan_in[4]`); seventh pass: slice +4.7 ps, control +3.6 ps, top +4.2 ps | run records *Twelfth closure pass*, *Seventh closure pass* | 5e9e975, 8583d83 |
| Flat timing with parasitics | met at SS and FF | twelfth pass: **fail**, func at SS setup -122.9 ps (`dsp_opcode[14]`), hold -2.1 ps; at FF setup +32.4 ps, hold -13.6 ps (`wb_data[192]` into a slice), shift alike; seventh pass: func at SS setup +4.9 ps, hold +9.5 ps, at FF hold -1.6 ps, shift at FF hold -5.7 ps | run records *Twelfth closure pass*, *Seventh closure pass* | 5e9e975, 8583d83 |
| Insertion delay | 600 ps (`clk`), 700 ps (`axi_clk`) | twelfth pass, top's clock report at SS: `clk` 523.4 to 548.9 ps, `axi_clk` 527.9 to 535.1 ps; slice 329.9 to 370.4 ps, control 346.0 to 388.9 ps from their clock pins | run record *Twelfth closure pass* | 5e9e975 |
| Skew | 100 ps, flat across levels | twelfth pass: top's clock report 25.5 ps at SS, slice 40.5 ps, control 43.0 ps; sign-off port skew 12.0 ps at SS (limit 50 ps); flat 69.8 ps at SS and 63.1 ps at FF | run record *Twelfth closure pass* | 5e9e975 |
| Tap arrivals of the H-tree | within 25 ps | twelfth pass: 18.6 ps at SS (170.6 to 189.2 ps), 16.2 ps at TT, 14.7 ps at FF | `make clock-report-nidd_vrf-slow`, `-typical`, `-fast`; run record *Twelfth closure pass* | 5e9e975 |
| `wclk` early at FF | at least 50 ps | 59.5 to 86.4 ps | `make clock-report-vrf_slice-fast` | d641d6e |
| Hold buffers | under 10% of cell area | twelfth pass: top 3.80%, slice 3.23%, control 1.31% (clock reports) | run record *Twelfth closure pass* | 5e9e975 |
| Clock-pin slew at TT, sign-off | 60 ps | twelfth pass: top 39.9 ps, slice 39.8 ps, control 23.9 ps | run record *Twelfth closure pass* (sign-off `clocks`) | 5e9e975 |
| Static IR drop, sign-off | 1% partitions, 2% top | twelfth pass: slice 0.83%, control 0.31%, top 1.55% | run record *Twelfth closure pass* (sign-off `ir`) | 5e9e975 |
| Router violations and DRC | none | twelfth pass: 0 at every level; DRC clean on the deck's windows (slice 36 of 112, control 36 of 44, top 113 of 561) | run record *Twelfth closure pass* | 5e9e975 |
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

What is closed: SIGNOFF PASS at every level on the seventh closure pass's databases (the top
in a second run after its stale pending row was removed), before the clock-arrival tolerance was
in the constraints, and both partitions' SIGNOFF PASS in the eleventh and twelfth passes' runs
of `make signoff` (with `--release` too in the eleventh); the specification, the interface and
both design reviews with the reviews of every layout; the RTL of every level, frozen, with the
AXI reset fixes (design review A1, A2); the bench, with 100% line and branch coverage and an AXI
checker that judges every edge after a release; the reshaped floorplan (die 1.94:1 under the area
goal), buffered ports and scan outputs, the grid derived from the current per feed point (top
drop 1.55%), the partitions' trees built to one latency and the top's trees to the same latency
at both corners, the H-tree with matched taps (within 18.6 ps at SS) and the forwarded
`axi_aclk`; the top's clock reports at every corner; the ECO stage with its second pass judged
one corner at a time, and the hand-off scripts with their failing cases.

What is open is listed in `signoff/pending`, each row with its figure. In short: the top's
setup at SS (-113.5 ps) and TT (-12.6 ps) and its shift hold at FF (-1.0 ps) in the sign-off
command, flat timing across the levels (setup -122.9 ps at SS, hold -13.6 ps at FF), the
sustained workload's dispatch rate (eight of 16 seeds below 0.85), and the release run.
Release 1.0 and the hand-off views wait for these.

The project's own checks stand beside the sign-off command where it measures nothing: the scan
shift simulation, the four-state simulation, the floorplan check, the clock and layout reports,
flat timing across the levels, the IR split and the hand-off manifest. Each is seen failing on
its case under `tests/cases`.
