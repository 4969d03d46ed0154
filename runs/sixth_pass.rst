Sixth closure pass
==================

This record follows *Fifth closure pass*. It reads the top's placement with the dispatch
station in the channel's centre and the write-back broadcasts buffered in the south strip
(commit e4ac682), first as a trial on the fifth pass's partition views, then in ``make
signoff`` on that commit. Thread counts as before: 8 for the slice's and the top's tree,
routing and ECO, 4 for control's, 4 for each sign-off run.

Cause
-----

The fifth pass's top failed on two checks (``clocks``, ``electrical``) and flat timing missed
by 36.5 ps at SS on ``wb_row[1]``. Reading its placement:

- The dispatch station's 245 registers stood over the whole channel and both flanks (x 1 to
  320 um), although control's select outputs leave its south edge between x 131 and 160 um and
  the dispatch ports stand between x 159 and 164 um. The opcode entries and their head
  multiplexers stood in the east flank (x 285 to 320 um): ``dsp_opcode[6]`` ran from the read
  pointer at x 181 um over 135 um of channel to its multiplexer, and back 150 um to the channel
  repeater above its port. The channel tree's leaf that reached them was 200 um long; these are
  the late registers of the ``clocks`` check (design review L36, L40, L42).
- ``wb_row[1]``'s port buffer (BUFx3 after repair) drove the four slices' pins, up to 160 um
  away, alone: on the fifth pass's global routes the segment to the east slice took 183.6 ps
  with 351.9 ps of slew at the pin. The slice's Liberty view carries a setup time that does not
  grow with the input slew, so the top's own timing read the path as met, while the slice's
  first buffers behind the pin took the slow edge in flat timing (L41).

Changes (commit e4ac682)
------------------------

- ``flow/nidd_vrf/station_region.tcl``, sourced after the scan flop swap
  (``post_floorplan.tcl``): the station's registers and the gates from them to the dispatch
  outputs (456 cells, 108.5 um2) get an inclusive region over the channel's rows from x 101 to
  221 um (28% of its 388.8 um2) for the global placer. ``port_buffers.tcl`` removes it before
  legalization: with it in place, the detailed placer's improvement step stopped with DPL-0400
  and, without that step, its placement check with a range error.
- ``flow/nidd_vrf/port_buffers.tcl``:

  - The write-back bank and row ports, whose nets reach only slice pins on both sides of the
    centre, get BUFx6f port buffers and a BUFx6f repeater for each side, midway between that
    side's pins; the global placer's buffers on those nets are removed; the three cells are
    kept from repair. On the placement of the trial, the segment from ``wb_row[1]`` to the
    farthest pin measured 238 ps with the buffers that repair left (BUFx2 port buffer), 113 ps
    with BUFx4 throughout, 75 ps with BUFx6f, and 81 ps with a single BUFx12f without
    repeaters (placement estimates).
  - A gate that broadcasts to slices on both sides and is fed by a south input port moves
    beside that port's buffer, and the placer's buffers around it are removed
    (``dispatch_take``, L43). The script counts the buffers before and after
    ``remove_buffers``, which strips every buffer when its argument matches nothing.
  - The channel repeater of an input port takes only the loads above the slices, so that a
    gate in the south strip stays on the port buffer.

Trial on the fifth pass's views
-------------------------------

The top's floorplan, placement, tree and global route were run in a folder of their own under
``/var/cache`` on a copy of the repository and the fifth pass's partition views, at 4 threads.
Timing on global routes in a session of its own (the flow's constraints and the ECO's
exceptions, propagated clocks, SS):

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass
     - trial
   * - worst setup, ``clk``
     - -9.6 ps (``dsp_lane_mask[0]``)
     - +0.8 ps (``dsp_opcode[8]``)
   * - worst hold
     - +15.4 ps
     - +15.7 ps
   * - ``write_accept`` into the east slice
     - +1.7 ps
     - +6.5 ps
   * - ``wb_row[1]`` to the east slice's pin
     - 183.6 ps, 351.9 ps of slew
     - 165.1 ps, 52.0 ps of slew
   * - top registers more than 50 ps after their mean after the tree (placement parasitics)
     - 124 (latest 143 ps after)
     - 0 (latest 31 ps after)
   * - slew violations
     - 3
     - 38, on the ``SE`` pins of the station's and the intake queue's registers (``scan_en``'s
       buffers, repaired by the ECO's first step)

An intermediate trial with repeaters on every broadcast net, ``write_accept`` included, read
-42.3 ps on ``write_accept`` into the east slice on global routes (+1.7 ps before): that net
also feeds the write-back station, and the repeater stage added more than it saved. Such nets
are left to repair.

The channel tree's insertion below its tap grew from 320.2 ps to 341.6 ps at SS (target
313.0 ps) with the station's registers in one place; the mean ``clk`` arrival that the port
delays count from grew by 18 ps.

