Fifth closure pass
==================

This record follows *Fourth closure pass*. It reads the top built on the slice's first-pass
views with the centred write-back pins and the H-tree dummies' supply (commits cf2a9c2 and
6f75538), the slice's second ECO pass, and the build of every level by ``make signoff`` that
these led to. Thread counts as before: 8 for the slice's and the top's routing and ECO, 4 for
control's, 4 for each sign-off run unless stated.

Top on the slice's first-pass views
-----------------------------------

The top was rebuilt from its floorplan through ``make eco-nidd_vrf`` on the views of the slice
whose ECO had run its first pass only (tree of commit a21c57b). It routed clean (2,241, 301,
176, 2, 0 violations). Its ECO's first pass read it as routed at -58.3 ps setup (7 endpoints),
-45.8 ps hold (25 endpoints, the paths from ``axi_clk`` into ``clk`` in the two-corner session)
and 40 slew violations, repaired to +10.4 ps and +5.3 ps on placement estimates (68 cells,
134 nets), routed clean in its first session, and on its own extraction read +3.7 ps setup,
+1.8 ps hold and 2 slew violations; no threshold swap was needed. The slew violations alone
started a second pass, which the end of the session stopped; the first pass's files stood in
``build/nidd_vrf/eco``.

``signoff run signoff/nidd_vrf.toml -j 6 --out`` a folder of its own, on that database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``slack``
     - setup +3.8 ps at SS, hold +1.8 ps at FF (+14.1 ps at TT, +21.5 ps at SS); the check failed
       only on its pending row, under which nothing failed any more
   * - ``electrical``
     - slew 371.6 ps and 341.0 ps at SS (limit 320 ps) on two repair buffers at the south
       ends of the east slice's ``scan_out[10]`` and ``scan_out[11]``, driven by the slice's
       own port driver over 124 um and more
   * - ``grid``, ``ir``
     - pass; static IR drop 1.54% (10.8 mV) against the top's 2% share; both checks failed only
       on their pending rows
   * - ``drc``
     - pass, the deck on 113 of the die's 561 windows
   * - ``levels``
     - open: the slice's sign-off then on record said FAIL
   * - ``record``
     - fail: wire length 100,199 um against 102,380 um in ``runs/signoff.csv``, beyond 2%
   * - ``clocks``, ``crossings``, ``lvs``, ``equiv``, ``mutants``, ``power`` and the rest
     - pass; power 290.0 mW; mean ``clk`` arrival at the top's registers 518.4 ps at SS,
       373.3 ps at TT and 289.0 ps at FF

``make clock-report-nidd_vrf-slow`` and ``-fast`` on that database: the H-tree's taps within
17.8 ps at SS (174.2 to 192.0 ps) and 14.5 ps at FF; the top's ``clk`` registers at 535.1 to
589.8 ps at SS (skew 54.8 ps), within the 600 ps insertion limit; hold buffers 1.34% of the
top's cell area.

So on that build every top-level miss of the fourth pass was closed (grid, IR, setup, hold,
``wb_ready``'s slew, the taps and the insertion) except the two scan outputs' slew, and the
slice's own sign-off.

Slice: the second ECO pass
--------------------------

The slice's ECO had run its first pass only (+2.0 ps setup and -2.8 ps hold on 8 scan inputs
from ``write_pointer[0]``, on its own extraction), since the make that ran it had read the
stage's make file before the second pass landed. The second pass was then run on that pass's
database and extraction with the stage's own pass macro (``eco_pass`` in
``flow/common/eco.mk``) from a make file of its own under ``/var/cache``.

It stopped twice at the same place with a segmentation fault in OpenROAD
(``GRouteDbCbk::instItermsDirty``, ``GlobalRouter::addDirtyNet``) at the first cell swap of
``repair_timing -setup``. ``repair_timing`` takes detailed-routing parasitics when
``design_is_routed`` finds every net routed, and then edits through incremental global
routing. In every first pass, ``repair_design`` had added buffers before it, whose nets are
unrouted, so placement estimates had served; the slice's second pass had nothing for
``repair_design`` to add. A session that only read the database and ran the repair crashed
in the same way with the guides left in place and with all 223,254 guides removed, and ran
through on the first pass's input. From commit 37d3659 the ECO answers ``design_is_routed``
with "not routed" while its two repairs run, which keeps placement estimates in every pass.

