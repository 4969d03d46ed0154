Timing repair on the routed databases
=====================================

The last violations of a routed level are repaired by an ECO stage, ``make eco-LEVEL``
(``flow/common/eco.mk`` and ``flow/common/eco.tcl``). It reads the level's final database and
its extracted SPEF (one file for every corner, since ASAP7 has one set of extraction rules),
repairs slew, capacitance, setup and hold, legalizes and routes only what changed, places the
fill again and extracts. Its results go to ``build/LEVEL/eco`` (``final.odb``, ``.gds``, ``.v``,
``.sdc``, ``.spef``), and the stage prints its figures as routed, before legalization and after
extraction. The GDS is streamed by the flow's own ``do-gds`` from a results folder of the ORFS
variant ``eco``. The stage fails on a missing input, a tool error, and any router violation
left after its detailed route.

We proved the stage on control, on a copy of the previous pass's routed database
(``build/prev/vrf_ctrl/final.odb`` and its ``final.spef``, routed at commit 943573a) with the
constraints of the working tree on 25 December (reset input budget 450 ps, read outputs 675 ps).
Command, with two threads:

.. code-block:: text

   make -f Makefile -f flow/common/eco.mk -o final-vrf_ctrl eco-vrf_ctrl \
     ECO_SOURCE=build/eco_dev/inputs ECO_BUILD=build/eco_dev3

The slice was started the same way on its previous routed database, and the top has not been
run through the stage.

What the stage changes
----------------------

- Each ``scan_out`` port that shares a net with its chain's last register gets a BUFx4f.
  Chains are stitched after the flow buffers the ports, so none of the nine had one.
- A register whose clock-pin slew is over 55 ps at SS gets a BUFx16f repeater on its leaf.
  Control has one (``u_statistics.decay_timer[3]``, 79.6 ps at SS, on the trunk net
  ``clknet_3_0_0_clk``). It is 24.8 ps early, so the repeater sits beside it.
- ``repair_design`` with 10% slew and capacitance margins, ``repair_timing -setup`` with a 10 ps
  margin by sizing and pin swaps only, then ``repair_timing -hold`` with a 5 ps margin.
- Cells whose footprint, place and orientation are unchanged are locked around
  ``detailed_placement``. A change of threshold flavour keeps the layout, so such a cell keeps
  its wires. New and resized cells are kept one site from their neighbours.
- Nets of changed cells and nets whose pins changed lose their wires and guides, and only
  those are routed globally. ``detailed_route`` then works on the whole block.

.. code-block:: text

   [INFO RSZ-0051] Resized 77 instances: 12 up, 0 up match, 0 down, 65 VT
   [INFO RSZ-0043] Swapped pins on 4 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 60 hold buffers.
   ECO changed 171 nets and 82 cells
   [INFO DRT-0199]   Number of violations = 167.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.

Results on control
------------------

The figures after the ECO come from ``signoff run`` with ``--only
timing,routing,antenna,placement,drc,lvs,equiv`` on a copy of ``signoff/vrf_ctrl.toml`` whose
files point to the repaired database. The figures before it come from the previous pass's
whole sign-off run of control, whose reset budget was still 680 ps, so its setup figure is not
comparable. The stage's own figures are those it prints, with both corners in one session and
today's constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at SS, sign-off
     - -70.4 ps (reset at 680 ps)
     - -40.8 ps, 18 endpoints, 119.2 ps in all
   * - output setup WNS at SS, sign-off
     - 
     - -10.6 ps on ``select_zero[0]``, 3 endpoints
   * - hold WNS at FF, sign-off
     - -3.2 ps
     - +2.6 ps
   * - clock-pin slew at TT, sign-off (limit 60 ps)
     - 71.2 ps
     - 25.9 ps
   * - register skew and port skew at SS, sign-off
     - 61.3 and 41.1 ps
     - 40.8 and 20.8 ps
   * - electrical check, sign-off
     - failed, nine ``scan_out`` ports without a buffer
     - passed
   * - routing, DRC, LVS, placement and equivalence, sign-off
     - passed
     - passed
   * - setup WNS and TNS at SS, stage
     - -47.5 and -896.9 ps, 64 endpoints
     - -41.0 and -143.9 ps, 21 endpoints
   * - hold WNS and TNS at FF, stage
     - -3.2 and -17.0 ps, 12 endpoints
     - +2.6 ps
   * - worst register clock slew at SS, stage
     - 79.6 ps
     - 32.4 ps
   * - slew and capacitance violations, stage
     - 0 and 0
     - 0 and 0
   * - cell area and hold buffers
     - 1,907.6 um2, hold buffers 0.91%
     - 1,913.7 um2, hold buffers 1.14%
   * - wire length and vias
     - 78,099 um, 157,388
     - 78,174 um, 157,761
   * - router violations after the route
     - 0
     - 0
   * - run time of the stage, two threads
     - 
     - 26.1 min (pin access 7.0 min, detailed route 17.7 min), 5.1 GB

