Eleventh closure pass
=====================

This record follows *Tenth closure pass*, whose run ended in the top's ECO stage when its
machine was shut down. It covers one ``make signoff`` from a clean checkout on a new machine,
the top's misses that it shows and their causes, two trials judged on its databases, and one
change to the build's stage hashes.

The run
-------

``make signoff`` in a clone of commit 8d92488 in a folder of its own under ``/var/cache``,
whose ``build/`` started empty, from 03:34 to 06:47 on 2026-12-28 (3 hours 13 minutes). Thread
counts as in the earlier passes: 8 for the slice's and the top's tree, routing and ECO, 4 for
control's, 4 for each sign-off run. The top's synthesis reads only the placed partitions'
views, so it was built from 03:54 to 04:02 by a second ``make synth-nidd_vrf`` in the same
checkout, while the partitions were being routed; ``make signoff`` then found it with its inputs unchanged.

Stage ends: both partitions' synthesis 03:35, floorplan 03:36, placement 03:39, tree 03:41;
the slice routed at 04:05 and control at 04:07, their fill and GDS at 04:07 and 04:09;
control's ECO at 04:22, the slice's at 04:37; their views at 04:38 and 04:39; the top's floorplan
04:40, placement 04:42, tree 04:43, routing 05:06, fill and GDS 05:08, ECO 05:48 (two passes);
the top's sign-off from 05:48 to 06:23, and the reports after it.

Partitions
----------

The ECO stages' and the sign-off command's figures repeat the tenth pass's to the tenth of a
ps, although every stage was built again from synthesis:

- Control: ECO first pass, clean first route; setup **+4.2 ps** at SS, hold **+4.6 ps** at FF
  in its four one-corner sessions. Sign-off (``--record``): **SIGNOFF PASS**, 25 checks
  passed; 1,885.1 um2 of cells, 5.92 mW, 78,440 um of wire.
- Slice: ECO first pass with the whole-block reroute, clean; setup **+1.4 ps** at SS, hold
  **+3.2 ps** at FF. Sign-off (``--record``): **SIGNOFF PASS**, 26 checks passed; 3,234.1 um2,
  69.8 mW, 185,830 um of wire; ``drc`` on 36 of 112 windows.
- ``signoff run signoff/LEVEL.toml --release`` on each (output folders of their own, from
  05:00): control **SIGNOFF PASS**, 26 checks passed; slice **SIGNOFF PASS**, 27 checks passed.
- Clock and layout reports, and the scan shift simulation on the routed netlists (12 chains
  in each slice, longest 272; 10 in control, longest 211): **pass**.

The top
-------

ECO, first pass:

- As routed, in the two-corner session: setup -100.5 ps (45 endpoints), hold -33.4 ps, 116
  slew violations, the same figures as in the tenth pass.
- 11 late registers moved onto nearer leaves, two had no leaf near them
  (``u_registers.response_data[25]`` and ``[30]``, 84.5 ps after the mean). The repair
  changed 165 cells and 333 nets and reached setup +11.3 ps and hold +5.4 ps on estimates, with
  4 slew violations; 495 neighbouring signal nets were routed again, clean in the first route.
- Extracted, one corner a session: setup **-128.5 ps** at SS (``dsp_lane_mask[3]``), hold
  -14.4 ps at FF, 86 slew violations. The threshold swap made 109 swaps.

ECO, second pass, on the first pass's extraction: 24 cells and 57 nets changed, estimates
+12.2 ps and +5.4 ps with 27 slew violations left, routed clean; setup **-11.6 ps** at SS on
``dsp_opcode[10]``, hold **+4.0 ps** at FF, 27 slew violations. The stage kept it.

``make signoff-nidd_vrf`` (``--record``): **SIGNOFF FAIL**, 26 checks passed, failed:
``slack`` (``output_setup/func/SS``: -11.6 ps from ``u_dispatch_station.read_pointer[2]`` to
``dsp_opcode[10]``, 2 of 1,624 endpoints, -17.1 ps in all) and ``electrical`` (slew: 27 pins
over 320 ps at SS, worst 499 ps at ``_3674_/A``, and 3 at TT, worst 372.9 ps). Every other
check passes: ``drc`` (113 of 561 windows, 35 minutes), ``lvs``, ``ir`` (1.54%, 10.8 mV),
``clocks`` (port skew 45.6 ps, limit 50 ps), ``power`` (290.3 mW), ``levels`` and ``goals``
among them. Hold +4.0 ps at FF; cell area 649.1 um2; wire 134,003 um (85,630 um in the seventh
pass). Mean ``clk`` arrival at the port registers: 492.2 ps at SS, 362.9 ps at TT, 289.2 ps at
FF.