With that, the second pass repaired to +10.2 ps setup and +5.0 ps hold on estimates (3
threshold swaps, 77 hold buffers; 77 cells and 154 nets changed), routed clean in its first
session, and read +0.7 ps setup and +4.7 ps hold on its own extraction, with no slew
violation and no swap. By the stage's rule its result replaced the first pass's, and the
stage's hash was written for the committed files (the first pass is the same at a fixed
thread count).

``make signoff-vrf_slice``: **SIGNOFF PASS** (27 checks passed; ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``goals``, ``faults`` and ``record`` not applicable).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS
     - +1.8 ps
   * - hold at FF
     - +4.7 ps
   * - power
     - 69.85 mW
   * - cell area
     - 3,239.9 um2
   * - wire length
     - 186,350 um

Changes from these runs
-----------------------

- commit 37d3659: the ECO keeps placement estimates in ``repair_timing`` on a fully routed
  database (above).
- commit bd96a0f: a pass of the ECO stage clears its folder's old route logs before it starts,
  and the second pass's result replaces the first's only if its worst timing miss is smaller,
  or equal with no more slew violations. On the fourth pass's top, the trial of a second pass
  had gone from -8.0 ps to -42.5 ps of setup (it rerouted the long north-south ``dsp_`` nets
  beside its 22 changed cells). Checked with a stub of the ORFS call.
- commit 00ffcf2: the slices' ``scan_out[10]`` and ``scan_out[11]``, whose pins stand within
  20 um of the channel and more than 100 um above their south ports, get a BUFx4 repeater in
  the channel beside the pin (8 in all). The slice gaps have no rows, so the repair could only
  buffer those nets at their south ends.

Every level through ``make signoff``
------------------------------------

``make signoff`` ran on commit 00ffcf2, with the slice's ECO stage in place as above and
``signoff/pending`` brought up to date by hand before it started. Control's ECO ran again, since
the ECO's files had changed: first pass +0.4 ps setup and +3.9 ps hold on its own extraction, no
second pass. Both partitions' sign-offs ran beside the top's build.

``make signoff-vrf_ctrl``: **SIGNOFF PASS**, setup +0.4 ps at SS, hold +3.6 ps at FF, as in
the third rebuild. ``make signoff-vrf_slice``: **SIGNOFF PASS** again, as above.

The top was rebuilt from its floorplan on the new views, with the 8 channel repeaters of commit
00ffcf2. It routed clean (2,456, 382, 135, 0 violations). Its ECO:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS (ps)
     - slew violations
   * - as routed
     - -48.9 (8 endpoints)
     - -55.4 (13 endpoints)
     - 5
   * - first pass, repaired on estimates (71 cells, 143 nets)
     - -24.7 (``dsp_opcode[6]``)
     - +5.2
     - 1
   * - first pass, routed (clean in its first session) and extracted
     - -4.4
     - -15.1 (``u_registers.stat_clear``, from ``axi_clk``)
     - 2
   * - first pass, after 2 threshold swaps
     - +5.7
     - -15.1
     - 2
   * - second pass, repaired on the first pass's extraction (16 cells, 32 nets)
     - +10.9
     - +5.4
     - 1
   * - second pass, routed (clean) and extracted, no swap
     - +11.9
     - +5.6
     - 1

The second pass's result replaced the first's. The setup repair could not go below -24.7 ps on
``dsp_opcode[6]`` with sizing alone: its driver stands in the east flank at x 317 um, and its
port at x 161 um, so the net runs 150 um along the north strip and 143 um down to the south
edge. A trial of the first pass with buffering allowed in the setup repair inserted one buffer
and stayed at -24.7 ps; it was stopped.

