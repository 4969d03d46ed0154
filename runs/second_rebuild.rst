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
