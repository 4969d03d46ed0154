Third closure rebuild
=====================

The second rebuild (run record *Second closure rebuild*) left both partitions short of setup
only after routing, and the top's ECO stalled. Reading its worst paths gave three causes:

- Long nets were routed on the thin lower layers. The top's net from the dispatch station to
  ``dsp_opcode[12]`` ran 70 um on M2 along the channel to its channel repeater (a 123 ps wire
  delay and a 370 ps slew at the repeater), and on from there 112 um on M3 down a slice gap
  (91.5 ps), for a flat miss of 179.3 ps. Control's collector rows went from +10.1 ps on
  placement parasitics to -16.7 ps once routed, and the slice's operand outputs from +32.3 to
  -57.5 ps.
- The ECO repairs on placement-estimated wires for the cells that it changes, and its last
  figures, on extracted wires, missed as sign-off did.
- The top's ECO, in its two-corner session, put 275 hold buffers on the AXI read-data
  registers' D inputs for misses of up to 81.5 ps at FF that flat timing at FF alone did not
  show (the worst hold into ``axi_clk`` was +64.7 ps there), and spent its setup repair on
  ``scan_en`` at the 1 ns period (-263.3 ps). Its route then stalled at 162 violations in the
  north strip.

The divider's H-tree tap was late because its node stood at the centre: the divider's gate is
141 um west of it, and the 142 um node net carried the whole run (28.4 ps of wire and a 92.8 ps
slew at the tap buffer, read on the routed second rebuild).

Fixes: global routing weighs each layer's resistance for the critical nets at every level
(``-resistance_aware``, in ``flow/common/route.mk`` and ``flow/nidd_vrf/route.mk``); the ECO
stage ends with a threshold swap on the extracted parasitics (``flow/common/vt_swap.tcl``); the
top's ECO leaves hold into the ``axi_clk`` D inputs and setup from ``scan_en`` and ``test_mode``
to sign-off (``flow/nidd_vrf/eco_constraints.tcl``); the top's H-tree places the divider's node
half a slice pitch from its tap buffer (``flow/nidd_vrf/clock_tree.tcl``). Thread counts: 8 for
the slice's and the top's routing and ECO, 4 for control's, 4 for each sign-off run.

Global routing with and without the resistance weighting
---------------------------------------------------------

Each level's tree database of the second rebuild was routed globally both ways, outside
``make``, and timed at SS with global-route parasitics (``estimate_parasitics -global_routing``)
and the level's func constraints. Neither had overflow.

.. list-table::
   :header-rows: 1

   * - Level
     - worst setup without (ps)
     - with (ps)
     - TNS without and with (ps)
     - wire length without and with (um)
   * - ``nidd_vrf``, ``dsp_`` and ``wb_`` outputs
     - -207.7 (35 ``dsp_`` outputs failing)
     - -19.5 (4 failing)
     - 
     - 117,114 and 116,010
   * - ``vrf_ctrl``
     - -88.7
     - -22.6
     - -4,668 and -177
     - 103,610 and 103,048
   * - ``vrf_slice``, operand outputs
     - -87.6
     - -70.2
     - -6,696 and -5,371
     - 225,853 and 225,294

Threshold swap on the second rebuild's ECO databases
-----------------------------------------------------

``flow/common/vt_swap.tcl`` was run on the second rebuild's ECO results, outside ``make``, before
it became part of the ECO stage. Figures from its own timing on the ECO's extraction:

.. list-table::
   :header-rows: 1

   * - Level
     - before
     - after
     - swaps
     - hold WNS
   * - ``vrf_ctrl``
     - -16.7 ps, 6 endpoints
     - -3.5 ps (``intake_pop``, every cell on its path already SLVT)
     - 5
     - +2.6 ps, unchanged
   * - ``vrf_slice``
     - -57.5 ps, 115 endpoints
     - -16.7 ps, 9 endpoints
     - 22
     - +3.0 ps, unchanged

Partitions
----------