``make signoff-nidd_vrf`` on that top (the step of ``make signoff``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``slack``
     - pass: setup +12.9 ps at SS, hold +5.6 ps at FF (+22.6 ps at SS, +12.2 ps at TT); shift
       setup +855.5 ps
   * - ``clocks``
     - fail: port skew 100.4 ps at SS (81.3 ps at TT, 70.2 ps at FF) against 50 ps, five of the
       332 ``clk`` port registers over, ``u_dispatch_station.queue_entry[120]`` at 606.2 ps
       against a mean of 505.8 ps; clock-pin slew 42.7 ps at TT
   * - ``electrical``
     - fail: slew 326.5 ps at SS (limit 320 ps) at the output of ``wb_row[1]``'s port buffer
       (``input711``, BUFx3), which drives the four slices' ``write_row[1]`` pins along the
       240 um south strip. The scan outputs of the east slice, which failed in the run above,
       pass
   * - ``ir``
     - pass, 1.54% (10.8 mV) against 2%
   * - ``drc``
     - pass, the deck on 113 of the die's 561 windows
   * - ``levels``
     - pass: both partitions' sign-offs say PASS
   * - ``grid``, ``lvs``, ``equiv``, ``rtl``, ``mutants``, ``crossings``, ``power`` and the rest
     - pass; power 290.1 mW, cell area 638.8 um2, wire length 102,424 um

Verdict: **SIGNOFF FAIL** (failed: ``clocks``, ``electrical``). The run read
``signoff/pending`` without rows for these two checks; the rows were added during the run.

``make clock-report-nidd_vrf-slow`` and ``-fast``: the H-tree's taps within 16.7 ps at SS
(164.3 to 181.0 ps) and 14.5 ps at FF. The top's ``clk`` registers span 517.6 to 651.6 ps at SS
(mean 545.1 ps, skew 134.1 ps) and 283.2 to 383.3 ps at FF (skew 100.1 ps), so the reports fail
on insertion and skew. The late registers are ``queue_entry[29]``, ``[30]``, ``[36]``, ``[76]``
and ``[120]`` in the east flank (x 288 to 318 um). The tree builder hung them on the channel
tree's leaf buffer ``clkbuf_leaf_3`` at x 92 um, the flow buffered that 200 um wire
(``max_length3351``, ``wire3350``), and the ECO's clock-slew rule put a repeater on its end
(118.2 ps after the register mean). Three leaves of the same tree stand within 30 um of them,
at +45.6 to +49.8 ps. The fourth pass's first top, with the same tree settings, had its latest
register at 589.8 ps.

``make flat-timing`` on the three sign-off databases:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS (ps)
     - flat skew (ps)
   * - func, SS
     - -36.5 (TNS -41.9), ``wb_row[1]`` to ``u_slice_3`` ``store_row[1]``
     - +7.4
     - 199.0
   * - func, FF
     - +161.1
     - +2.6
     - 130.4
   * - shift, SS
     - +855.5
     - -2.2, ``scan_in[4]`` to the intake queue's ``tail_entry[30]``
     - 199.0
   * - shift, FF
     - +905.0
     - -1.8, ``scan_in[10]`` to control's ``priority_mask[10]``
     - 130.4

The setup miss runs through the same port buffer as the slew violation: 105.3 ps in the BUFx3
and 188.4 ps to the east slice's first buffer. The top's own timing reads that path through the
slice's Liberty view and finds it met, so neither the placement's repair nor the ECO buffered
it. The flat skew counts the five late registers (606.2 ps at SS) against the slices' read-clock
registers (from 407.3 ps).

The project's other reports in that run: ``make ir-split`` passes, the worst level's sum being
2.35% of the 3% budget on VSS at ``u_slice_1`` (1.52% at the top, 0.83% its own);
the layout reports, ``xcheck``, ``coverage`` and the reports' failing cases pass. The clock reports
of both partitions pass. ``make scan-final-vrf_slice`` and ``scan-final-nidd_vrf`` stopped in
Icarus: the routed netlists carry ``ICGx4_ASAP7_75t_R``, to which the clock-tree steps have
swapped the gates since commit d641d6e, and the simulation's model file held only ICGx1, so
these runs had not compiled on any routed build since then. With the model added (commit
803afd0) the shift runs on the same databases pass: the slice's 12 chains (longest 272), control's
10 (longest 211) and the top's 63 with its partitions' routed netlists (longest 272).

.. image:: pictures/nidd_vrf_fifth_routed.png
   :width: 800

The slice of this pass after its second ECO pass:

.. image:: pictures/vrf_slice_fifth_routed.png
   :width: 400

Late registers
--------------

After the run, a rule for the ECO's first session was tried on the same routed top, with the
stage's own passes from a make file of its own under ``/var/cache`` and 8 threads. Each ``clk``
register clocked more than 50 ps after the register mean at SS moves to the earliest leaf net
within 40 um that hangs on the same clock root through buffers only and stands at least 30 ps
earlier; buffers left without loads are removed. Partitions' clock pins are neither moved nor
counted, and a register behind a clock gate keeps its gate.

It moved the five late registers of the dispatch station to two leaves beside them (+45.6 and
+36.8 ps) and two registers of the intake queue (+53.6 and +69.1 ps) to leaves at +21.8 and
+33.7 ps, and removed ``max_length3351`` and ``wire3350``. The first pass then read -24.7 ps
setup and +5.2 ps hold on estimates (as without the rule), -19.3 ps and -6.5 ps on its own
extraction, and -19.6 ps after 3 swaps. ``make clock-report-nidd_vrf-slow`` and ``-fast`` on
that result pass: ``clk`` registers at 517.5 to 589.0 ps at SS (skew 71.5 ps) and 283.4 to
339.5 ps at FF (skew 56.1 ps), taps within 16.4 ps and 14.3 ps. Its second pass was still
running at the landing. The rule is in the flow from the commit that follows this record, for
the top only (``ECO_LATE_REGISTER`` = 50 in ``flow/common/eco.mk``); no sign-off has run on a
top built with it.

Changes from these runs
-----------------------

- commit 37d3659: the ECO keeps placement estimates in ``repair_timing`` on a fully routed
  database (above).
- commit bd96a0f: a pass of the ECO stage clears its folder's old route logs before it starts,
  and the second pass's result replaces the first's only if its worst timing miss is smaller,
  or equal with no more slew violations. On the fourth pass's top, the trial of a second pass
  had gone from -8.0 ps to -42.5 ps of setup (it rerouted the long north-south ``dsp_`` nets
  beside its 22 changed cells). Checked with a stub of the ORFS call.
- commit 00ffcf2: the slices' ``scan_out[10]`` and ``scan_out[11]``, whose pins stand within
  20 um of the channel and more than 100 um above their south ports, get a BUFx4 repeater in
  the channel beside the pin (8 in all). The slice gaps have no rows, so the repair could only
  buffer those nets at their south ends. The top's sign-off of this pass no longer lists them.
- commit 34907af: the late-register rule of the ECO, for the top (above).
- commit 803afd0: the scan shift simulation models ICGx4 (above).

Open after this record
----------------------

- The top's ``clocks`` check (port skew) and clock reports: the late-register rule, tried
  only on this pass's top so far, is to be proven by a build and a sign-off.
- ``wb_row[1]``'s net along the south strip: 326.5 ps of slew and -36.5 ps of flat setup at SS.
  The write-back inputs that every slice takes need a buffer tree in the south strip; the
  top's own timing, through the slice's view, does not see the miss.
- ``dsp_opcode[6]``: its driver stands in the east flank, 150 um from its port; the ECO repairs
  it only by sizing, and the second pass closed it in this run by +11.9 ps.
- Hold from the ``scan_in`` ports in shift mode, -2.2 ps at SS and -1.8 ps at FF in flat
  timing.
- Release 1.0, the hand-off views from the closure's last databases, and ``make handoff`` on a
  real build.
