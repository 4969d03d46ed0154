Design review
=============

The plan was reviewed twice before the RTL was written, each time by working concrete cases
through it. Every fault that could be shown is listed below with the fix that the specification
now carries and the bench run, assertion or flow run that covers it. Bench runs are named by
their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A collector held from cycle 2 to cycle 7 gives at most 4/5 dispatches per cycle with
       four collectors, and about 0.65 on the bench mix.
     - high
     - Reads of one operation to one bank and row merge. The collector is freed when it is
       selected for dispatch (three cycles without a conflict, see the second review, case 4).
       The collector count is set from the first synthesis and the model's rates.
     - ``stream`` asserts one dispatch per cycle. ``workload`` prints ``FIGURE dispatch_rate``.
       The rate model's figures for three to six collectors are in the run record *Collector
       count and dispatch rate*.
   * - R2
     - A two-entry dispatch queue behind a registered ``dsp_ready`` serves one operation every
       three cycles and backs up past the 9-cycle bound.
     - high
     - The queues are as deep as the credit loop, four entries in every slice and in the
       metadata station (second review, case 5).
     - ``stream`` asserts rate 1.0 and latency of at most 9 cycles. ``backpressure`` toggles
       ``dsp_ready``.
   * - R3
     - Port budgets as shares of the period add up to 950 ps where about 780 ps are left after
       uncertainty, clock OCV, arrival differences and setup.
     - high
     - Budgets in picoseconds after the clock terms, 230 ps in the launching partition, 300 ps
       on the top wire and 250 ps into a flop (200 ps to a macro pin) in the receiving one.
     - Partition SDC derived in *Nidd-VRF timing budgets*, placed timing of each level, and
       flat timing with extracted parasitics once the levels are routed.
   * - R4
     - Macros clocked 60 ps early at the slow corner are only about 32 ps early at the fast one,
       which leaves the 1,024 write pins of a slice at about zero hold slack.
     - medium
     - Only ``wclk`` is taken early, by at least 50 ps at the fast corner. ``rclk`` stays on the
       register tree.
     - First clock tree of ``vrf_slice``: hold at the fast corner on the macro pins and hold
       buffer area against 10% of cell area.
   * - R5
     - An end frees a wave's segments while a write-back of that wave is still coming, and the
       late write-back overwrites a register of the wave launched next.
     - medium
     - An end may be sent only after every write-back of its wave has been accepted.
     - The bench asserts the rule on every end. ``relaunch`` ends and relaunches a wave around
       a late write-back.
   * - R6
     - With occupancy (0,1,1,1) a launch by lowest occupancy alone puts all its segments in
       bank 0, so every operation of that wave conflicts.
     - medium
     - The bank order is fewest segments of this wave, then lowest occupancy, then lowest
       conflict score.
     - ``unbalanced`` checks placement from the dispatch addresses and the ``OCCUPANCY``
       register.
   * - R7
     - ``axi_clk`` made inside the block had no clock or phase at the boundary, so an outside
       master could lose half its period.
     - high
     - ``axi_clk`` is forwarded on ``axi_aclk``, a generated clock on that port, and the AXI
       port delays count from it.
     - The top's SDC in both modes, judged by ``signoff run --early``. The bench clocks its AXI
       master from ``axi_aclk``.
   * - R8
     - A clk-domain reset forced a raised ``axi_rvalid`` low before its handshake, and a
       registered ``in_ready`` accepted an operation on the edge at which a reset began.
     - medium
     - Raised AXI valids stay up until their handshake and answer SLVERR with zero data if the
       register access met the reset. Ready outputs fall on a clock edge before the logic
       behind them is reset (second review, case 1).
     - ``reset_clk``, ``reset_axi`` and ``reset_both`` with the AXI protocol checker, a reset in
       each ``axi_clk`` cycle of a transfer and a reset asserted while ``in_valid`` is high.
   * - R9
     - An operation of an inactive wave, or with a register outside its allocation, still sent
       its destination's address, and its write-back landed in another wave's register.
     - medium
     - Such an operation dispatches with ``dsp_error`` and ``dsp_lane_mask`` = 0, and
       ``wb_lane_mask`` must lie within the dispatched mask.
     - ``errors`` returns the write-back of each error operation and checks the other waves'
       registers.
   * - R10
     - The first floorplan left about 15,000 um2 of white space at the top for about 1,100 um2
       of top logic, on a block placed 32 times.
     - medium
     - The die is derived from the first synthesis to within about 5% of partitions, channels
       and top logic, with control stretched along the north edge.
     - Floorplan derivation in the specification, the floorplan check in CI and the die area
       goal at RTL freeze.

The top's share of the IR drop (2%) was noted as tight without a shown failure. The
specification gives the bump sites, and the first grid run checks it.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Ready outputs gated by the asynchronously asserted reset fall between edges. A master
       that keeps running can see a handshake that the slave did not take, or go metastable.
     - high
     - Each domain synchronizes the assertion of its reset into its own clock. The ready
       outputs are registers that fall on a clock edge, and the logic behind them is reset one
       edge later. AXI requests accepted by then answer SLVERR.
     - ``reset_clk`` and ``reset_axi`` assert the reset in every phase of a transfer and check
       that every accepted transfer is answered or cancelled as the interface document states.
   * - S2
     - A write-back of an operation dispatched before a clk-domain reset arrives after it and
       overwrites a register of a new wave.
     - medium
     - A clk-domain reset cancels every operation in the SIMD, and no write-back of an
       operation dispatched before it may follow. The interface document states the rule.
     - The bench flushes its SIMD model at every clk-domain reset and asserts that no earlier
       write-back follows.
   * - S3
     - The clk port delays had no stated clock reference, and the two readings differ by the
       whole insertion delay.
     - medium
     - The delays count from the mean clock arrival at the port registers, whose planned value
       per corner the specification gives. The neighbours are clocked at that arrival.
     - The SDC uses the arrival at the port registers at every level, judged by the timing
       checks of ``signoff run``.
   * - S4
     - Four collectors held from cycle 2 to their slots' move reach at most 0.835 on the
       workload, and only 0.80 on a conflict-free stream if a spare stage is spent.
     - high
     - The collector is freed when it is selected for dispatch, which reserves its queue credit
       and dispatch turn. The old slots move two cycles later, before a new operation's data
       can land.
     - Rate model with and without the early free (run record *Collector count and dispatch
       rate*), ``stream`` and ``workload``.
   * - S5
     - The credit loop is four cycles with the queue write counted, so three entries limit
       dispatch to 0.75 per cycle.
     - high
     - Four queue entries in every slice and in the metadata station, counted in the slice's
       area and scan chains.
     - ``stream`` asserts one dispatch per cycle with ``dsp_ready`` high.