Partitions
----------

The ECO stages of both partitions ran again, since ``flow/common/eco.tcl`` and ``eco.mk`` had
changed after their fifth-pass runs (the late-register rule, which the partitions do not
use). Control's gave +0.4 ps setup and +3.9 ps hold on its own extraction, as before. The
slice's first pass gave +2.0 ps and -2.8 ps, and its second pass, run by the stage this time,
+0.7 ps and +4.7 ps, which the stage took: the same figures as the fifth pass's second pass,
which had been installed by hand.

``make signoff-vrf_slice``: **SIGNOFF PASS** (27 checks passed), setup +1.8 ps at SS, hold
+4.7 ps at FF, 69.85 mW, 3,239.9 um2, the fifth pass's figures. ``make signoff-vrf_ctrl``:
**SIGNOFF PASS** (26 checks passed), with the fifth pass's figures. ``runs/signoff.csv`` did not
change.

Top in ``make signoff``
-----------------------

The top was built from its floorplan on the partitions' views of this run. Its tree gave the
trial's figures (taps within 12.6 ps at SS after repair; channel tree 341.6 ps). Detailed
routing took 32.6 minutes and ended clean (2,016, 223, 175, 0 violations); the fifth pass's
had ended after four iterations too (2,384, 303, 163, 1, 0).

ECO, first pass (``ECO_LATE_REGISTER=50``):

- As routed: setup -48.0 ps (2 endpoints, ``dsp_opcode[15]`` and ``[8]``), hold -82.3 ps
  (16 endpoints, the paths from ``axi_clk`` into ``clk`` in the two-corner session) and 37 slew
  violations, on the ``SE`` pins of the station's and the intake queue's registers that the
  trial had shown at global route.
- The late-register rule found 7 registers 51.7 to 52.5 ps after the mean, each with no
  earlier leaf within 40 um, and moved none.
