Fourth closure pass
===================

This record follows *Third closure rebuild*. It reads the slice built with its read pointer's
own clock buffer (tree of commit d707380, ECO and sign-off run with the files of commit
71fe5ee, which changed only the top's ECO constraints), and the first top built through
``make`` on that slice's views, and it lists the changes that these runs led to. Thread
counts as before: 8 for the slice's and the top's routing and ECO, 4 for control's, 4 for
each sign-off run.

Slice with the read pointer's own clock
---------------------------------------

The ECO stage's first session repaired the routed slice from -33.1 ps setup (32 endpoints,
TNS -503.2 ps) and -7.4 ps hold to +7.8 ps and +0.8 ps on placement estimates, changing 226
cells and 450 nets. Its route held at 295 violations through a DRT-1231 retry, as before; the
first new session routed it clean (4,068, 171, 73, 7, 7, 0 violations). On its own extraction
it read -38.5 ps setup (58 endpoints, TNS -865.2 ps; -55.0 ps without the pointer's buffer) and
-3.0 ps hold (3 endpoints), and 6 threshold swaps took setup to +1.7 ps, hold to -2.4 ps.

``make signoff-vrf_slice``: **SIGNOFF FAIL** on ``clocks``, with ``slack`` open under its
pending row. Every other check passed in both modes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS (operand outputs, from the read pointer)
     - +0.9 ps (-24.5 ps without the pointer's buffer)
   * - hold at FF
     - -1.8 ps on 2 of 7,688 endpoints, ``read_row[21]`` to ``u_bank3_high`` read address
   * - port skew at SS
     - 53.9 ps against 50 ps: ``tag_collector[3][0]`` at 397.5 ps, mean 343.6 ps, 30 of
       1,728 port registers over (34.6 ps before the change)
   * - skew, clock-pin slew at TT
     - 63.7 ps, 34.8 ps
   * - IR drop, power
     - 0.83% (VSS), 69.9 mW
   * - cell area
     - 3,236.3 um2

The ungated branch, on which the tag registers sit, came out of the tree builder with another
draw of its delay-buffer chain: its registers were clocked 21.4 ps later than in the sign-off
of commit 2004c5e (``tag_collector[3][0]`` at 425.8 against 404.4 ps at SS, extracted), while
the register mean moved 3.1 ps. The chain's last delay buffer now drove the branch's root
buffer alone (37.8 ps at SS). Measured on the same parasitics, the ungated registers stood
+20 to +25 ps from the register mean on placement estimates and +52 to +54 ps extracted, so
the routed tree adds about 30 ps to that branch over the estimates.

Top on these views
------------------

``make eco-nidd_vrf`` rebuilt the top from its floorplan on the new abstracts. It routed
clean (2,215, 281, 146, 0 violations). Its ECO read it as routed at -82.8 ps setup (18
endpoints, TNS -621.4 ps), -65.9 ps hold (15 endpoints) and 13 slew violations, and repaired
to +12.0 ps and +5.0 ps on placement estimates (76 cells, 150 nets). The hold misses were the
paths from ``axi_clk`` into ``clk``, which this ECO repairs from commit 71fe5ee on; the
two-corner session reads them in the slow corner with the divided clock's early latency of
the fast corner. The ECO routed clean in its first session, and on its own extraction read
-65.8 ps setup on ``dsp_lane_mask[2]``, -11.0 ps hold on the dispatch station's scan inputs
and 3 slew violations; 14 threshold swaps took setup to -8.0 ps (``dsp_opcode[8]``).

``signoff run signoff/nidd_vrf.toml`` (run directly, since ``make`` would have rebuilt the
slice's stages that were then being built again):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``grid``
     - fail: the four H-tree dummy loads (``clock_dummy_*``) have their supply pins on no net;
       they are set not to be touched before any ``global_connect``
   * - ``ir``
     - could not run, for the same dummies
   * - ``crossings``
     - fail: 58 crossings from the ``scan_in`` ports, which func takes as asynchronous, into
       the partitions' scan inputs, with no listed scheme
   * - ``slack``
     - setup -8.0 ps at SS (``dsp_opcode[8]``, 1 endpoint); hold -11.0 ps at FF and -2.7 ps
       at TT (dispatch station scan inputs from the intake queue, 4 endpoints)
   * - ``electrical``
     - slew 393 ps at SS on 3 pins of ``wb_ready``'s net, a BUFx4 channel repeater driving
       143 um down to the south edge
   * - ``levels``
     - open: the slice's sign-off above says FAIL
   * - ``drc``
     - pass, the deck on 113 of the die's 561 windows
   * - ``goals``
     - pass (die 52,904 um2)
   * - ``clocks``, ``lvs``, ``equiv``, ``rtl``, ``mutants``, ``routing``, ``power`` and the rest
     - pass; power 290.1 mW

Verdict: **SIGNOFF FAIL** (failed: ``crossings``, ``grid``; open: ``ir``, ``slack``,
``electrical``, ``levels``). The ``crossings`` entry was added after this run; ``signoff run
--only crossings`` on the same database then passed.

``make clock-report-nidd_vrf-slow`` and ``-fast`` on the same database: the H-tree's taps
arrive within 5.9 ps at SS (177.7 to 183.6 ps) and 3.4 ps at FF, the divider's tap among
them at 179.0 ps, so the moved divider node closed the tap miss of the second rebuild (28.0
ps). The SS report fails on ``clk`` insertion, 609.4 ps against 600 ps, at the dispatch
station's ``queue_entry[19]``; the top's ``clk`` registers span 542.4 to 609.4 ps (mean
561.6 ps), and the latest ones sit behind an ECO clock repeater.

``make flat-timing`` on the top's ECO database and the partitions' sign-off databases:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS (ps)
     - flat skew (ps)
   * - func, SS
     - -49.8 (TNS -135.8), ``wb_row[2]`` to ``u_slice_3`` ``store_row[2]``
     - -10.3, ``in_src_valid[1]`` to the intake queue's ``head_entry[41]``
     - 74.4 (``axi_clk`` 2.5)
   * - func, FF
     - +128.6
     - -11.0 (TNS -36.1), the dispatch station's scan inputs
     - 46.0
   * - shift, SS
     - +828.3
     - -10.3
     - 74.4
   * - shift, FF
     - +898.4
     - -11.0
     - 46.0

Register paths between the levels were +18.4 ps or more, except control to the intake
queue's head entries at -2.1 ps. Both hold misses end on registers behind the ECO's clock
repeater ``clock_repeater3588``, which the slew rule put halfway along a leaf net of the
channel tap's tree: its eight registers are clocked up to 55 ps after the others of that leaf
(``head_entry[41]`` at 606.9 ps, late, at SS). The write-back path runs from the port buffer
at x 82.5 um, the west end of the south control region, through a repeater at x 155.6 um to
the east slice at x 242.8 um and its four hold buffers, against the 92.5 ps top segment of the
write-back budget.

.. image:: pictures/nidd_vrf_third_routed.png
   :width: 800

Changes from these runs
-----------------------

- commit 2b0e4d8: ``make signoff`` builds the two partitions side by side and signs them off
  beside the top's build, about eight hours from an empty ``build/`` before.
- commit 71fe5ee: the top's ECO repairs hold from ``axi_clk`` into ``clk``, which no stage had
  repaired; flat timing at FF of the first top had read -3.0 ps on the clock divider's
  ``axi_quiet_seen``.
- commit a21c57b, slice tree: the ungated branch's last delay buffer, which drove its root
  buffer alone, is taken out, and the read pointer's buffer is fed from one level above its
  leaf net instead of two, so that the pointer keeps its clock. ECO: the leftover hold pads
  also take macro pins short of the level's margin (``ECO_HOLD_PAD_SLACK``, 5 ps for the
  slice, 0 elsewhere).
- commit 6f75538: the ECO stage runs a second pass on the first pass's extraction when the
  first leaves a setup, hold or slew miss; the H-tree's dummies get their supply in
  ``clock_tree.tcl``; the ``scan_in`` crossings are listed for func as scheme ``other`` with
  their reason (``signoff run --only crossings``: pass).
- commit cf2a9c2: ``wb_valid``, ``wb_bank`` and ``wb_row``, which every slice takes, are placed
  within 10 um of the die's centre.

Rebuild in progress at the landing
----------------------------------

The slice was built again from its tree stage with commit a21c57b. The tree step's repair
ended at +0.18 ps setup and +4.41 ps hold on placement estimates; the root padding added no
buffer (register mean 327.6 ps at SS against its 335.0 ps target, within half a step). On
placement estimates the tag registers now stood 20 to 30 ps before the register mean, where
they had stood 20 to 25 ps after it. It routed clean (4,797, 729, 519, 15, 1, 1, 0
violations), and its ECO read it as routed at -43.8 ps setup (39 endpoints) and -2.5 ps hold,
repaired to +13.4 ps and +5.0 ps on estimates (208 cells). Its route, swap and sign-off, and
control's ECO (the ECO's files changed, its results should not), were still running, and the
top is to be built once more on their views with the changes above.

Open after this record
----------------------

- The slice: its sign-off on commit a21c57b (port skew, hold at FF).
- The top: its build with the second ECO pass, the dummies' supply, the scan crossings and the
  centred write-back pins, then its sign-off, flat timing, the clock reports and the IR split.
  Its ``clk`` insertion at SS (609.4 ps) and the registers behind the ECO's clock repeaters have
  no fix yet.
- Release 1.0 and the hand-off views.