Review of the first layout
--------------------------

The first layout of every level (run record *First layout of every level*) was read against
the targets, and each miss was traced to its cause. The rows below give the failing case as that
layout showed it, the fix, and the run that covers it. Figures of the rebuild are in the run
record *Closure rebuild*.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The die was 349.92 x 151.20 um, 2.31:1, because the slice was 84.672 x 127.44 um.
     - medium
     - The slice is 77.76 x 138.24 um at the same area and 48%, with both macro rows at the
       north pins and the slots and dispatch queue below them. The die is 322.272 x 164.16 um,
       1.96:1, 52,904 um2.
     - Run record *Die outline for the reshaped slices*, ``make check-floorplan`` (outline, rows, strap crossings) and
       sign-off's ``die_area_um2`` goal.
   * - L2
     - 2,088 ``dsp_`` and ``wb_`` ports met slice pins with no port buffer, and the partitions'
       ``scan_out`` ports were unbuffered because the chains are stitched after the ports.
     - medium
     - The south strip holds 12 rows of port buffers, each at the free site nearest its pin.
       The stitching adds a buffer at every ``scan_out`` port that has none.
     - Sign-off's ``electrical`` check at every level.
   * - L3
     - Slew reached 1,007 ps at SS on 81 top pins, where port buffers stood up to 269 um from
       their ports and the port itself drove the long net.
     - high
     - Port buffers stand at their ports, repair_design buffers the nets behind them with a 20%
       slew margin, and fixed repeaters in the channel take the jump over a slice.
     - Sign-off's ``electrical`` check at the top, at every corner.
   * - L4
     - The top's static drop was 22.3% on VDD and 27.1% on VSS against its 2% share. The M6
       straps crossed the partitions' 0.12 um M5 pins 2 to 3.4 um from their feed point, and the
       rows next to the partitions had no M5 strap of one rail.
     - high
     - The grid is derived from the current per feed point (specification, Power). Eight M6
       straps alternate around each partition's supply middle, every row band has its own
       pair, and a bump row runs along the slices' supply middle.
     - Sign-off's ``ir`` check at every level and ``make ir-split``.
   * - L5
     - H-tree taps arrived at 171.6 to 185.0 ps at the slices and 282.7 ps at control, because
       the top padded control's tap to make up its shorter tree.
     - high
     - Both partitions pad their own root to one register latency after their repair, and
       every tap of the H-tree is four buffers below ``clk`` with matched wire and load.
     - ``make clock-report-nidd_vrf-CORNER`` (tap nets), with a failing case of a slowed tap.
   * - L6
     - Clock-pin slew at TT was 95.7 ps on the slice's store branch and 71.2 ps on a control
       register, and the store branch arrived about 80 ps late.
     - medium
     - Far registers of a slow leaf move to a buffer beside them, clock gates are ICGx4, and
       the ECO stage adds repeaters on clock nets still over 55 ps at SS.
     - Sign-off's ``clocks`` check, ``make clock-report-LEVEL-CORNER``.
   * - L7
     - Flat setup was -216.1 ps at SS on ``axi_rdata``, because ``axi_aclk`` left well ahead of
       the AXI registers' clock.
     - high
     - The ``axi_aclk`` port buffer hangs on the divided tree's leaf net nearest the port, with
       the leaf's own cell.
     - ``make flat-timing`` at SS and FF.
   * - L8
     - The slice's operand outputs missed by 62.8 ps against a 730 ps output delay, while the
       top's segment was a port buffer and a few um of wire.
     - high
     - The slice took 310 ps of the dispatch budget (output delay 645 ps) and still missed by
       28.5 ps; the top's segment measured 46.0 ps on the routed trial, so the slice takes
       338 ps (output delay 615 ps).
     - Sign-off's ``slack`` check on the slice, and flat timing.
   * - L9
     - The slice's macro read address missed by 38.0 ps from ``read_row``, and control's read
       outputs by 45.0 ps, while flat timing passed those paths by 82.9 ps or more.
     - medium
     - The grant cycle is split again from the measured top segment: control 285 ps, the top
       230 ps, the slice 250 ps (control's output delay 675 ps, the slice's input delay 655 ps).
     - Sign-off's ``slack`` check on both partitions, flat timing's budgeted paths.
   * - L10
     - Control missed by 70.4 ps on 776 endpoints from ``reset``, spread over 2,101 registers in
       248 ps.
     - high
     - Control's ``reset`` input delay is 450 ps, which gives control 467 ps and the top 348 ps
       from its reset register. The reset path is unchanged, so the minimum reset lengths stand.
     - Sign-off's ``slack`` check on control.
   * - L11
     - Control's arbiter registers sat at the late end of its tree (251 ps against a mean of
       229 ps).
     - medium
     - Far registers of a slow leaf move to a buffer beside them.
     - ``make clock-report-vrf_ctrl-slow``.
   * - L12
     - In func mode the top timed ``scan_in`` and ``scan_out`` as 1 GHz data (-172.7 ps).
     - medium
     - The top's func mode does not time the scan ports, with its reason in the SDC.
     - Flat timing shows that every path from ``scan_in`` ends on a scan input held by
       ``scan_en`` = 0, and fails with ``scan_en`` left free.
   * - L13
     - Hold missed by 26.5 ps at the top on 479 write-back inputs and by 32.7 ps flat on
       ``wb_data`` into ``store_data``.
     - medium
     - Port buffers (L2) and the store branch (L6), then hold buffers in the flow and in the ECO
       stage.
     - Sign-off's ``slack`` check at FF and flat timing at FF.
   * - L14
     - The top's structure check failed on the constant ``axi_bresp[0]`` and ``axi_rresp[0]``
       and 33 unread AXI inputs.
     - low
     - Each is listed under ``[[allow]]`` with its reason.
     - Sign-off's ``structure`` check at the top.
   * - L15
     - No scripted repair ran on the routed databases.
     - medium
     - The ECO stage (``make eco-LEVEL``) runs on every routed level before sign-off, which reads
       its databases.
     - Run record *Timing repair on the routed databases*.
   * - L16
     - After the closure rebuild's ECO, ``write_accept`` missed the store clock gate's enable by
       24.8 ps: the one gate for 141 registers was clocked 184 ps ahead of them.
     - medium
     - The gate is cloned to six groups of about 24 registers, each placed at its group's centre
       ahead of the tree (``flow/vrf_slice/clock_tree.tcl``).
     - Sign-off's ``slack`` and ``equiv`` checks on the slice.
   * - L17
     - Control missed setup by 23.7 ps from ``dispatch_pop`` and by 6.7 ps on ``intake_pop``, while
       the routed trial top passed both paths with 460 ps and 88.8 ps to spare.
     - medium
     - ``dispatch_pop``, from the top's dispatch station beside control, has an input delay of
       600 ps, and ``intake_pop`` an output delay of 700 ps (*Timing budgets*).
     - Sign-off's ``slack`` check on control, flat timing.
   * - L18
     - Hold at four macro read-address pins stayed at -20.7 ps at FF, where the ECO's hold repair
       stopped (RSZ-0064) with 60 ps or more of setup slack on those pins.
     - medium
     - The ECO stage buffers each endpoint still short of hold in front of its own pin while its
       setup slack stays over 30 ps.
     - Sign-off's ``slack`` check on the slice at FF.
   * - L19
     - Control's ECO stopped with DRT-1231 on register pins that it had not changed, in three runs.
     - high
     - The ECO routes the named pin's nets again from global routing; violations left at the end
       of a route send their nets and those of cells within two sites back to global routing, and
       then the whole block to detailed routing on its kept guides.
     - ``make eco-vrf_ctrl``.
   * - L20
     - On the routed trial top, control's tap arrived 22 ps after the slices' through its 60 um
       tap net, and the top's registers 49 ps after the slices' in flat timing, because their
       trees were built to the partitions' own latency, which counts a driving cell on the clock
       pin.
     - high
     - Each tap buffer stands at its sink with the fold on the node's M6/M7 net, and the top's
       trees are built to a target below the partitions' own latency, now 311 and 180 ps (L45;
       *Nidd-VRF specification*, Clocks).
     - ``make clock-report-nidd_vrf-CORNER`` and flat timing.
   * - L21
     - Flat hold missed by 44.5 ps at FF on scan inputs between ``axi_clk`` and ``clk`` registers,
       which the chains interleaved, and which the flow's two-corner session times wrongly.
     - medium
     - Each top chain is reordered so that it crosses from ``clk`` to ``axi_clk`` at most once; the
       ECO repairs that hop's hold, which the two-corner session makes look harder than it is.
     - Flat timing at FF, sign-off's ``slack`` check at the top.
   * - L22
     - Long nets were routed on the thin lower layers: the top's nets from the dispatch station to
       the south ports ran 70 um on M2 along the channel and 112 um on M3 down a slice gap, and
       ``dsp_opcode`` missed by 179.3 ps in flat timing. Both partitions' misses grew once routed
       in the same way (control from +10.1 ps on placement parasitics to -16.7 ps).
     - high
     - Global routing weighs each layer's resistance for the critical nets
       (``-resistance_aware``) at every level, in the ECO's global routes too. On the second
       rebuild's tree databases it moved the worst global-route slack of the top's ``dsp_``
       outputs from -207.7 to -19.5 ps, control's from -88.7 to -22.6 ps and the slice's from
       -87.6 to -70.2 ps, with no overflow.
     - Global routing of each level (run record *Third closure rebuild*), sign-off's ``slack``
       check, flat timing.
   * - L23
     - The ECO repairs on placement-estimated wires for the cells that it changes, and its last
       figures on the extracted wires still missed: control by 16.7 ps and the slice by 57.5 ps
       in the second rebuild, as sign-off read them.
     - high
     - After its route and extraction, the ECO swaps cells on the worst path to each missing
       endpoint to a faster threshold flavour, which keeps their layout and wires
       (``flow/common/vt_swap.tcl``). A swap stands only if it improves its endpoint, keeps the
       total negative slack and keeps the worst hold slack. On the second rebuild's databases it
       took control to -3.5 ps with 5 swaps and the slice to -16.7 ps with 22, hold unchanged.
     - ``make eco-LEVEL`` (its ``vt_swap.log`` and ``vt_swaps.txt``), sign-off's ``slack`` check.
   * - L24
     - The top's ECO put 275 hold buffers on the AXI read-data registers' D inputs (-81.5 ps at
       FF in its two-corner session, where flat timing at FF alone read the worst hold into
       ``axi_clk`` at +64.7 ps), and its route then stalled at 162 violations in the north
       strip for over an hour.
     - high
     - The ECO leaves hold from ``clk`` into the ``axi_clk`` registers' D inputs to sign-off,
       which times one corner at a time, and keeps it on their scan inputs
       (``flow/nidd_vrf/eco_constraints.tcl``).
     - ``make eco-nidd_vrf``, sign-off's ``slack`` check at FF, flat timing at FF.
   * - L25
     - The ECO's merged session timed ``scan_en`` at the 1 ns period and spent its setup repair
       there (-263.3 ps into ``u_slice_3``, 178 cells resized without gain), though no mode
       times it at 1 ns: func holds it low and shift runs at 10 ns.
     - medium
     - The ECO leaves setup from ``scan_en`` and ``test_mode`` to sign-off, which times both
       modes; their hold stays in the ECO.
     - ``make eco-nidd_vrf``, sign-off's ``slack`` check in both modes.
   * - L26
     - The divider's H-tree tap came 26 to 28 ps after the slices' (limit 25 ps): its gate stands
       141 um west of the centre, and its node stood at the centre, so a 142 um node net with a
       92.8 ps slew at the tap buffer carried the whole run.
     - medium
     - The node stands half a slice pitch from the tap buffer where the run allows it, with the
       rest on the branch, as a slice's (*Nidd-VRF specification*, Clock tree).
     - ``make clock-report-nidd_vrf-CORNER``.
   * - L27
     - The slice's ECO route held at 533 violations, then at 318, through every reroute in its
       session: its left violations, a DRT-1231 retry and its whole block. The tree's
       non-default rule (double spacing) on 22 of the clock nets at the violations left them
       no room among the kept wires, and a second detailed route in one session ended exactly
       as the first, in a report identical byte for byte.
     - high
     - The ECO takes the rule off every clock net that it routes again, and keeps the wires of
       those that keep it in a whole-block reroute. It routes once in its repair session and
       finishes the route in new sessions, one routing pass each
       (``flow/common/eco_route.tcl``). The slice's first new session routed clean in 25
       minutes.
     - ``make eco-vrf_slice`` and ``make eco-vrf_ctrl`` (run record *Third closure rebuild*,
       ECO route in sessions of its own), sign-off's ``routing`` and ``drc`` checks.
   * - L28
     - The slice's operand outputs missed by 24.5 ps at SS after its third ECO and threshold
       swap: the read pointer is clocked 26 ps after the register from which the operand
       budget counts, on the ungated branch that the tree builder pads with delay buffers,
       and its 396-load fanout takes 145 ps of buffers and wire.
     - high
     - The read pointer's four registers get a clock buffer of their own, fed from two levels
       up their tree (``flow/vrf_slice/post_cts.tcl``), which clocks them about 30 ps earlier;
       the pointer's own inputs had 36 ps of setup slack for it. A what-if on the ECO database,
       with placement estimates on both sides, moved the operands' slack by +39 ps.
     - ``make eco-vrf_slice`` and ``make signoff-vrf_slice``: setup +0.9 ps at SS (run record
       *Fourth closure pass*, Slice with the read pointer's own clock).
   * - L29
     - Hold from ``axi_clk`` into ``clk`` was left to sign-off by the top's ECO, and no stage
       repaired it: flat timing at FF of the third rebuild's first top read -3.0 ps from
       ``axi_awready`` into the clock divider's ``axi_quiet_seen``.
     - medium
     - The ECO repairs that hold. Its two-corner session reads it more pessimistically than
       sign-off (-8.9 ps in the fast corner on that database, and down to -65.9 ps in the slow
       corner on the next top), so the repair errs on the safe side
       (``flow/nidd_vrf/eco_constraints.tcl``).
     - Sign-off's ``slack`` check at the top on the fifth pass's first top: hold +1.8 ps at FF
       (run record *Fifth closure pass*); flat timing at FF of the fifth pass's second top: hold +2.6 ps (``make flat-timing``).
   * - L30
     - The slice's ungated branch came out of the tree builder 21 ps later than before, and its
       tag registers arrived 53.9 ps after the mean of the port registers at SS, against the
       50 ps port-skew limit (30 of 1,728 over).
     - medium
     - The last delay buffer of the branch's chain, which drives its root buffer alone, is taken
       out (``flow/vrf_slice/post_cts.tcl``), and the read pointer's own buffer moves one level
       down so that the pointer keeps its clock.
     - Sign-off's ``clocks`` check on the slice: pass, port skew 16.5 ps at SS on the first ECO
       pass of commit a21c57b and 17.9 ps after its second pass (run record *Fifth closure
       pass*).
   * - L31
     - The slice's ECO repaired hold to +0.8 ps on placement estimates, and its route took two
       macro read addresses to -1.8 ps at FF in sign-off.
     - medium
     - The ECO's leftover hold pads also take macro pins below a level's margin, 5 ps for the
       slice (``ECO_HOLD_PAD_SLACK`` in ``flow/common/eco.mk``); on that database this selects
       six read addresses, against 122 endpoints of any kind under 5 ps.
     - Sign-off's ``slack`` check on the slice: the leftover pads alone left -2.8 ps at FF on 8
       scan inputs after the route; the second ECO pass closed it (+4.7 ps, run record *Fifth
       closure pass*).
   * - L32
     - The top's ECO repaired to +12.0 ps setup and +5.0 ps hold on placement estimates and
       read -65.8 ps and -11.0 ps once routed and extracted; its threshold swap left -8.0 ps,
       and sign-off read 3 slew violations.
     - high
     - A second ECO pass repairs on the first pass's extraction whenever the first leaves a
       setup, hold or slew miss (``flow/common/eco.mk``).
     - ``make eco-LEVEL`` (``build/LEVEL/eco/second``), sign-off's ``slack`` check: the slice's
       second pass took hold from -2.8 ps to +4.7 ps (SIGNOFF PASS). On the fourth pass's top a
       second pass made setup worse (-42.5 ps), so a second pass is kept only if no worse
       (L39). Run record *Fifth closure pass*.
   * - L33
     - The H-tree's four dummy loads had no supply, since they are set not to be touched before
       any ``global_connect``: the top's ``grid`` check failed and its ``ir`` check could not
       run.
     - medium
     - ``flow/nidd_vrf/clock_tree.tcl`` connects their supply pins itself.
     - Sign-off's ``grid`` and ``ir`` checks at the top: pass on the fifth pass's first top,
       static drop 1.54% against the top's 2% (run record *Fifth closure pass*).
   * - L34
     - The top's ``crossings`` check listed 58 crossings from the ``scan_in`` ports, which func
       takes as asynchronous, into the partitions' scan inputs.
     - low
     - They are listed for func as scheme ``other``, with the reason that ``scan_en`` is held low
       (``signoff/nidd_vrf.toml``).
     - ``signoff run signoff/nidd_vrf.toml --only crossings``: pass.
   * - L35
     - Flat timing at SS missed by 49.8 ps from ``wb_row[2]``, whose pin stood at the west end
       of the south control region, into the east slice's write register, against the 92.5 ps
       top segment of the write-back budget.
     - high
     - ``wb_valid``, ``wb_bank`` and ``wb_row``, which every slice takes, are placed within 10 um
       of the die's centre (``flow/nidd_vrf/pins.tcl``).
     - Sign-off's ``slack`` check at the top on the fifth pass's first top: setup +3.8 ps at SS
       (run record *Fifth closure pass*); flat timing at SS of the fifth pass's second top: -36.5 ps on ``wb_row[1]`` into the east slice, through the south strip's net (L41).
   * - L36
     - The ECO's clock-slew rule put a repeater halfway along a leaf net of the top's channel
       tree, and its eight registers were clocked up to 55 ps after the others of that leaf:
       the top's ``clk`` insertion reached 609.4 ps at SS against 600 ps, and flat hold missed
       by 10.3 ps at SS and 11.0 ps at FF on them.
     - high
     - See L40: the ECO moves registers clocked far after the mean to a leaf of the same root
       beside them.
     - ``make clock-report-nidd_vrf-slow`` on every build, flat timing (run record *Fifth
       closure pass*).
   * - L40
     - The tree builder hung five of the dispatch station's registers in the east flank on a leaf
       buffer of the channel tree 200 um away; the flow buffered the wire and the ECO's slew
       rule added a repeater, and they arrived 100.4 ps after the port registers' mean at SS
       (port-skew limit 50 ps, insertion 651.6 ps against 600 ps) while three leaves of the
       same tree stood within 30 um.
     - high
     - Where a level's settings give ``ECO_LATE_REGISTER`` (50 ps for the top), the ECO moves
       each register clocked later than that after the mean to the earliest leaf net within
       40 um that hangs on the same clock root through buffers only and stands at least 30 ps
       earlier, and removes the buffers left without loads (``flow/common/eco.tcl``).
     - A trial of the rule on the fifth pass's routed top: 7 registers moved, 2 buffers removed;
       the clock reports pass at SS (``clk`` 517.5 to 589.0 ps, skew 71.5 ps) and FF (56.1 ps)
       after its first pass (run record *Fifth closure pass*, Late registers). No sign-off run
       on a top with it yet.
   * - L41
     - ``wb_row[1]``'s port buffer, a BUFx3 at the centre of the south strip, drives the four
       slices' ``write_row[1]`` pins over 240 um: 326.5 ps of slew at SS in sign-off and -36.5 ps
       of setup in flat timing into the east slice. The top's own timing, through the slice's
       Liberty view, reads the path as met, so no repair buffered it.
     - high
     - The write-back bank and row ports get BUFx6f port buffers and a BUFx6f repeater for
       each slice pair in the south strip, kept from later repair; the placer's buffers on
       those nets are removed (``flow/nidd_vrf/port_buffers.tcl``, commit e4ac682). On global
       routes the segment from ``wb_row[1]`` to the east slice's pin went from 183.6 ps with
       351.9 ps of slew at the pin to 165.1 ps with 52.0 ps.
     - Sign-off's ``electrical`` check and flat timing at SS (run record *Sixth closure
       pass*).
   * - L42
     - The global placer spread the dispatch station's 245 registers over the whole channel and
       both flanks, although control's select outputs and the dispatch ports both stand within
       30 um of the die's centre. The opcode entries stood in the east flank, so the read
       pointer's fanout crossed 135 um of channel to their head multiplexers and the outputs
       crossed back before their 143 um drop to the ports; the channel tree's leaves that served
       them reached 200 um. This is the cause of L36 and L40 and of the ``dsp_opcode[6]`` miss
       with the late-register rule (-11.4 ps).
     - high
     - The station's registers and the gates from them to the dispatch outputs get an
       inclusive region over the channel's centre (x 101 to 221 um) for the global placer only
       (``flow/nidd_vrf/station_region.tcl``, commit e4ac682). The region goes before
       legalization, since the detailed placer's improvement step and its placement check
       stopped on it (DPL-0400, a range error).
     - Trial of the layout on the fifth pass's views and the run of this pass: no top register
       more than 50 ps after the register mean after the tree (124 before); worst setup on
       global routes +0.8 ps (-9.6 ps before). Sign-off in run record *Sixth closure pass*.
   * - L43
     - With the station in the channel, the placer put ``dispatch_take``'s gate (``dsp_valid``
       and ``dsp_ready``) beside it, 140 um above the slices' pins, with its buffers over the
       slices: -14.2 ps into the east slice on global routes.
     - medium
     - A gate that broadcasts to slices on both sides of the centre and is fed by a south
       input port moves beside that port's buffer, and the placer's buffers on both sides of it
       are removed, so that repair buffers its nets from there
       (``flow/nidd_vrf/port_buffers.tcl``). ``remove_buffers`` strips every buffer when its
       argument matches nothing, so the script counts the buffers before and after and stops
       on any difference.
     - Global routes of the trial: no ``dispatch_take`` path among the worst (+17 ps or more);
       run record *Sixth closure pass*.
   * - L44
     - The ECO stage keeps its second pass's result when the ECO's own figures for it are no
       worse, and those come from a session with both corners loaded, which makes hold from
       ``axi_clk`` into ``clk`` look harder than it is. On the sixth pass's top, the first pass
       read -6.0 ps of hold there and the second -0.4 ps, so the stage kept the second. The
       sign-off command then missed hold by 0.4 ps at FF on one scan input
       (``u_dispatch_station.entry_valid[3]`` to ``station_entry[1]``'s SI), while on a copy of
       the first pass's database every timing check passed (+2.4 ps of hold at FF).
     - medium
     - The stage judges each pass in four sessions of its own, func and shift at SS and FF, each
       with one corner loaded and the level's own constraints (``flow/common/eco_corners.tcl``,
       commit 38e00cf); in shift, ``test_mode`` is left free, since OpenSTA passes no edge
       through a clock gate whose test enable is held at 1. Setup and hold are the worst of the
       four. ``make test-eco-figures`` shows the stage stop on a short, an unparsed and a
       slew-less log.
     - On the sixth pass's databases the sessions read the sign-off command's figures wherever
       it had run: the top's first pass +5.7 / +2.4 ps (no second pass), its second +18.2 /
       -0.4 ps; the slice's kept second pass +1.8 / +4.7 ps; control +0.4 / +3.6 ps (one pass).
       The slice's first pass, without a sign-off run, read -2.8 ps of hold.
       The partitions' choices are therefore unchanged. In the seventh pass's ``make
       signoff`` the top's first pass read -0.9 ps of setup at SS, the second +9.7 ps and
       +4.2 ps, which the stage kept, and the top's sign-off read the same +9.7 ps and +4.2 ps
       (run record *Seventh closure pass*).
   * - L45
     - The top logic's trees were lengthened to their target with one kind of delay buffer, a
       slow-threshold BUFx4f, whose delay stands 1.97 to 1 between SS and FF, while the slices'
       trees stand 1.71 to 1 (317.2 and 185.0 ps from their clock pins in flat timing). The
       sixth pass's trees ended 28.6 ps over their 313 ps target at SS and 20.0 ps under their
       201 ps target at FF, and the top's registers arrived 33.3 ps after the flat register mean
       at SS: flat setup -34.1 ps on ``dsp_opcode[8]``, hold -11.8 ps at SS and -5.5 ps at FF on
       ``in_lane_mask[5]``, and -23.0 ps in shift at SS on ``scan_in[1]``.
     - high
     - A super-low-threshold BUFx12 (1.52 to 1) is mixed in: each round adds the kind that the
       best count plan for the remaining error asks for, and measures its step on the tree
       (``flow/nidd_vrf/post_cts.tcl``). The target, 311 and 180 ps, is the slices' flat latency
       less the 6.5 and 5.4 ps by which the routed top trees exceeded the tree step's estimates
       (``flow/nidd_vrf/route.mk``, commit cb409df).
     - The tree step of this pass's ``make signoff``: channel 314.0 / 182.4 ps, north 311.4 /
       181.3 ps, divider 310.0 / 184.0 ps (26 buffers: 16 BUFx12 SL, 10 BUFx4f R), against
       341.6 / 181.0, 339.2 / 182.9 and 325.5 / 170.9 ps. Flat timing at SS: the top's
       registers 4.7 ps after the flat register mean (33.3 ps before); setup +4.9 ps and hold
       +9.5 ps in func, hold +9.5 ps in shift (run record *Seventh closure pass*).
   * - L46
     - The global router took the dispatch outputs from the station in the channel down the
       2.6 um gap between the middle slices to their south port buffers on M3, which has three
       times M7's resistance: on the seventh pass's routed top, 141 um of M3 on
       ``dsp_opcode[7]`` took 210.5 ps, and 26 ``dsp_`` outputs missed setup by up to 85.0 ps
       as routed. The ECO's sizing and threshold swaps recovered it (+9.7 ps after two passes),
       with little left for the next change.
     - high
     - M3 and M5 get no global-routing capacity in each gap between the slices and 3 um to
       either side, from 5 um above the slices' south edge to 5 um below their north edge, so
       that the drops go to M7 over the slices (``flow/nidd_vrf/pre_route.tcl``, commit
       f1f167e).
     - On the seventh pass's tree database: global routes +15.6 ps against -2.3 ps, no
       overflow; routed, one endpoint at -16.2 ps as routed against 26 at -85.0 ps, M3
       11,943 um against 21,361 um; after its ECO stage, sign-off's ``slack``, ``clocks`` and
       ``electrical`` pass (+14.2 ps, +6.8 ps) and flat timing passes on every path. No full
       sign-off run yet (run record *Seventh closure pass*).
   * - L47
     - In flat timing of the seventh pass, control's registers arrive last (mean 519.9 ps at
       SS against 497.8 ps for all registers), its tap 13 ps later than in the sixth pass
       through its routed tap net, and its scan input ``scan_in[10]`` misses hold by 5.7 ps at
       FF in shift; the intake queue's late tail registers miss hold by 1.6 ps at FF from
       ``in_kind[1]``. The flat skew at SS (125.0 ps) spans from the slices' macro read clocks,
       which hang on earlier nets than the slices' registers, to control's latest register.
     - medium
     - None yet. On the trial of L46 control's tap is back (mean 506.7 ps) and every flat
       path passes (hold +3.8 ps at FF in func, +1.3 ps in shift), so the hold misses follow
       the routed tap net; the flat skew stays at 114.1 ps, since each slice alone spans
       100.7 ps from its earliest read clock to its latest register, which needs a slice
       rebuild with its read clocks nearer its registers (L48).
     - Flat timing, run record *Seventh closure pass*. In flat timing of the eleventh pass
       (run record *Eleventh closure pass*) control's registers run from 489.0 to 526.4 ps at
       SS, the latest 20.1 ps after the slices' latest; hold misses by 5.7 ps at FF
       from control's ``u_statistics.stat_data[30]`` into the station, and setup by 48.7 ps at
       SS on the reset into control (L53).
   * - L48
     - The slice's tree step chose each macro read clock's source among the tree nets ahead
       of the clock gates before timing repair, which then moved the register mean from
       309.0 to 327.6 ps at SS; three read clocks had no later net near them. On the seventh
       pass's global route the read clocks arrived from 66.8 ps before to 9.0 ps after the
       register mean at SS, and routed, in flat timing, 9 to 74 ps before it: the earliest set
       the flat skew (114.1 ps on the trial of L46).
     - medium
     - After timing repair and legalization, a read clock still early by more than 8 ps gets
       BUFx2 pads ahead of its own buffer, one a round, and the macros' inputs are repaired
       for hold again (``flow/common/macro_clocks.tcl``, ``trim_read_clocks``, commit b07cb44).
     - Trial on the seventh pass's placed slice: 7 pads and 34 hold buffers; on its global
       route (no overflow) the read clocks arrive from 4.2 ps before to 8.8 ps after the
       register mean at SS. Routed in the eighth pass, on the slice's own extraction: from
       10.9 ps before to 9.7 ps after the register mean, and the slice spans 36.9 ps from its
       earliest register or read clock to its latest register (run record *Eighth closure
       pass*). Flat timing of that pass did not run. In flat timing of the eleventh pass each
       slice spans 38.3 ps or less at SS (``u_slice_0``: registers 468.0 to 506.3 ps, read clocks
       469.4 to 487.0 ps; run record *Eleventh closure pass*), and the flat skew comes from a
       late top register (L53).
   * - L49
     - The slice's worst setup paths, to the operand outputs, start at the read pointer's four
       scan registers, regular-threshold SDFHx1, 103 ps from clock to output at SS. Scan
       registers are dont-use (``SDF*``), so that only scan insertion places them, and so no
       repair could swap their threshold either; the threshold swap after the route
       (``flow/common/vt_swap.tcl``) may, but refused them, since a faster register takes 3 ps
       of hold from a scan input that it drives, with no hold repair after that step. In the
       eighth pass the slice's ECO left setup -5.8 ps at SS.
     - high
     - The slice's ECO repairs may swap scan registers to their low and super-low threshold
       flavours (``ECO_REGISTER_FLAVOURS``, ``flow/common/eco.tcl`` and ``eco.mk``, commit
       2c2ab05), which share the register's layout; the hold repair follows the setup repair.
     - On the eighth pass's ECO database, the four registers swapped to SLVT by hand read setup
       +16.6 ps against -6.5 ps and hold -6.5 ps against -3.5 ps, before any hold repair
       (run record *Ninth closure pass*). In that pass's clean run the slice's ECO, whose repair
       swapped ``read_pointer[0]`` and ``[1]`` to SLVT, read setup +13.9 ps at SS after its first pass (-5.8 ps in the eighth
       pass), and hold -6.8 ps at FF, among them ``store_data[67]/SI`` from ``read_pointer[0]``;
       its second pass had not finished when the pass was recorded. In the tenth pass the
       slice's ECO swapped ``read_pointer[1]`` to SLVT and read setup +1.4 ps and hold +3.2 ps
       in the sign-off command (run record *Tenth closure pass*).
   * - L50
     - The ECO stage routed clock nets again: its neighbour rule took the nets of every cell
       within two sites of a changed cell, 33 clock nets on the slice in the ninth pass, and
       its whole-block reroute, after three DRT-1231 stops, destroyed every clock net without
       the tree's non-default rule, all but 51. Routed again among the signal nets, the
       slice's upper tree nets came out 10 to 30% heavier (the port buffer's net 22.2 against
       17.0 fF) and the read pointer's clock 15.0 ps later at SS; hold, repaired to +5.0 ps on
       estimates, read -3.5 ps at FF.
     - high
     - Clock nets keep their wires in the neighbour rule, in the DRT-1231 retries unless the
       named pin is on the clock net, and in the whole-block reroute, at every level; the
       slice's ECO route starts with the whole-block reroute (``flow/common/eco_procs.tcl``,
       ``eco.tcl``, ``eco.mk``, commit 02c03d9).
     - Trial B of the run record *Ninth closure pass*, on the eighth pass's routed databases:
       control read setup +4.2 ps and hold +4.6 ps (+0.4 and +3.6 ps with the stage before the
       change); the slice's whole-block reroute, after three DRT-1231 stops, ended with 753
       violations and its route sessions did not finish. In the tenth pass's ``make signoff``
       (run record *Tenth closure pass*), control's ECO repeated +4.2 / +4.6 ps, and the
       slice's, starting with the whole-block reroute among 434 kept clock nets, routed clean
       without a DRT-1231 stop and read setup +1.4 ps at SS and hold +3.2 ps at FF after its
       first pass, the sign-off command's figures too. The eleventh pass's clean run repeated
       both (run record *Eleventh closure pass*).
   * - L51
     - The top's routes leave its strips. In the eleventh pass the top's detailed routes came
       to 131,802 um (85,614 um in the seventh pass), 32,447 um of it on M7: nets with both
       ends in the channel or both in the north strip ran over the partitions on M6 and M7
       (``net76``, 56 um apart in the north strip, 276 um of wire; ``net776`` on
       ``dsp_lane_mask[3]``, 20 um apart, 194 um). The ECO's repairs judge changed nets on
       placement estimates (3.3 fF for ``net776``, 34.7 fF extracted) and ``repair_design``
       judges every net so, so each pass met its figures on estimates and missed them once
       routed: setup -128.5 ps after the first pass and -11.6 ps after the second, and 27 pins
       over the slew limit at SS.
     - high
     - Before its repairs, the top's ECO puts a BUFx12f beside the driver of each net whose
       extracted slew at a load exceeds 288 ps (``flow/common/eco.tcl``, SLEW ON ROUTED WIRES,
       commit f94dd98). Setup still misses after it; the routes themselves are not mended. A
       taller north strip (3.78 um) cut the placed wire by 14% but left the slew violations at
       global route, and was not taken.
     - Sign-off and flat timing, run record *Eleventh closure pass*; the slew buffers' trial
       there: after the first pass setup -3.8 ps at SS, hold -2.7 ps at FF and no slew
       violation, against -128.5 ps, -14.4 ps and 86; the sign-off command's ``electrical``
       and ``clocks`` pass on it and ``slack`` reads -3.8 ps at SS and -2.7 ps at FF. In the
       twelfth pass's ``make signoff`` the step put in 32 buffers and the top's sign-off found
       no pin over the slew limit (run record *Twelfth closure pass*).
   * - L52
     - The clock-tree and route stages hash a settings file that named the checkout's absolute
       path, so a clone in another folder built every level again from its clock tree, although
       its inputs were unchanged.
     - low
     - The settings files name paths relative to the checkout (``settings_text`` in the
       ``Makefile``, commit 89d1218).
     - Two clones in different folders wrote equal settings files for every level's tree and
       route stages; before the change they differed, and the trial's clone of the eleventh
       pass built the slice's tree again.
   * - L53
     - Two top registers (``u_registers.response_data[25]`` and ``[30]``) stand 84.5 ps after the
       register mean at SS with no leaf of their clock within 40 um, so the ECO's late-register
       rule leaves them. They stand at the die's west edge (x 1.1 um, beside the AXI ports), on
       the net of an ECO clock repeater 67 um east of them; the five leaves within 20 um are
       ``axi_clk``'s: the top's clock report reads 636.5 ps of insertion (limit 600 ps) and
       119.2 ps of skew at SS, and flat timing 130.1 ps of flat skew. On the reset from the
       top's ``reset_core`` into control, three hold buffers of the top's ECO (107 ps) take flat
       setup to -48.7 ps at SS.
     - high
     - No change aimed at it. In the twelfth pass's top no register of ``u_registers`` stands
       there any more: the ECO moved the one late register that it found
       (``u_registers.access_error``, 65.7 ps after the mean) to a leaf 3.5 um away.
     - Clock reports and flat timing, run record *Eleventh closure pass*. In the twelfth pass
       the top's clock reports pass at SS, TT and FF (``clk`` 523.4 to 548.9 ps at SS, skew
       25.5 ps), flat skew is 69.8 ps at SS, and the reset into control passes flat setup
       (run record *Twelfth closure pass*).
   * - L54
     - The partitions' timing views give each input a scalar setup and hold constraint and no
       slew limit. At the top, control's ``reset`` pin, on one BUFx24 net that also reaches
       three slices (81.2 fF), sees 505.5 ps of slew at SS, and control's outputs reach their
       loads, among them slices' input pins, with up to 749.7 ps: neither the top's repairs nor
       the sign-off command's ``electrical`` check judges those pins, and the view reads the
       reset path at +85.1 ps where flat timing reads -48.7 ps.
     - high
     - Every input of each partition's view carries ``max_transition : 320``, the cells' own
       limit, at every corner, so that the top's repairs and sign-off judge the slew at
       partition pins (``flow/nidd_vrf/abstract.mk``, commit 38d8ad8).
     - Flat timing and the top's ECO sessions, run record *Eleventh closure pass*. In the
       twelfth pass control's view has the limit on 108 input pins and buses, the top's
       sign-off finds no pin over the slew limit, and flat timing passes the paths from the
       top into control (setup +135.5 ps at SS; run record *Twelfth closure pass*).
   * - L55
     - The timing-driven global placer keeps the buffers of an early virtual repair, and the
       crowded centre of the channel pushed some of them towards its ends. In the twelfth
       pass's top, 24 south outputs ran through such buffers: ``dsp_opcode[14]`` went from its
       multiplexer at x 177 um through buffers at 193, 258 and 315 um back to its channel
       repeater at 169 um, 435 um from cell to cell for 158 um, and the top's sign-off missed
       setup by 113.5 ps at SS on 10 dispatch outputs. The station's read pointer is also
       clocked 47 ps after the port registers' mean, on a leaf that no nearer one replaces.
     - high
     - At placement, a placer buffer on a south output's chain that stands more than 20 um
       outside the span in x of the chain's gate and port buffer takes the chain's placer
       buffers with it, and ``repair_design`` buffers the net again along the straight path
       (``flow/nidd_vrf/port_buffers.tcl``, DETOURED CHAINS TO SOUTH OUTPUTS, commit ab270b1).
       The late read pointer is not addressed.
     - On the twelfth pass's global placement, 24 chains lost 24 buffers, and after
       legalization the outputs whose chain runs more than 40 um beyond the direct distance
       fell from 34 to 10 (run record *Twelfth closure pass*). In the thirteenth pass's
       ``make signoff`` the worst dispatch output after the tree, on placement estimates, went
       from -164.0 to +0.5 ps, and the top's sign-off reads setup +2.6 ps at SS and hold +1.9 ps
       at FF (run record *Thirteenth closure pass*).
   * - L37
     - The slice's second ECO pass stopped twice with a segmentation fault in OpenROAD at its
       first cell swap: ``repair_timing`` takes detailed-routing parasitics when every net is
       routed, and edits through incremental global routing. Every first pass had added
       buffers with ``repair_design`` before it, so placement estimates had served.
     - high
     - The ECO answers ``design_is_routed`` with "not routed" while its two repairs run
       (``flow/common/eco.tcl``), which keeps placement estimates in every pass.
     - The slice's second pass ran through on the same database (run record *Fifth closure
       pass*).
   * - L38
     - The slices' top two scan outputs leave their east edges more than 100 um above their south
       ports. With no rows in the slice gaps, the top's repair buffered them at their south ends,
       and the slice's port driver drove the run: 371.6 ps and 341.0 ps of slew at SS (limit
       320 ps) on the east slice.
     - medium
     - A BUFx4 in the channel beside each such pin (``flow/nidd_vrf/port_buffers.tcl``).
     - Sign-off's ``electrical`` check at the top of the fifth pass's second build: the scan
       outputs pass; its one violation is on ``wb_row[1]`` (L41).
   * - L39
     - A second ECO pass reroutes its changed cells' neighbours, and on the fourth pass's top that
       moved the long north-south ``dsp_`` nets: setup went from -8.0 ps after the first pass to
       -42.5 ps after the second.
     - medium
     - The second pass's result replaces the first's only if its worst timing miss is smaller,
       or equal with no more slew violations (``flow/common/eco.mk``); its files stay in
       ``build/LEVEL/eco/second`` either way.
     - A stub of the ORFS call: a worse second pass is kept out, a better one taken, unreadable
       figures fail (run record *Fifth closure pass*).

