Second closure rebuild
======================

The routed trial top of the first closure rebuild (run record *Closure rebuild*) showed the next
causes: the slice's write pins on the wrong edge, the operand and ``dispatch_pop`` budgets,
the store clock gate clocked 184 ps early, control's ECO stopped by DRT-1231, control's long tap
net, the top's trees built to a latency that counts a driving cell, and scan hops between
``clk`` and ``axi_clk``. Both partitions were built again from the frozen RTL with those fixes,
repaired by the ECO stage and judged whole; then the top was built through ``make`` on their
views for the first time since the first layout. Thread counts: 8 for the slice's and the top's
tree, routing and ECO, 4 for control's, 4 for placement and for each sign-off run.

Partitions
----------

Commands: ``make final-vrf_slice``, ``make final-vrf_ctrl`` (files of 0bbc441), ``make
eco-LEVEL`` (files of cf57d64), ``make signoff-LEVEL`` and ``make clock-report-LEVEL-CORNER``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vrf_slice``
     - ``vrf_ctrl``
   * - detailed route violations by pass
     - 5,417, 645, 415, 33, 2, 2, 0
     - 6,267, 1,012, 725, 57, 16, 16, 0
   * - detailed route time
     - 50.6 min, 8 threads
     - 51.1 min, 4 threads
   * - root pads after repair (target 335.0 and 190.0 ps, placement parasitics)
     - 1
     - 8
   * - ECO: setup WNS as routed, after the ECO (own extraction)
     - -69.3 ps, -55.9 ps
     - -89.5 ps, -16.7 ps
   * - ECO: hold WNS as routed, after the ECO
     - -28.1 ps, +3.0 ps
     - -15.0 ps, +2.4 ps
   * - ECO route
     - 0 violations, no DRT-1231
     - 0 violations after one DRT-1231 stop, its pin's nets routed again
   * - register clock latency at SS, TT and FF, mean
     - 355.2, 259.7, 205.3 ps
     - 365.6, 267.4, 212.5 ps
   * - register skew at SS and FF
     - 58.2 and 28.4 ps
     - 39.1 and 39.4 ps
   * - clock-pin slew, sign-off at TT (limit 60 ps)
     - 49.6 ps
     - 26.4 ps
   * - hold buffers over cell area
     - 3.46%
     - 1.40%
   * - cell area
     - 3,244.7 um2
     - 1,886.3 um2
   * - static IR drop, sign-off, VDD and VSS (limit 1%)
     - 0.46% and 0.83%
     - 0.23% and 0.31%
   * - setup at SS, sign-off
     - -58.3 ps on 113 of 396 outputs (operands); -13.7 ps on 12 macro read-address pins
     - -16.7 ps on 5 endpoints (``map_select`` to the collector table rows); -3.6 ps on ``intake_pop``
   * - hold at FF, sign-off
     - +3.0 ps
     - +2.7 ps
   * - sign-off verdict
     - OPEN: slack only; 26 checks pass, clocks and electrical among them
     - FAIL: slack open, and electrical passes so its pending row had to go (removed since)

What the fixes did:

- ``write_accept`` to the store clock gates passes: the six gates are clocked at about 227 ps
  instead of 173 ps (tree stage), and the enable is off the sign-off list.
- The ECO's hold pads, one BUFx2 at each of 10 macro read pins left by RSZ-0064, brought them to +11.7 ps or more on the ECO's estimate, and hold passes
  at every corner in both partitions. The pads cost those pins' setup: 12 endpoints from
  ``read_row`` miss by up to 13.7 ps at SS.
- Control's ECO routed for the first time. Its first route stopped at DRT-1231 on
  ``u_segment_map.entries[4][44]/SE``, as in every earlier run; the stage routed that cell's five
  nets again, and the second route ended with no violation.
- Control's ``dispatch_pop`` and ``intake_pop`` budgets (600 and 700 ps) took those paths off the
  list but for 3.6 ps on ``intake_pop``. Control's electrical check passes.

What is left, with its cause:

- The slice's operand outputs miss by 58.3 ps. On the same ECO database, placement parasitics
  read those paths at +32.3 ps, extraction at -57.5 ps: the pointer's fanout nets route far
  slower than estimated (a BUFx24 driving 57 mux inputs over 62.5 ps of wire, 191 ps of slew at
  the far end), and the pointer's leaf clock comes 33 ps after the registers' mean. Two repairs
  were tried in a scratch session on placement parasitics only: cloning the pointer registers
  at their load groups put long wires on the pointer's scan and next-state nets (-18.4 ps), and
  a buffer tree of groups of 45 or 25 loads read -92.7 and -51.6 ps against the unchanged
  +32.3 ps. Neither was applied. The estimates do not show this miss, so the next attempt has
  to be judged on routed wires.
- Control's five collector-table endpoints were sized to +10.1 ps on placement parasitics and
  lost 27 ps once routed. A second ECO round on the repaired database ran as a trial in a
  folder of its own (below).

Second ECO round on control (trial)
-----------------------------------

The ECO stage was run again on control's repaired database (``make eco-vrf_ctrl`` with
``ECO_SOURCE`` and ``ECO_BUILD`` pointing at a copy of it, files of a9c6806). It read the same
-16.7 ps as routed and crashed in its first setup move: a segmentation fault in
``GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``, called by repair_timing's threshold
swap. The database that the stage writes carries global-routing guides that the flow's own
database does not, which is the likely difference; it was not traced further. A second round
is therefore not part of the stage.

