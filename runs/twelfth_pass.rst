Twelfth closure pass
====================

This record covers the layout run that takes in the AXI reset fixes (design review A1 and A2),
the clock-arrival tolerance in the top's port constraints (A5), a slew limit on the partitions'
view inputs (L54) and a hold margin of 12 ps in the top's ECO. It ran on a new machine whose
``build/`` started empty, and it needed one floorplan change of the top on the way.

The run
-------

All stages ran in one checkout with ``build/`` empty at the start, at the fixed thread counts
of the earlier passes (8 for the slice's and the top's tree, routing and ECO, 4 for control's, 4
for each sign-off run).

- 18:28 to 19:31, commit 5a97c46 and then 38d8ad8 (the partitions' inputs are the same in
  both): ``make eco-vrf_slice eco-vrf_ctrl``. Control's ECO ended at 19:20, the slice's at 19:31.
- 19:32, commit 9da594f: ``make signoff``. The partitions' stages were found unchanged, their
  views were written, and the top was built from synthesis. Its global route stopped at 19:51
  (below), and the run went on to the partitions' sign-off and the reports that need no top.
- 20:16, commit 5e9e975 (north strip of 3.78 um): ``make signoff`` again. It rebuilt the top
  from its floorplan: placement and tree by 20:33, global route at 20:38 (no overflow), routing
  at 21:09, the ECO's first pass at 21:59 and its second at 22:22, the top's sign-off from 22:27 to 22:54, and
  the reports after it until 23:10.

The run's steps are those of ``make signoff``, and the figures below come from its logs and
from ``runs/signoff.csv``, which the top's ``--record`` wrote.

Partitions
----------

Both partitions repeat the eleventh pass's figures to the tenth of a ps, from synthesis on:

- Control: ECO setup **+4.2 ps** at SS, hold **+4.6 ps** at FF; sign-off **SIGNOFF PASS**, 26
  checks passed.
- Slice: ECO setup **+1.4 ps** at SS, hold **+3.2 ps** at FF; sign-off **SIGNOFF PASS**, 27
  checks passed.