Commands: ``make final-vrf_slice`` and ``make final-vrf_ctrl`` (files of 15ec13a for routing),
``make eco-LEVEL`` and ``make signoff-LEVEL``: control on the files of 15ec13a and again with
the ECO's route sessions (next section), the slice with the route sessions.

Both partitions were routed again from their tree databases of the second rebuild, whose
inputs were unchanged, then repaired by the ECO stage with the swap, and judged whole. The
slice's first ECO stopped: after a DRT-1231 stop in its first route, retried, and a stall at
318 violations, the route after its left violations met DRT-1231 again on another register's
scan input, outside the retry, and the stage ended with an error. Every ECO route now goes
through the retry, and a route that has not cleared its violations by its 24th iteration goes
to the left-violation reroute (15ec13a). Control's ECO was run again with those files and gave
the same figures. The slice's needed the route sessions of the next section; its column gives
that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vrf_slice``
     - ``vrf_ctrl``
   * - detailed route violations by pass
     - 4,812, 722, 533, 9, 0
     - 5,979, 949, 771, 52, 16, 11, 11, 0
   * - detailed route time
     - 41.6 min, 8 threads (50.6 min in the second rebuild)
     - 45.0 min, 4 threads (51.1 min)
   * - ECO: setup WNS as routed (own extraction)
     - -50.3 ps, 82 endpoints (-69.3 ps in the second rebuild)
     - -42.0 ps, 69 endpoints (-89.5 ps)
   * - ECO: hold WNS as routed
     - -18.1 ps, 62 endpoints
     - -13.1 ps, 64 endpoints
   * - ECO: after repair, placement parasitics for changed nets
     - +7.3 ps setup, +3.5 ps hold; 2 slew buffers, 62 cells resized (57 to another flavour),
       274 hold buffers
     - +12.2 ps setup, +5.0 ps hold; 4 slew buffers, 13 cells resized (10 to another flavour),
       76 hold buffers
   * - ECO route violations by pass
     - first session: 2,969, 318, DRT-1231; after the retry 3,363, 644, 562, 319, then 318 to
       the 12th iteration. Second session: 4,281, 237, 105, 1, 0
     - 2,056, 201, 130, 21, 15, 15, 0
   * - ECO: routed and extracted
     - -55.0 ps setup (57 endpoints), -1.0 ps hold (1 endpoint)
     - -6.3 ps setup (``intake_pop``), +3.9 ps hold
   * - threshold swap
     - 24 swaps (the read pointer's registers, its fanout buffers and the queue head's OAI22
       gates): -23.3 ps setup (15 endpoints), hold -0.0 ps in the ECO's two-corner timing
     - 1 swap (the BUFx6f on ``intake_pop``'s path, LVT to SLVT): +0.4 ps setup, +3.9 ps hold
   * - sign-off
     - SIGNOFF OPEN on ``slack`` only; the other 26 checks pass in both modes
     - SIGNOFF PASS, every check in both modes
   * - setup at SS and hold at FF, sign-off, func
     - -24.5 ps (``operand1[3]`` from ``read_pointer[0]``, 20 of 396 outputs, TNS -142.3 ps) and
       +0.3 ps
     - +0.4 ps and +3.6 ps
   * - register clock latency at SS, TT and FF, sign-off
     - 346.5, 255.8 and 203.4 ps
     - 338.9, 248.4 and 197.8 ps
   * - register skew and clock-pin slew, sign-off
     - 46.5 ps and 32.5 ps
     - 37.2 ps and 23.9 ps
   * - hold buffers over cell area
     - 3.19%
     - 1.31%
   * - cell area and utilization
     - 3,233.8 um2
     - 1,885.1 um2, 69.8%
   * - static IR drop, sign-off (limit 1%)
     - 0.83% (VSS; VDD 0.47%)
     - 0.31%
   * - power at the sign-off corner
     - 69.9 mW
     - 5.92 mW

Control's sign-off (``make signoff-vrf_ctrl``, 15ec13a with ``signoff/pending`` without its slack
row) is the first SIGNOFF PASS of a level: 26 checks passed, none failed. Run again with the
ECO's route sessions, its ECO and sign-off gave the same figures. The routed pictures are
``runs/pictures/vrf_ctrl_third_routed.png`` and ``runs/pictures/vrf_slice_third_routed.png``.