Clock reports of the top: **fail** at SS and TT. At SS ``clk`` runs from 517.3 to 636.5 ps at
the top's 445 registers (insertion limit 600 ps, skew 119.2 ps), the latest being
``u_registers.response_data[30]``, one of the two late registers that the ECO found no leaf
for; the taps stand within 8.8 ps (170.6 to 179.4 ps); hold buffers 11.3 um2, 1.74% of the
top's cell area. At TT the skew is 102.5 ps. At FF: pass.

Flat timing (``make flat-timing``): **fail**.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS (ps)
     - flat skew (ps)
   * - func, SS
     - -48.7
     - +14.3
     - 130.1
   * - func, FF
     - +112.5
     - -5.7
     - 103.5
   * - shift, SS
     - +853.8
     - +14.3
     - 130.1
   * - shift, FF
     - +904.3
     - -5.7
     - 103.5

The setup miss runs from the top's ``u_clk_reset_sync.reset_core`` through three hold buffers
that the top's ECO put on it (107 ps) into control's reset tree
(``u_allocator.bank_occupancy[3][3]``); the hold miss from control's
``u_statistics.stat_data[30]`` into the station's ``station_entry[41]``; the flat skew from the
same late top register (593.9 ps at SS, against a flat mean of 483.0 ps). The IR split, the
four-state check (1,163 samples, no unknown) and the top's scan shift simulation (63 chains,
longest 272) **pass**.

``make signoff`` ended with: failed ``signoff-nidd_vrf``, ``clock-report-nidd_vrf-slow``,
``clock-report-nidd_vrf-typical`` and ``flat-timing``.

Routed picture of the top: ``runs/pictures/nidd_vrf_eleventh_routed.png``.

Causes
------

Routes far longer than their placement. The top's detailed routes came to 131,802 um before
the ECO (M6 30,075 um, M7 32,447 um), where the seventh pass's came to 85,614 um (M7
5,526 um); the global route already read 149,776 um with no overflow. In the ECO's first
result, 343 nets join cells in the channel with cells in the north strip over control, and
nets that stay inside one strip were routed up to M7 and over the partitions: ``net76`` (an
input port buffer to its load, both in the north strip, 56 um apart) took 276 um of wire, 173 um
of it on M7; ``_0195_`` (a station register's output, both ends in the channel, 24 um apart)
took 164 um, 137 um on M7; ``net776`` on ``dsp_lane_mask[3]`` (20 um) took 194 um. The
repairs judge such nets on placement estimates (3.3 fF for ``net776``, 34.7 fF extracted), so
they see nothing to mend: the repair of each pass met its figures on estimates and missed
them once routed. The top's cells stand where the placer put them: the north strip over control
has five rows (1.35 um) and holds 937 cells, among them 95 of the intake queue's 137
registers, whose other 42 stand in the east flank, more than 100 um from their ports; the channel holds 245 station
registers, 328 placement buffers on long wires and 55 channel repeaters in 12 rows.

Slew. The 27 pins over the limit lie on 11 nets, all on such routes: five driven by the
station's scan registers (QN of SDFHx1), five by input port buffers (BUFx2) in the north strip
and one by an output of control.
``repair_design`` in the ECO does not act on them, since it sees their nets through
placement estimates.

Late register. ``u_registers.response_data[30]`` and ``[25]`` stand 84.5 ps after the
register mean with no leaf of their clock within 40 um, so the ECO's late-register rule
left them. They stand at the die's west edge (x 1.1 um), beside the AXI ports, on the net of
the ECO's clock repeater ``clock_repeater3772``, 67 um east of them, and reach 636.5 ps at SS;
the five leaves within 20 um of them belong to ``axi_clk``. Their synchronous reset comes from ``u_clk_reset_sync.reset_core``, whose output
also feeds the partitions' reset pins, and the hold repair for the late registers put three
buffers (107 ps at SS) on that shared output.

Reset into the partitions. One BUFx24 (``wire3800``) drives the reset of control and of three
slices over the channel, 81.2 fF at SS, and control's ``reset`` pin sees 505.5 ps of slew. The
partitions' timing views give their inputs scalar setup and hold constraints (control's
``reset``: 115.7 ps of setup at SS) and no slew limit, so neither the top's repairs nor the
sign-off command's ``electrical`` check sees that slew, and the view reads the path as
+85.1 ps at SS where flat timing, in which control's reset input buffer takes 303.7 ps behind
that slew, reads -48.7 ps. The slew buffers of the trial below found 57 of control's outputs
over 288 ps at their loads (up to 749.7 ps), among them slices' input pins, which the sign-off
command does not judge either.

