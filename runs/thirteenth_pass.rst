Thirteenth closure pass
=======================

This record covers the layout run that takes in the removal of the global placer's buffers on
detoured chains to the south outputs (design review L55, commit ab270b1). Everything else is
the twelfth pass's: the partitions' stages were found unchanged and the top was built again from
its floorplan.

The run
-------

The run used a second checkout of the repository with a copy of the twelfth pass's ``build/``,
so that the twelfth pass's results stayed in place for its record. The thread counts were the
fixed ones of the earlier passes.

- 03:58, commit ab270b1: ``make signoff``. The partitions' stages up to their views were found
  unchanged. The top ran from its floorplan: placement and tree by 04:04, global route at
  04:08 (no overflow), routing clean at 04:46, the ECO until 05:31, then the sign-off of every
  level and the reports until 06:20. At 04:03, before any sign-off step, the checkout was moved
  to commit a6d2d4f, which changes only documents, run records and ``signoff/pending``.
- 07:42, commit 5f627af: ``signoff run signoff/nidd_vrf.toml -j 4 --record`` on the same
  databases, after the top's three slack rows left ``signoff/pending``.

Placement
---------

At placement 24 chains to south outputs lost 24 of the placer's buffers (``Detoured south
output chains: 24, placer buffers removed: 24``). With placement estimates after the tree, at
SS in func alone, the worst dispatch output went from -164.0 ps (``dsp_opcode[12]``, the twelfth
pass's tree database) to +0.5 ps (``dsp_lane_mask[10]``). Global routing ended with no overflow
and 122,864 um of wire (128,391 um in the twelfth pass).

The top's ECO
-------------

As routed, in its two-corner session: setup -49.1 ps (14 endpoints, ``dsp_opcode[15]``), hold
-108.0 ps, 60 slew violations (-102.3 ps, -104.3 ps and 42 in the twelfth pass). The first pass
put in 40 slew buffers, moved ``u_registers.access_error`` (66.9 ps after the mean) to a leaf
3.9 um away, resized 20 cells and put in 199 hold buffers. Routed and extracted it read setup
-26.8 ps and hold +1.9 ps; ten threshold swaps then took setup to +1.6 ps. Judged one corner
at a time:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - +2.6
     - +31.8
   * - func, FF
     - +157.5
     - +9.0
   * - shift, SS
     - +859.0
     - +18.9
   * - shift, FF
     - +912.4
     - +1.9

With no miss, no second pass ran.

Sign-off
--------

In the ``make signoff`` run both partitions gave **SIGNOFF PASS** again (the slice 26 checks,
control 25; ``lock`` had nothing to compare in that checkout). The top passed 27 checks and
failed ``slack`` only on its three pending rows, under which nothing failed any more: its
setup at SS was **+2.6 ps** and its hold **+1.9 ps** (shift at FF). Its figures: wire
108,855 um, cell area 677.9 um2, power 291.5 mW, die 53,426 um2.

The second sign-off of the top, on commit 5f627af, gave **SIGNOFF PASS** with 28 checks passed
(``lock`` had nothing to compare in that checkout; ``signoff run --only lock`` in the project's
own checkout passed). Among them: ``slack`` (setup +2.6 ps at SS on ``dsp_dst_bank[1]``, hold
+9.0 ps at FF in func and +1.9 ps in shift), ``electrical`` (no pin over the slew limit, worst
289.2 ps), ``clocks`` (port skew 11.7 ps at SS, clock-pin slew 43.3 ps at TT), ``ir`` (1.55%),
``drc`` (113 of the die's 561 windows) and ``lvs``. The mean ``clk`` arrival at the top's 332
port registers is 499.1 ps at SS, 370.4 ps at TT and 296.9 ps at FF (*Nidd-VRF integration
notes*, Clock arrival at the port registers). ``runs/signoff.csv`` holds this run's
``--record``.

The partitions' release run
---------------------------

The partitions' databases are those of the twelfth pass. On commit a6d2d4f,
``signoff run signoff/LEVEL.toml -j 4 --release`` gave **SIGNOFF PASS** for control (27 checks,
``lock`` among them) and for the slice (28 checks).

The project's reports
---------------------

- Clock reports: **CLOCK REPORT PASS** at SS, TT and FF for every level. The top at SS:
  ``clk`` 523.1 to 547.3 ps (skew 24.2 ps), ``axi_clk`` 529.2 to 535.3 ps, taps within
  18.7 ps, hold buffers 4.19% of the cell area.
- Layout reports: **LAYOUT REPORT PASS** at every level (top SLVT 6.8%).
- Flat timing: **FLAT TIMING FAIL**. At SS in func, setup -4.0 ps on ``dsp_dst_bank[1]`` from
  the station's read pointer, hold -1.0 ps from ``wb_data[210]``; at FF, hold -13.5 ps from
  ``wb_data[188]`` into ``u_slice_1/store_data[60]``, -2,082.2 ps in all; shift alike. Flat skew
  68.1 ps at SS and 62.1 ps at FF. Flat, the port delays count from the mean over every
  level's registers (489.4 ps at SS and 285.3 ps at FF, against 498.5 and 295.7 ps at the top's
  registers), so the write-back inputs launch about 10 ps earlier than in the top's sign-off,
  and their minimum delay carries the 15 ps tolerance.
- IR split, scan shift on the routed netlists (63 chains through the partitions at the top,
  longest 272 flops) and the four-state check pass.

Open after this pass
--------------------

- Flat timing across the levels (setup -4.0 ps at SS, hold -13.5 ps at FF on the write-back
  inputs into the slices).
- The sustained workload's dispatch rate (0.8444 to 0.8552 over 16 seeds).
- Release 1.0 and the hand-off.