Faults found in simulation after RTL freeze
-------------------------------------------

These were found by simulating the top from random power-up states and by reading the bench and
the constraints against *Nidd-VRF interface* and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - From a power-up state with the AXI reset chain's plain first stage clear, its last stage
       and core reset set, and the divider's quiet flag set, a power-on reset of both domains
       stopped ``axi_aclk`` before any edge had filled the chain. After the release the readies
       rose at ``axi_aclk`` edge 2, a read was taken at edge 3, and the core reset at edge 4
       dropped it, so the master waited for ever.
     - high
     - The divider stops ``axi_clk`` only once every stage of the AXI reset chain is set
       (``reset_chain`` of ``vrf_reset_sync``), commit 38d8ad8.
     - ``make test-axi-power-on`` sets that state and reads ID from the first ``axi_aclk`` edge
       after the release. It fails on the RTL before the fix (request accepted at AXI edge 3)
       and passes after it. The ``axi`` run offers the same read from the power-on state that
       each simulator gives.
   * - A2
     - ``axi_bvalid`` and ``axi_rvalid`` are registers that the AXI core reset clears four or
       five ``axi_aclk`` edges after ``rst_axi_n`` falls, so a response in flight rose during the
       reset (edge 1 to 3, OKAY or SLVERR), and a raised one stayed high into it. AMBA AXI wants
       both low during a reset.
     - high
     - Both outputs are held low from the assertion by the AXI synchronizer's asserting stage,
       and the divider's quiet test reads the response registers, commit 38d8ad8.
     - ``reset_axi`` resets 24 times against a pending response (reset 4 to 11 cycles after the
       offer, and a held response). It fails on the RTL before the fix (RVALID high at AXI edge 4
       of an AXI reset) and passes after it.
   * - A3
     - The AXI checker judged nothing before the fifth ``axi_aclk`` edge counted from a reset's
       fall through its release, and allowed the response valids high for four edges of an AXI
       reset. It passed both faults above.
     - high
     - The checker judges the release rules from the first edge after a release and the
       response valids from the assertion, commit 8e18511.
     - Both tests above fail through the checker on the RTL before the fixes.
   * - A4
     - The bench's workload was one seed of a mix that sat on the 0.85 target, and the README
       gave 0.851 as met. On the mix named before the collector count was chosen, half the
       seeds fall below 0.85.
     - high
     - *Nidd-VRF specification*, Verification, fixes the workload, its length and its window,
       and sets the target on every seed. ``make workload-rate`` runs seeds 1 to 16.
     - ``make workload-rate`` on commit 8e18511: minimum 0.8444 (seed 2), eight of 16 seeds below
       0.85. Not met, listed in ``signoff/pending``.
   * - A5
     - The top's ``clk`` port constraints counted from the mean arrival with minimum delays of
       0, so sign-off assumed outside registers clocked exactly at the mean, while the documents
       give integration a tolerance of 25, 20 and 15 ps at SS, TT and FF.
     - high
     - The top's SDC adds the tolerance of the corner to every maximum delay of a ``clk`` port
       and sets every minimum delay to its negative, commit 38d8ad8.
     - The top's sign-off ``slack`` check in the run record *Twelfth closure pass*, which with
       the tolerance misses setup by 113.5 ps at SS on dispatch outputs (L55) and shift hold by
       1.0 ps at FF on ``scan_in[4]``; in the thirteenth pass, with L55's step, it passes with
       setup +2.6 ps at SS and hold +1.9 ps at FF (run record *Thirteenth closure pass*).