Each input pin of the partitions' views now carries ``max_transition : 320`` at every corner
(108 pins and buses in control's view), written by ``flow/nidd_vrf/abstract.mk``.

The top, first attempt: global route overflow
---------------------------------------------

On commit 9da594f the top's tree step repaired hold with 186 buffers, 162 of them in the north
strip's five rows over control, where the intake's ports and registers stand: the tolerance of
15 ps at FF (``-min -15`` on ``in_*`` and ``wb_*``) needs delay on those short input paths.
Global routing then ended with overflow, and the flow stopped::

    M6              618725         69982           11.31%             2 /  0 / 45
    M7             1152041        117493           10.20%             2 /  1 /  7
    Total          2492626        320165           12.84%             6 /  1 / 55
    [INFO GRT-0018] Total wirelength: 203145 um
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay in the top gcell rows of the north strip (y 162.45 um) and of the channel
(y 144.21 um). The main global route allows congestion (``-allow_congestion``), but the flow's
incremental route after power recovery does not; with the incremental routes allowed too
(commit 583a7d0), estimation on the global routes then stopped with EST-0005, so that change
was taken out again. The placement's slew repair, in which the partitions' new input limits
might have added buffers, was not the cause: of the 418 slew violators after global placement,
7 were partition pins.

Fix: the north strip goes from 2.16 to 3.78 um (``flow/nidd_vrf/geometry.tcl``), which gives
the strip 11 rows over control and a die of 322.272 x 165.78 um (53,426 um2, under the goal of
53,500 um2). The eleventh pass had judged this change at global route (wire 149,776 um down to
125,393 um). The bump feed points came out unchanged.

.. list-table::
   :header-rows: 1

   * - top, global route
     - eleventh pass
     - first attempt (9da594f)
     - north strip 3.78 um (5e9e975)
   * - hold buffers of the tree step
     - 
     - 186 (162 in the north strip)
     - 182
   * - overflow
     - 0
     - 55
     - 0
   * - wire (um)
     - 149,776
     - 203,145
     - 128,391
   * - worst setup, flow's merged mode (ps)
     - -197.0
     - not reached
     - -235.7

The top, routed and repaired
----------------------------

The route ended clean at 21:09. The ECO read the routed top at setup **-102.3 ps** (17
endpoints), hold **-104.3 ps** (23 endpoints) and 42 slew violations, on the extracted
parasitics with placement estimates for what it changes. Its first pass put in 32 slew buffers
(``SLEW ON ROUTED WIRES``), moved one late register (``u_registers.access_error``, 65.7 ps
after the mean) and found 13 of the station's registers 50.1 to 54.5 ps after the mean with no
leaf near them, resized 19 cells, and put in 176 hold buffers at the margin of 12 ps. Routed and
extracted, it read setup -115.9 ps and hold -1.8 ps in its two-corner session; three threshold
swaps followed. Judged one corner at a time:

.. list-table::
   :header-rows: 1

   * - ECO pass, one corner loaded
     - func SS setup
     - func FF hold
     - shift FF hold
     - slew violations
   * - first pass (kept)
     - -113.5
     - +6.4
     - -1.0
     - 0
   * - second pass (not kept)
     - -141.3
     - +6.4
     - +6.4
     - 0

The second pass's worst miss is larger, so the stage kept the first pass's result.

Sign-off of the top, ``signoff run signoff/nidd_vrf.toml -j 4 --record``: **SIGNOFF FAIL**, 27
checks passed, two failed.

- ``slack``: ``output_setup/func/SS`` **-113.5 ps** at ``dsp_opcode[14]`` from the station's
  ``read_pointer[1]``, 10 of 1,624 endpoints, -604.3 ps in all; ``output_setup/func/TT``
  -12.6 ps on the same output; ``hold/shift/FF`` -1.0 ps from ``scan_in[4]`` to
  ``u_intake_queue.tail_entry[17]``'s scan input. Hold in func at FF is +6.4 ps.
- ``electrical``: only the pending row of the eleventh pass's slew misses, under which nothing
  fails any more; the command asks for the row to go. No pin is over the slew limit.
- Passed, among others: ``drc`` (113 of the die's 561 windows), ``lvs``, ``ir`` (1.55%),
  ``clocks`` (port skew 12.0 ps, clock skew 23.0 ps, clock-pin slew 39.9 ps), ``crossings``,
  ``gatesim``, ``equiv``, ``power`` (291.6 mW), ``levels`` and ``goals``. Wire 114,145 um, cell
  area 686.5 um2.
- The mean ``clk`` arrival at the top's port registers in this sign-off is 499.3 ps at SS,
  370.9 ps at TT and 297.5 ps at FF (*Nidd-VRF integration notes*, Clock arrival at the port
  registers).

The worst path, as the sign-off command times it at SS::

    546.1  u_dispatch_station.read_pointer[1] clock (launch)
    619.0  read_pointer[1] QN             72.9
    783.8  wire3508, wire3449, place3076  164.8  (the pointer's fanout to the head multiplexers)
    856.9  _2414_, _2415_                 73.1  (multiplexer, x 177 um in the channel)
    959.9  wire3391, wire3390, place2994  103.0  (x 193, 258 and 315 um, along the channel)
   1067.7  channel_repeater_323297       107.8  (x 169 um, over the slice to the south strip)
   1144.8  place2645                      77.1  (port buffer)
   1023.1  required (output delay 450 ps + 25 ps tolerance)

The output's chain runs east along the channel from its multiplexer to the flank and back to
its channel repeater above the port: 435 um from cell to cell for a direct distance of 158 um.
Of the 34 south outputs with a chain more than 40 um longer than the direct distance, 24 run
through a buffer of the global placer's timing repair that stands far outside the span of the
chain's gate and port. Commit ab270b1 removes such buffers at placement
(``flow/nidd_vrf/port_buffers.tcl``, DETOURED CHAINS TO SOUTH OUTPUTS).
The station's read pointer itself is clocked 47 ps after the port registers' mean.

Partitions' sign-off in the same run: the slice **SIGNOFF PASS** (27 passed), control
**SIGNOFF PASS** (26 passed).

The project's reports on the routed levels:

- Clock reports: **CLOCK REPORT PASS** at SS, TT and FF for every level. The top at SS: ``clk``
  523.4 to 548.9 ps (skew 25.5 ps), ``axi_clk`` 527.9 to 535.1 ps, taps within 18.6 ps, hold
  buffers 3.80% of the cell area. The slice at SS: 329.9 to 370.4 ps (40.5 ps), hold buffers
  3.23%; control at SS: 346.0 to 388.9 ps (43.0 ps), 1.31%. The late register of the eleventh
  pass (``u_registers.response_data[30]``) is gone.
- Layout reports: **LAYOUT REPORT PASS** at every level (top core 88.9% with the macros, SLVT
  10.8%; slice 54.0%, SLVT 22.9%; control 69.8%, SLVT 11.6%).
- Flat timing: **FLAT TIMING FAIL**. At SS in func, setup -122.9 ps (``dsp_opcode[14]``, the
  path above) and hold -2.1 ps; at FF in func, setup +32.4 ps and hold -13.6 ps from
  ``wb_data[192]`` into ``u_slice_1/store_data[64]``; in shift, hold -2.1 ps at SS and
  -13.6 ps at FF. Flat skew 69.8 ps at SS and 63.1 ps at FF (limit 100 ps). Flat, the port
  delays count from the mean over every level's registers (285.0 ps at FF against 296.3 ps at
  the top's registers), so the write-back inputs launch 11 ps earlier than in the top's own
  sign-off, and their minimum delay adds the 15 ps tolerance.
- IR split, scan shift on the routed netlists (the top's 63 chains through its partitions,
  longest 272 flops; the slice's 12 and control's 10) and the four-state check pass.


Open after this pass
--------------------

- The top's setup at SS (-113.5 ps on 10 dispatch outputs) and TT (-12.6 ps), and its shift
  hold at FF (-1.0 ps), in the sign-off command (``signoff/pending``).
- Flat timing: setup -122.9 ps at SS on the same outputs, hold -13.6 ps at FF on the write-back
  inputs into the slices.
- The sustained workload's dispatch rate (0.8444 to 0.8552 over 16 seeds, ``signoff/pending``).
- Release 1.0 and the hand-off, which wait for a signed-off top.