Control's ECO with a 30 ps setup margin (trial)
-----------------------------------------------

The same stage with ``repair_timing -setup_margin 30`` in place of 10 (a copy of the script, run
through ORFS in a folder of its own, 4 threads) reached the same +4.9 ps on its own estimate
before legalization, since sizing alone went no further, and read -33.9 ps on 43 endpoints once
routed and extracted, against -16.7 ps on 6 with the committed margin. The routed result moves
by tens of ps with the reroute itself, so a larger margin is no fix. Threshold swaps keep a
cell's layout and need no reroute, so a swap-only repair on the extracted parasitics, after the
ECO's route, is the next attempt for both partitions.

Top through ``make``
--------------------

Command: ``make eco-nidd_vrf`` (files of c8dee2e), which rebuilt the partitions' views from their
ECO databases, then the top's floorplan, placement, tree, routing and GDS at 8 threads. A change
of ``flow/nidd_vrf/eco_constraints.tcl`` reran the top from placement once, with the same inputs
otherwise; that file is now an input of the ECO stage only (b1b7e0f). Global routing ended with
no overflow and detailed routing with none left after four passes (2,127, 351, 168, 0; 35.5 min).

The tree stage read the taps at 174.1 to 201.4 ps at SS (27.3 ps apart) and 97.7 to 114.3 ps at
FF on placement parasitics. The top-logic trees came to 323.3 to 329.1 ps at SS and 172.5 to
178.0 ps at FF against the target of 313 and 201 ps: the delay buffers' ratio between the corners
does not fit that target's, and the loop stops where a buffer no longer helps the worse corner.
All five top chains hold registers of both clocks; each crosses from ``clk`` to ``axi_clk`` once, and none crosses back.

Figures of the routed top before its ECO (``make clock-report-nidd_vrf-CORNER`` with ``ODB`` and
``SPEF`` set to ``build/nidd_vrf/final.*``, and ``scripts/flat_timing.tcl`` on the top's final
netlist and SPEF with the partitions' sign-off netlists and SPEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed trial (*Closure rebuild*)
     - This build, before the top's ECO
   * - tap arrivals at SS (limit: within 25 ps)
     - 164.2 to 201.6 ps, control last
     - slices 172.6 to 175.1, control 177.2, bands 178.7 and 182.0, divider 200.6 ps: 28.0 ps
   * - tap arrivals at FF
     - 
     - 98.6 to 116.3 ps, 17.6 ps, the divider last
   * - top's latest ``clk`` register at SS (limit 600 ps)
     - 641.5 ps
     - 589.4 ps
   * - top's register skew at SS
     - 65.0 ps
     - 72.8 ps
   * - clock-pin slew at SS, worst
     - 91.8 ps
     - 71.8 ps (``u_intake_queue.head_entry[44]``), left to the ECO's clock repeaters
   * - mean register arrival, flat, SS: slices, control, top
     - 494.3 to 498.5, 550.1, 559.7 ps
     - 490.0 to 492.4, 503.7, 512.9 ps
   * - flat skew at SS and FF (limit 100 ps)
     - 145.9 and 78.3 ps
     - 91.0 and 59.7 ps
   * - flat setup WNS at SS
     - -234.2 ps (write row)
     - -179.3 ps on ``dsp_opcode[12]``, the top's own dispatch outputs; TNS -2,584.6 ps
   * - flat hold WNS at SS and FF
     - -42.0 and -44.5 ps (scan hops between the clocks)
     - +10.0 and -15.2 ps (``u_dispatch_station.queue_entry[130]``, before the ECO's hold repair)
   * - paths between levels, worst setup at SS
     - -1.2 ps (top to control)
     - -28.9 ps (top to control's ``read_row`` registers); all others +27.4 ps or more
   * - paths from ``scan_in`` ending on scan inputs held by ``scan_en`` = 0
     - 63 of 63
     - 63 of 63

The short tap nets worked: control's tap arrives with the slices' (177.2 against 172.6 to
175.1 ps), and the bands within 10 ps of them. The divider's tap is 26 to 28 ps late: its tap
buffer stands at the divider, 118 um west of the centre, so its node's net runs about 120 um on
M6 to it, against 40 um to a slice's tap buffer, and its node drives twice a slice node's wire.
The next fix is to share that length between the branch and the node net, or to place the
divider near the centre. The new tree target brought the levels' mean arrivals within 23 ps at
SS and the flat skew under its limit at both corners.

The top's output ports from the dispatch station miss by up to 179.3 ps once routed, where the
tree stage read -53.7 ps on placement parasitics; like the slice's operands, routed wires here are
far slower than placement estimates. The path from the top to control's ``read_row`` registers
(-28.9 ps) is the only miss between levels.

The top's ECO was still in its detailed route when this record was written (violations 2,916,
199 and 3,116 after its first three passes, about 15 minutes a pass), so the top has no repaired
database and no sign-off run in this rebuild.

In the picture of the routed top, the nets from the dispatch station, whose registers sit in the
channel below control, run down the centre channel between the slices to the ``dsp_`` ports on
the south edge, about 150 um. Placing the station's output registers at the south edge is the
next fix for those ports.

Pictures
--------

Routed top before its ECO, and the slice and control after theirs, drawn by
``flow/common/pictures.tcl``.

.. image:: pictures/nidd_vrf_second_routed.png

.. image:: pictures/vrf_slice_second_routed.png

.. image:: pictures/vrf_ctrl_second_routed.png