Setup was repaired before legalization to -39.7 ps on six endpoints, and routing gave back
1.3 ps and 15 endpoints. The worst path left runs from the ``dispatch_pop`` input to
``u_dispatch_select.select_valid``, whose input budget of 680 ps leaves too little for the
logic behind it. Sizing alone cannot close it, and it needs a budget split or a layout fix.

The slice
---------

The slice's run (``make ... eco-vrf_slice``, same settings, started at 11:23 UTC) repaired the
database before legalization as below. Pin access took 11.1 min, and the router's first pass
was at 70% with 451 violations after 29 min, against 8.5 min for the whole first pass in
control. The routed figures, GDS and sign-off run of the slice are still to come.

.. list-table::
   :header-rows: 1

   * - Figure, stage
     - As routed
     - Repaired, before legalization
   * - setup WNS at SS
     - -33.2 ps, 1 endpoint
     - -31.1 ps, 1 endpoint
   * - hold WNS and TNS at FF
     - -12.1 and -299.1 ps, 102 endpoints
     - +1.1 ps
   * - slew violations
     - 12
     - 9
   * - worst register clock slew at SS
     - 101.4 ps
     - 51.5 ps
   * - hold buffers over cell area
     - 4.74%
     - 5.88% (550 added)

Three clock repeaters went in, on the write register's gated leaf (``clknet_2_1_0_clk_regs``,
seven registers), on ``store_clk`` and on one collector slot's leaf. All three groups are late,
so each repeater sits halfway along its wire. Hold repair stopped with RSZ-0064 within its 5 ps
margin, and nine slew violations stayed, so ``repair_design`` on placement estimates does not
reach every long net here. The ECO changed 1,126 nets and 564 cells.

Trials that failed
------------------

Earlier trials of the stage on the same database showed three traps.

- A hold buffer placed against a scan register (``u_collector_table.depend[2][3]``) took the
  access point of its SI pin, and the router stopped with DRT-1231 on that pin in its third
  pass. Routing again after destroying that cell's wires left 81 violations that did not
  clear by the router's last pass. With one site kept around every new and resized
  cell, the router met no DRT-1231.
- With buffering allowed, setup repair put buffers on the reset tree that looked right on
  placement estimates and made setup worse once routed.
- A hold margin of 10 ps put 258 buffers into control, which the router could not fit.

Two hazards of the tools are handled in the script. The SPEF must be read before the SDC,
because the SDC takes the port delays from the mean clock arrival of the built tree. Read the
other way round, the stage saw a hold WNS of -8.4 ps where sign-off saw -3.2 ps. The fanout
count of this OpenROAD build crashes (``CheckFanouts``), so the stage leaves fanout to
sign-off, where neither Liberty nor the SDC sets a limit.

What was not checked
--------------------

- The stage has not run on the top. The top's ECO reads the views written from the repaired
  partitions and merges their GDS. It is untested. The top's final SPEF is extracted before
  its nets are renamed apart from instances, so the renamed nets have no parasitics in the
  stage's first figures and repairs.
- No case under ``tests/cases`` makes the stage fail. Its router check was seen failing only in
  an earlier trial of the script, which ended with 81 violations and stopped.
- The retry after DRT-1231 in ``eco.tcl`` has not been exercised, since no such error occurred
  with the padding.
- ``power`` and ``ir`` were not run on the repaired database, and nor was the scan shift
  simulation.

On the rebuilt partitions
-------------------------

The stage ran on both rebuilt partitions (run record *Closure rebuild*). On the slice, at
8 threads and with the stage as of commit 4db1593, it resized or added 772 cells, routed 1,673
nets again with no router violation left, and took setup from -42.7 to -30.7 ps and hold from
-20.9 to -19.5 ps (two endpoints) in its own figures. Sign-off then read -28.5 ps of setup and
-20.7 ps of hold at FF, with clock slew and electrical passing.

On control the stage failed in every run. Its detailed route stopped with DRT-1231 on pins of
registers that the ECO had not changed (``u_decode.decode_segments[0]/D``,
``u_segment_map.entries[4][44]/SE``, ``u_collector_table.wave[3][1]/SI``). Rerouting the nets of
every cell within 2, 8 and 16 sites of a changed cell and keeping new cells two sites apart did
not cure it. The cause is not found, and control's sign-off figures are still those of its
routed database before the ECO.