The slice's worst path after the swap (sign-off's and the same in OpenSTA on the ECO's
database): the read pointer's register is clocked at 401.9 ps, 26 ps after the register from
which the operand budget counts (375.5 ps), on the ungated branch that the tree builder pads
with six delay buffers to meet the gated ones. Its clock-to-output takes 70.4 ps, a BUFx6f
35.4 ps, a BUFx24 with 58 loads 40.4 ps, the wire to the far OAI22 69.1 ps (209 ps slew at its
pin), the OAI22 and AO221 of the queue head 80.0 ps and the output buffer 42.8 ps.

ECO route in sessions of its own
--------------------------------

The slice's ECO on 15ec13a held at 533 violations through the left-violation reroute and the
whole-block reroute. 133 of the 533 named clock nets, and all 22 clock nets at them carried
the tree's non-default rule (double spacing; 56 of the slice's 428 clock nets have one). In a
trial outside ``make`` on the stage's failed database, read in a new session, the rule was
taken off those 22 nets and the 220 nets at the violations were routed again: 2,538, 261,
175, 4, 1, 0 violations in about 30 minutes at 8 threads.

The ECO then took the rule off every clock net that it routes again (``reroute`` in
``flow/common/eco_procs.tcl``), and its whole-block reroute keeps the wires of the clock nets
that keep the rule. Run so, the slice's ECO held at 318 violations through its first route,
the route after a DRT-1231 retry and the route after its left violations (970 nets, 55 of them
losing the rule), each ending in the same report, byte for byte; it was stopped in its
whole-block reroute. A second detailed route in one session ended as the first, where the
same kind of database read in a new session had routed clean.

The ECO stage is therefore split: ``flow/common/eco.tcl`` repairs, legalizes and routes once
(at most 12 iterations, since the ECO routes that converged did so in 5 to 7), and writes its
database, its resolved constraints and the route's state; ``flow/common/eco_route.tcl`` then
runs in new sessions, each with at most one routing pass (left violations, later the whole
block, or antenna repair), until the route is clean, at most five sessions, and fills, writes
and extracts the level. ``flow/common/eco_session.tcl`` and ``flow/common/eco_procs.tcl`` hold
what both share. With this, the slice's first new session routed clean (table above, 25
minutes at 8 threads), and control's ECO, clean in its first route, gave the same results as
before.

Trial top on the second rebuild's views
---------------------------------------

To see whether the top's ECO would now converge, the second rebuild's top tree database was
routed with the resistance weighting and taken through ``do-finish`` and the ECO stage's two
scripts outside ``make``, at 4 threads, against the second rebuild's partition views (files of
15ec13a, before the divider's node moved). Its figures are the ECO's own timing of the top
alone, through the partitions' abstracts, not sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial top
     - second rebuild's top
   * - detailed route violations by pass
     - 2,092, 234, 115, 1, 0 (53.6 min)
     - 0 after four passes (35.5 min, 8 threads)
   * - ECO: setup WNS as routed (worst endpoint)
     - -45.1 ps (``dsp_opcode[0]``), 28 endpoints
     - -263.3 ps (``scan_en``), 493 endpoints
   * - ECO: hold WNS as routed
     - -15.6 ps, 8 endpoints
     - -81.5 ps, 50 endpoints
   * - ECO: repairs
     - 10 slew buffers, 19 cells resized, 17 hold buffers
     - 24 slew buffers, 178 cells resized, 275 hold buffers
   * - ECO route violations by pass
     - 803, 99, 97, 1, 1, 0
     - 2,916, 199, DRT-1231, 3,116 down to 162, then stalled (not finished)
   * - ECO: setup and hold WNS, routed and extracted
     - -33.8 ps (7 endpoints) and +0.5 ps
     - 
   * - after the threshold swap
     - +3.5 ps with 11 swaps, hold +0.5 ps
     - 
   * - hold buffers over cell area
     - 1.31%
     - 

