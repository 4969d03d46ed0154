Closure rebuild
===============

We rebuilt both partitions from the frozen RTL with the fixes of the review of the first layout
(*Nidd-VRF design review*, Review of the first layout): the slice reshaped to 77.76 x 138.24 um,
buffered scan outputs, the grant, operand and reset budgets split again, and the partitions'
trees built to one register latency. Each partition then went through the new ECO stage and a
whole sign-off run. The top was built once on the rebuilt partitions as a trial, in a folder of
its own, to judge the new die, port buffers, grid and H-tree before its run through ``make``.
The thread counts were 8 for the slice and the top's routing and 4 for control.

Partitions
----------

Commands: ``make final-vrf_ctrl`` and ``make final-vrf_slice`` (commit d641d6e and the files of
14dd006), ``make eco-LEVEL``, then ``signoff run signoff/LEVEL.toml -j 4 --record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vrf_slice``
     - ``vrf_ctrl``
   * - die
     - 77.76 x 138.24 um
     - 216 x 14.85 um
   * - global route overflow
     - 0
     - 0
   * - detailed route violations by pass
     - 5,490, 840, 472, 24, 4, 3, 3, 0
     - 5,883, 1,054, 624, 35, 8, 8, 0
   * - detailed route time
     - 80.9 min, 8 threads
     - 52.5 min, 4 threads
   * - core utilization after the ECO
     - 54.7%
     - 69.5%
   * - SLVT share
     - 25.7%
     - 11.7%
   * - register clock latency at SS and FF, mean
     - 357.0 and 205.8 ps
     - 366.4 and 213.9 ps
   * - register skew at SS and FF
     - 59.6 and 44.2 ps
     - 43.0 and 39.7 ps
   * - clock-pin slew, worst, sign-off at TT (limit 60 ps)
     - 46.3 ps
     - 28.6 ps
   * - ``wclk`` early at FF (at least 50 ps)
     - 59.5 to 86.4 ps
     - 
   * - hold buffers over cell area
     - 3.94% after the ECO
     - 0.79% before the ECO
   * - static IR drop, sign-off (limit 1%)
     - 0.84%
     - 0.29%
   * - setup WNS at SS, sign-off
     - -28.5 ps on 192 operand outputs, -24.8 ps on ``write_accept`` to the store clock gate
     - -23.7 ps on 23 endpoints from ``dispatch_pop``, -6.7 ps on ``intake_pop``
   * - hold WNS at FF, sign-off
     - -20.7 ps on 4 macro read-address pins
     - -15.8 ps on 62 endpoints from the intake inputs
   * - sign-off verdict
     - FAIL: slack open; clocks and electrical pass, and their pending rows must go
     - FAIL: slack and electrical open; clocks passes, and its pending row must go

Control's figures are those of its routed database before the ECO (sign-off at 11:47), because
its ECO did not finish (below). The slice's figures are after the ECO.

The clock fixes worked where they were aimed. The slice's store branch, at 95.7 ps of clock-pin
slew before, now has 25 to 29 ps at SS, and no register pin of either partition is over 50 ps at
SS. The two partitions' register latency lies 9.4 ps apart at SS and 8.1 ps at FF, where it was
110 ps apart in the first layout. Each pads its root after repair: control took eight pads and
the slice one.

What is left in the partitions:

- The operand outputs still miss by 28.5 ps with 310 ps of the dispatch budget. The path is
  ``read_pointer`` through two buffers (fanout 47) to the queue-head mux and the port buffer,
  about 330 ps. A replicated read pointer, or the pointer clocked early, is the next fix.
- ``write_accept`` reaches the store clock gate's enable 24.8 ps late at the 680 ps input budget.
- Hold at the macros' read address misses by 20.7 ps at FF on four pins. The ECO's hold repair
  stopped short of them (RSZ-0064).
- Control misses setup from ``dispatch_pop`` (680 ps budget) by 23.7 ps and hold from the intake
  inputs by 15.8 ps. Both were left to the ECO.

ECO stage
---------

On the slice the stage ran at 8 threads in 38 minutes, with the stage as of commit 4db1593 (before
the neighbour step of 9344b6f). It resized or added 772 cells and routed 1,673 nets again, and
the router ended with no violation. Its own figures, both corners in one session:

.. list-table::
   :header-rows: 1

   * - Figure
     - as routed
     - after the ECO, extracted
   * - setup WNS and TNS
     - -42.7 ps, -6,562.9 ps (372 endpoints)
     - -30.7 ps, -1,977.4 ps (219 endpoints)
   * - hold WNS and TNS
     - -20.9 ps, -506.3 ps (74 endpoints)
     - -19.5 ps, -29.7 ps (2 endpoints)
   * - slew violations
     - 36
     - 0
   * - hold buffers over cell area
     - 3.19%
     - 3.94%

Control's ECO failed in every run. The router stopped with DRT-1231 (a pin without an access
point) on ``u_decode.decode_segments[0]/D``, and after the neighbour step on
``u_segment_map.entries[4][44]/SE``, cells that the ECO had not changed. The error names no
cell, so the retry can only widen the reroute. With new cells kept two sites apart the error
came back on the same SE pin, after a reroute of every net within 8 sites of a changed cell on
the decode register's D pin again, and after 16 sites on ``u_collector_table.wave[3][1]/SI``. The router's arguments are those of the flow's own
route, which found access to both pins. The stage is committed, but control has no repaired
database yet, and the cause is not found.