- Repaired to +17.2 ps setup and +5.0 ps hold on placement estimates, with no slew violation
  (87 cells and 155 nets changed; hold buffers 2.04% of the top's cell area).
- The route stopped once on DRT-1231 (no access point on ``u_registers.stat_index[3]``'s D
  pin); the stage routed the five named nets again and the route ended with 84 violations,
  68 of them metal spacing between the supply rails and the wires of the tree's delay
  buffers on M1 and M2. The first route session rerouted the 155 nets at them and ended
  clean.
- Extracted: setup +4.9 ps, hold -6.0 ps (6 endpoints), no slew violation; after the
  threshold swap step +4.4 ps and -6.0 ps. The hold miss started the second pass.

ECO, second pass, on the first pass's extraction: repaired to +15.3 ps setup and +5.2 ps hold
on estimates (25 cells and 50 nets changed; hold buffers 2.34%), routed clean in its first
route, and read +18.3 ps setup and -0.4 ps hold (1 endpoint) on its own extraction, +17.8 ps
after the swap step. Since -0.4 ps is the smaller miss, the stage kept the second pass's
result.

``make signoff-nidd_vrf`` on that result (``--record``):

- ``slack``: **fail**, 34 of 36 items: hold -0.4 ps at FF in func and in shift, on one
  endpoint (``u_dispatch_station.entry_valid[3]`` to ``station_entry[1]``'s scan input), the
  one that the ECO's second pass had left at -0.4 ps (design review L44).
- Passed by the time this record was committed: ``lock``, ``design``, ``placement``, ``grid``,
  ``size``, ``structure``, ``equiv``, ``bench``, ``parasitics``, ``routing``, ``electrical``,
  ``coverage``, ``crossings``, ``corners``, ``power``, ``macros``, ``rtl``, ``clocks``,
  ``exceptions``, ``constrained``, ``sdc``, ``gatesim``, ``ir``, ``lvs`` and ``mutants``.
- ``drc``, ``levels``, ``goals`` and ``record`` were still running, and so its verdict,
  ``runs/signoff.csv`` and the project's reports that ``make signoff`` runs after it are not
  in this record. With ``slack`` failed, the verdict cannot be PASS.

On a copy of the first pass's database, taken while the second pass ran:

- ``signoff run`` of the top's configuration with only the database and GDS pointed at the
  copy, in an output folder of its own and without ``--record``: **SIGNOFF FAIL** on ``record``
  alone (29 checks passed). ``record`` compares with the fifth pass's figures in
  ``runs/signoff.csv``: cell area 596.8 um2 against 638.8 um2 and wire length 85,356 um against
  102,420 um, beyond 2%. ``drc`` passes (the deck on 113 of 561 windows), and so do ``lvs``,
  ``levels`` (both partitions' runs of this pass say PASS), ``ir`` (1.54% on VSS, 10.8 mV, of the
  top's 2% share), ``power`` (289.9 mW at TT) and the timing checks below.

- ``signoff run signoff/nidd_vrf.toml --only clocks,electrical,slack -j 4`` with an output
  folder of its own: all three **pass**. Setup +5.7 ps at SS (``read_pointer[1]`` to
  ``dsp_opcode[8]``), hold +2.4 ps at FF (``in_lane_mask[5]`` into the intake queue), +12.3 ps
  at TT and +25.4 ps at SS; port skew 17.9 ps at SS (limit 50 ps, no port register over),
  14.1 ps at TT and 11.6 ps at FF; clock-pin slew 42.5 ps at TT; slew 277.9 ps at most
  (``output2391/A``, limit 320 ps), no pin over at any corner; mean ``clk`` arrival at the
  port registers 531.4 ps at SS, 381.6 ps at TT and 294.3 ps at FF.
- ``make clock-report-nidd_vrf-slow``: **pass**. ``clk`` at the top's registers 551.6 to
  585.2 ps (skew 33.6 ps, insertion limit 600 ps), ``axi_clk`` 534.0 to 539.9 ps, taps
  within 20.9 ps (165.0 to 185.8 ps), clock-pin slew 50.7 ps. ``-fast``: **pass**, ``clk``
  303.3 to 325.8 ps (22.5 ps), taps within 15.9 ps.
- Flat timing (``scripts/flat_timing.tcl`` with the partitions' sign-off netlists and SPEF of
  this run and the top's of the ``--only`` run): **fail**.

  .. list-table::
     :header-rows: 1

     * - run
       - setup WNS (ps)
       - hold WNS (ps)
       - flat skew (ps)
     * - func, SS
       - -34.1 (``read_pointer[1]`` to ``dsp_opcode[8]``)
       - -11.8 (``in_lane_mask[5]`` to ``u_intake_queue.tail_entry[23]``)
       - 136.0
     * - func, FF
       - +186.0
       - -5.5 (the same path)
       - 90.7
     * - shift, SS
       - +858.3
       - -23.0 (``scan_in[1]`` to ``u_dispatch_station.queue_entry[171]``)
       - 136.0
     * - shift, FF
       - +904.8
       - -5.5
       - 90.7

  ``wb_row[1]`` into the four slices' ``store_row[1]``: +92.1 to +102.3 ps at SS (-36.5 ps in
  the fifth pass).

All three flat misses have one cause. In flat timing the port delays count from a slice register
(``u_slice_2/g_collector[3].g_slot[0].slot[72]``, at 531.8 ps at SS for the late edge and 453.8
ps for the early one), and the top's registers arrive at a mean of 526.2 ps against means of
482.1 to 496.1 ps at the slices' registers and 506.5 ps at control's: 22 ps later than in the
fifth pass (504.5 ps). The channel tree's insertion below its tap grew to 341.6 ps against its
313 ps target with the station's registers in one place (320.2 ps in the fifth pass), and the
north tree's to 339.2 ps. The setup miss launches at a station register 48 ps after the
reference's late edge; the hold misses capture at top registers 116 ps and more after the
reference's early edge. The top's own sign-off, which times through the slices' views, passes
both.

The flat skew is the spread from the slices' macro read clocks (``rclk``, from 407.9 ps at SS,
by the slice's design earlier than its registers) to the top's latest register (543.8 ps).

``runs/pictures/nidd_vrf_sixth_routed.png`` is the top's routed picture of its ECO's first pass
(``flow/common/pictures.tcl`` with wires, on a copy of that database).

Open after this pass
--------------------

- The top's full sign-off and the project's reports on the result that the stage keeps:
  ``make signoff`` was still running when this record was committed.
- Flat timing: the top's trees are to be built to their 313 ps and 201 ps targets, or the
  target lowered by the measured difference, so that the top's registers meet the slices'
  again (``signoff/pending``, ``flat_timing``).