Slice read pointer clock
------------------------

To close the slice's operand outputs at their cause, its read pointer's four registers get a
clock buffer of their own at their centre, fed from the net two levels above their leaf net
(``flow/vrf_slice/post_cts.tcl``, run ahead of the common tree script). Timed in OpenSTA on the
ECO's database above, with placement estimates for every net on both sides of the comparison,
the registers were clocked at 384.6 ps instead of 416.3 ps, and the operands' slack went from
+11.4 to +50.6 ps (the estimates read this path 36 ps better than the extraction); the
pointer's own inputs (``dispatch_take`` through the enable) went to -0.8 ps, which the tree
step's repair and the ECO take on, and the worst hold slack of the block to 5.4 ps.

Two versions came first. Moving the registers one level up without a buffer of their own
(commit dbffe3d) stopped the tree step with EST-0104, since the moves bypass the parasitics
estimator; estimates are now made again after the edit. Run again, the common far-sink rule
gave the moved registers a buffer on the upper net, so they would have been clocked only about
20 ps earlier, and that build was stopped in its route. The slice was being built again from its
tree stage with the buffer of its own at the landing (``make eco-vrf_slice``); its tree step's
repair ended at -2.65 ps setup (TNS -7.2 ps) and +3.3 ps hold on placement estimates. It routed
clean (5,140, 738, then 481, 18, 0 violations), and its ECO read it as routed at -33.1 ps setup
on ``operand1[3]`` (32 endpoints, TNS -503.2 ps) and -7.4 ps hold (4 endpoints), against
-50.3 ps (82 endpoints, TNS -1,400.9 ps) and -18.1 ps without the buffer. Its ECO's repair,
route and swap, and its sign-off, were still running at the landing.

Top through make
----------------

The partitions' new views change every stage of the top from its floorplan. Its build on the
views of this record's partitions (``make eco-nidd_vrf``) started after the slice's ECO, routed
clean (1,802, 224, 90, 8, 7, 0 violations) and reached its ECO, which read it as routed at
-82.1 ps setup on ``dsp_dst_row[4]`` (18 endpoints, TNS -580.5 ps; the trial top had -45.1 ps),
-15.4 ps hold (33 endpoints, the dispatch station's scan enables) and 69 slew violations, and
after its repair, on placement estimates for the changed nets, +10.5 ps and +5.0 ps with 229
cells changed and hold buffers at 3.24% of cell area. Its ECO routed clean in its first
session (985, 109, 80, 12, 12, 0 violations) and read -57.2 ps setup (6 endpoints), +3.4 ps
hold and 3 slew violations on its own extraction; 13 threshold swaps took setup to +3.2 ps,
hold unchanged, in the ECO's own timing of the top alone through the partitions' abstracts.
``make flat-timing`` on that top's ECO database, with control's and the slice's databases of
their sign-off runs above (the slice before its read-pointer change), read in func mode at SS:
setup WNS -21.1 ps (TNS -57.6 ps), hold +19.5 ps, register paths between the levels +16.6 ps
or more, flat skew 68.7 ps with ``clk`` insertion from 477.9 to 546.6 ps (mean 509.4 ps), and
``axi_clk`` 493.8 to 496.8 ps. The FF and shift runs were still going at the landing.
The slice's read-pointer change will change the top's views again, so the top must be built once
more from its floorplan. So the top has no sign-off run of this rebuild, and the divider's moved
node had not been measured.

Open after this record
----------------------

- The slice: its build from the tree stage with the read pointer's clock moved, its ECO and
  sign-off (-24.5 ps at SS before the change).
- The top: its build on the new views, its ECO, sign-off, flat timing across the levels, the
  clock reports (the divider's tap) and the IR split.
- Release 1.0 and the hand-off views, which wait for every level's final database.