Top trial
---------

The top was built in its own folder on the partitions' final views (the slice's written from
its final database in sessions of one corner, control's from ``make abstract-vrf_ctrl``), with
the committed scripts at 9344b6f, through placement, the H-tree, routing and GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Trial
   * - die
     - 349.92 x 151.20 um, 2.31:1
     - 322.272 x 164.16 um, 1.96:1, 52,904 um2
   * - ports without a buffer
     - 2,088
     - none but ``clk`` and the two tied outputs
   * - global route overflow
     - 0 (with the M6 and M7 adjustment removed)
     - 0
   * - H-tree tap arrivals at SS, spread
     - 171.6 to 282.7 ps, 111.1 ps
     - 173.4 to 185.7 ps, 12.2 ps
   * - H-tree tap arrivals at FF, spread
     - 
     - 96.7 to 105.1 ps, 8.5 ps
   * - top-logic trees against the partitions' 361.7 ps at SS
     - 
     - 361.9 to 371.5 ps
   * - ``axi_aclk`` pin against the AXI registers, after the gate, SS and FF
     - about 216 ps early
     - +0.8 and +0.7 ps

The tap figures are the tree stage's own, on placement parasitics, one corner a session. The
clock report on the routed trial (``scripts/clock_report.tcl`` at SS with the trial's SPEF and
the partitions' views) reads the taps apart by 37.4 ps, from the divider at 164.2 ps and the
slices at 175.1 to 179.3 ps to control at 201.6 ps. Control's tap net is the longest (60 um,
up to its clock pin on the north edge), and it came out 22 ps slower than the tree stage's
estimate. The same report finds the top's latest register at 641.5 ps (limit 600 ps) and a
clock-pin slew of 91.8 ps at SS on the dispatch station's queue.

The tap check of that report used the tap nets by name, which the tree builder renames below
the top logic's tap buffers, and read 234.8 ps on the trial. It now takes each partition's
clock pin and the output of each top-logic tap buffer. A slice's tap slowed by four buffers
(``tests/cases/clock_report_top/slow_tap.tcl``) moves the spread to 106.9 ps and the report
names the new late tap.

A first trial placement on the slice's views written from its tree stage missed setup by
32.1 ps on the ``dsp_`` outputs from the top's dispatch station. The channel repeater above each
such port was a fixed BUFx4, which took 179 ps over the 140 um to the south edge and left the
port buffer a 78 ps slew. The repeaters are now kept fixed through placement and released to
the timing repair after the tree, which sized them up to BUFx12f in the routed trial.

Flat timing of the routed trial (``scripts/flat_timing.tcl`` on the top's, the repaired slice's
and control's final netlists and SPEF) found the next causes:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS, TNS
     - -234.2 ps, -7,697.1 ps
     - -16.2 ps, -16.2 ps
   * - hold WNS, TNS
     - -42.0 ps, -720.4 ps
     - -44.5 ps, -836.6 ps
   * - mean register arrival: slices, control, top
     - 494.3 to 498.5, 550.1, 559.7 ps
     - 286.6, 326.7, 310.3 ps
   * - flat skew (limit 100 ps)
     - 145.9 ps
     - 78.3 ps
   * - grant and select paths, worst setup slack
     - +170.8 ps
     - 
   * - paths from ``scan_in`` ending on scan inputs held by ``scan_en`` = 0
     - 63 of 63
     - 63 of 63

- The worst setup path runs from ``wb_row[0]`` to a slice's ``store_row``. The write-back port is
  on the south edge, the slice's ``write_row`` pin was on its north edge and its write register
  at its south pins, so the row crossed the slice twice: 175 ps through the top's channel
  repeater and 233 ps on the first of the slice's hold buffers. The pins have since moved to the
  slice's south edge (commit 12c2f37), which needs a new slice layout. A placement of the
  slice with the moved pins (``do-place`` in a folder of its own, 4 threads) met setup at SS with
  ideal clocks (WNS +12.8 ps, TNS 0, operand outputs +19.9 ps); it was not routed.
- The slices' registers see the clock 55 to 65 ps before control's and the top's. Inside the
  partitions the latencies agree within 10 ps, so the drift is in the H-tree's routed taps: the
  slices' tap nets are short, while control's (60 um) and the divider's (73 um) are long, and the
  tree stage balanced them on placement parasitics. The taps need balancing on routed wires.
- The worst hold paths at FF run into scan inputs between ``axi_clk`` and ``clk`` registers. The
  flow's two-corner session leaves the paths between those clocks out of its repair, so they
  are left to a repair with one corner loaded.

What failed or went unchecked
-----------------------------

- The top has not been built through ``make`` on the repaired partitions, so it has no sign-off
  run in this rebuild. Its rows in ``signoff/pending`` keep the first layout's figures.
- ``make flat-timing``, the IR split and the hand-off were not run on the rebuild.
- Control's ECO is open (above). The slice's ECO ran before the neighbour step was added.

Pictures
--------

Routed slice after the ECO, routed control, and the routed top trial, drawn by
``flow/common/pictures.tcl``.

.. image:: pictures/vrf_slice_closure_routed.png

.. image:: pictures/vrf_ctrl_closure_routed.png

.. image:: pictures/nidd_vrf_closure_trial.png