Trials on this run's databases
------------------------------

Both outside ``make``, in folders of their own, on copies of this run's ``build/``.

A taller north strip (``flow/nidd_vrf/geometry.tcl``: 3.78 um for 2.16 um, which gives a die
of 322.272 x 165.78 um, 53,426 um2, aspect 1.94, and 11 rows over control), judged at global
route from the top's own floorplan, placement and tree:

.. list-table::
   :header-rows: 1

   * - global route
     - this run
     - taller north strip
   * - wire (um)
     - 149,776
     - 125,393
   * - worst setup (ps)
     - -197.0
     - -165.3
   * - setup TNS (ps)
     - -1,795.5
     - -2,489.5
   * - slew violations
     - 99
     - 95

The placed wire fell by 14% (94,312 um of half-perimeter against 110,127 um), but the slew
violations stayed: 46 of the violating pins are the station's registers in the channel. Not taken.

Slew buffers in the ECO (``flow/common/eco.tcl``, SLEW ON ROUTED WIRES, for the top only):
before its repairs, on the extracted parasitics still in place, each signal net with a load
over 288 ps (90% of the limit) gets a BUFx12f beside its driver, which then drives the routed
wire. The top's ECO stage ran with it on this run's routed top (``make eco-nidd_vrf`` with
``ECO_BUILD`` pointed at the trial's folder): the first pass put in 142 such buffers, and its
route read setup -3.8 ps at SS and hold -2.7 ps at FF in the one-corner sessions, with no slew
violation (against -128.5 ps, -14.4 ps and 86). Its second pass (6 more slew buffers, 11 cells
and 26 nets changed) read setup -7.2 ps and hold +3.7 ps, so the stage kept the first pass. The
sign-off command on the kept result (``--only slack,electrical,clocks``, an output folder of its
own, the configuration's database and GDS pointed at the trial's, no ``--record``):
``electrical`` and ``clocks`` **pass**; ``slack`` fails by -3.8 ps of setup at SS on two
``dsp_opcode`` outputs and by -2.7 ps of hold at FF on two of the station's scan inputs
(``queue_error[0]`` into ``entry_valid[1]``'s SI). The step is committed for the top
(commit f94dd98); ``make signoff`` has not run with it.

Build
-----

The trials' clone, in another folder, began to build the partitions again from their clock
trees (it was stopped in the slice's tree): the tree and route stages hash a settings file,
which named the checkout's absolute path. Commit
89d1218 writes those paths relative to the checkout (``settings_text`` in the ``Makefile``), and
two clones in different folders then wrote equal settings files for every level's tree and
route stages. A clean build is not affected.

Open after this pass
--------------------

- The top's slack (-11.6 ps at SS on two ``dsp_opcode`` outputs) and slew (27 pins at SS)
  in the sign-off command, and its clock reports at SS and TT: rows in ``signoff/pending``.
- Flat timing: setup -48.7 ps at SS (the reset into control through the ECO's hold buffers),
  hold -5.7 ps at FF, flat skew 130.1 ps at SS from the late top register.
- The partitions' views: their inputs need a slew limit and constraints that follow the input
  slew, or the top's nets into them need a slew target of their own, so that the top's repairs
  and the sign-off command see what flat timing sees.
- The causes above are in the top's placement: cells of one strip's logic spread across the
  strips and the flanks, and routes that leave the strips. They need a change of the top's
  floorplan or placement, judged at global route, before another full run.
