Nidd-VRF integration notes
==========================

Nidd-VRF is a hard block of 322.272 x 164.16 um in ASAP7. It holds four lane slices
(``vrf_slice``, instances ``u_slice_0`` to ``u_slice_3``) side by side along the south edge,
the control partition (``vrf_ctrl``, ``u_ctrl``) along the north edge and the top logic in the
strips and channels between them. Every level is handed over as GDS, netlist, SPEF and SDC, and
the two partitions also as LEF and Liberty, so the block can be placed as one GDS or timed level
by level. Its ports and their behaviour are specified in *Nidd-VRF interface*, and its port
budgets are derived in *Nidd-VRF timing budgets*.

The block is not signed off. Every miss that is still open is listed with its figure in
``signoff/pending``, and the hand-off views carry those misses.

Outline
-------

The die is a rectangle with its origin at the south-west corner, 52,904 um2 at 1.96:1. The top's
floorplan script derives it from the partitions' outlines, so a change of a partition moves
every figure below. The partitions are placed in orientation R0.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - South-west corner (um)
     - Size (um)
   * - ``u_slice_0``
     - ``vrf_slice``
     - (1.728, 4.32)
     - 77.76 x 138.24
   * - ``u_slice_1``
     - ``vrf_slice``
     - (82.080, 4.32)
     - 77.76 x 138.24
   * - ``u_slice_2``
     - ``vrf_slice``
     - (162.432, 4.32)
     - 77.76 x 138.24
   * - ``u_slice_3``
     - ``vrf_slice``
     - (242.784, 4.32)
     - 77.76 x 138.24
   * - ``u_ctrl``
     - ``vrf_ctrl``
     - (53.136, 146.88)
     - 216.00 x 14.85

The south strip (4.32 um) holds the port buffers of the south ports, the channel between the
slices and control (4.32 um) holds top logic, repeaters and the H-tree branches, and the flanks
beside control (53.136 um each) and the north strip hold the rest of the top logic.

Pins
----

Every signal pin of the top lies on the die edge. The pins under the slices sit on the M5
track of the slice pin that they meet, so each of those nets runs straight up the south strip.
Positions are along the edge from its south or west end.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``clk``
     - north
     - M7
     - 161.168, the middle of the edge
   * - ``rst_n``, ``rst_axi_n``
     - north
     - M7
     - 1.024 west and east of ``clk``
   * - ``in_*``
     - north
     - M5
     - above control, 53.1 to 269.1
   * - ``dsp_operand0`` to ``dsp_operand2``, ``wb_data``, ``wb_lane_mask``
     - south
     - M5
     - under the slice pins that they meet
   * - ``dsp_valid``, ``dsp_ready``, ``dsp_wave``, ``dsp_opcode``, ``dsp_lane_mask``,
       ``dsp_dst_*``, ``dsp_error``, ``wb_ready``
     - south
     - M5
     - under slices 1 and 2, 82.1 to 240.2
   * - ``wb_valid``, ``wb_bank``, ``wb_row``, which every slice takes
     - south
     - M5
     - within 10 um of the centre, 151.2 to 171.2 (from the floorplan script; no top with it was built at this commit)
   * - ``scan_in`` and ``scan_out`` of a slice's chains
     - south
     - M5
     - within 6 um of that slice's east edge
   * - ``axi_*`` including ``axi_aclk``
     - west
     - M4
     - above the slices, 142.6 to 164.2
   * - ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` of the top's and control's
       chains
     - east
     - M4
     - beside control, 146.9 to 164.2

Layers
------

The partitions route signals on M2 to M5, with clocks on M4 and M5. The top routes on M2 to
M7, and its H-tree runs on M6 and M7. The supply grid uses every layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - cell rails at every level
   * - M3, M4
     - signals, and the east and west pins on M4
   * - M5
     - signals, north and south pins, and supply straps 0.12 um wide in pairs at a 5.4 um
       pitch. The partitions' straps are their supply pins
   * - M6
     - top signals and H-tree branches. Supply straps of 0.288 um, one pair across each band of
       the top's rows, and over each partition four pairs about the middle of its supply pins
       and more pairs at a 5.376 um pitch
   * - M7
     - top signals, the H-tree trunk, the ``clk`` and reset pins, and supply straps 0.544 um
       wide at a 5.4 um pitch, with a pair over every supply pin pair of a slice
   * - M8, M9
     - supply straps 2.0 um wide and 1.0 um apart at a 6.0 um pitch, under the bumps

The block uses every layer up to M9, so the chip routes no signal across it.

Supply
------

The block has one supply domain, ``VDD`` and ``VSS``, and no supply pins on its edge. It is fed
from bumps above it, on the M9 straps. The bumps stand in a checkerboard 20 um apart along a row
and 40 um between rows, so each rail has a bump about every 40 um. One row runs along the middle
of the slices' supply pins, where the slices draw their current, and the others follow at the
row pitch. On this outline that makes 16 columns and 4 rows. Each bump has a 16 um pad and
feeds its rail's M9 straps under the pad at a few points. The top's floorplan writes these feed
points from the grid. They are kept as ``signoff/nidd_vrf.power.toml``, which the top's sign-off
run reads, and are handed over with the top's views.

The static drop limit of 3% of the supply is taken whole inside the block, from the bumps to the
cells, and is shared as 1% in the partitions and 2% at the top (*Nidd-VRF specification*,
Power). Any drop ahead of the bumps belongs to the chip. The drop is computed at TT with 2 mW in
each macro.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3%
     - Static drop, first layout
     - Static drop, rebuilt layout
   * - ``vrf_slice``
     - 1%
     - 0.96%
     - 0.83% (sign-off, fifth closure pass)
   * - ``vrf_ctrl``
     - 1%
     - 0.36%
     - 0.31% (sign-off, fifth closure pass)
   * - top, from the bumps to its cells and the partitions' supply pins
     - 2%
     - 27.1%
     - 1.54% (sign-off, fifth closure pass)

The first layout had the old outline and grid, and its top missed its share far, worst at the
top's own cells in the north strip. The grid above is the one built to close it; the top's
sign-off ``ir`` check passes on it.

Clocks
------

``clk`` enters at north centre on M7. A root buffer below the pin drives an M7 trunk down to the
centre of the channel between the slices and control, and M6 branches run along that channel to
a tap buffer for each slice, for control, for the clock divider and for the top logic. Every tap
is the same number of buffers and the same length of wire from the pin, and the trees below the
taps are built to one latency, so the registers of every level see one arrival. The H-tree
script (``flow/nidd_vrf/clock_tree.tcl``) is part of the hand-off.

Clock arrival at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` port delays count from the mean clock arrival at the block's port registers, not
from the ``clk`` pin. The SIMD and the source of the intake must be clocked so that their own
registers see ``clk`` at that arrival, within the tolerance below. The top's constraints carry
the tolerance on every ``clk`` port, so the port delays of *Nidd-VRF interface*, Clocks and
port timing, hold anywhere within it. The SDC of each corner names the register nearest the
mean as the reference pin of every ``clk`` port delay.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arrival from the ``clk`` pin (ps)
     - Tolerance (ps)
   * - SS
     - 499.1
     - 25
   * - TT
     - 370.4
     - 20
   * - FF
     - 296.9
     - 15

The arrivals are the sign-off command's mean ``clk`` arrival at the top's 332 port registers in
the top's sign-off of the thirteenth closure pass (run record *Thirteenth closure pass*, commit
5f627af on the layout of commit ab270b1), where every level gives SIGNOFF PASS. The port
registers lie within 11.7 ps of the mean at SS.

AXI clock
---------

``axi_clk`` is ``clk`` divided by two in the top logic, by a toggle register and a clock gate,
and is timed as a generated clock on the gate's output. The same gate output is forwarded on
``axi_aclk`` at the west edge, which is a generated clock on that port. The AXI master must run
on ``axi_aclk``. Its port delays of 1.1 ns count from ``axi_aclk`` at the block's pin, so the
delay of the master's own clock tree after that pin is part of the master's 1.1 ns. The block
needs no clock arrival figure for this interface.

``axi_aclk`` rises at every second rising edge of ``clk``. It keeps running through a reset of
either domain alone, and stops low while both resets are asserted. In shift mode it equals
``clk``.

The ``axi_aclk`` port buffer hangs on the divided clock's leaf net nearest the port and is of
the leaf's own cell, so the clock leaves with the AXI registers' clock. In the first layout it
left about 216 ps ahead of them and flat timing missed setup on ``axi_rdata`` by 216.1 ps at SS.
In the rebuilt trial the port's clock arrives 0.8 ps (SS) and 0.7 ps (FF) after the AXI
registers' mean. On the rebuilt die's clock tree, timed with one corner loaded and placement
parasitics, every AXI port passed setup and hold at SS and FF (output setup +579.8 ps and hold
+168.1 ps at SS). In flat timing of the fifth closure pass (``make flat-timing`` on the three
sign-off databases, commit 00ffcf2), the worst AXI output reads +622.4 ps of setup at SS
(``axi_rvalid``) and +62.5 ps of hold at FF (``axi_bresp[1]``), and the AXI registers' clock
spreads by 3.5 ps at SS.

Resets
------

``rst_n`` resets the ``clk`` domain and ``rst_axi_n`` the AXI domain. Both are active low and
asynchronous at the pins. Each reaches only the presets of its own synchronizer, which
releases the domain in its own clock, so the chip may drive the resets from any clock or from
none.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What the chip must allow for
   * - ``rst_n`` alone
     - 16 ``clk`` cycles with ``clk`` running
     - every ``clk``-domain register is cleared, AXI requests that meet it answer SLVERR,
       ``axi_aclk`` runs on
   * - ``rst_axi_n`` alone
     - 8 ``axi_aclk`` cycles
     - ``axi_bvalid`` and ``axi_rvalid`` are low from the assertion and raised responses are
       lost, the ``clk`` domain and ``axi_aclk`` run on
   * - both, together or overlapping
     - 16 ``clk`` cycles each
     - ``axi_aclk`` stops low within 12 ``clk`` cycles after the later assertion and starts
       again within 8 ``clk`` cycles after the earlier release

A reset may be asserted and released at any time, also while the clocks are stopped, but its
minimum length counts only with ``clk`` running. The edge-by-edge behaviour is given in
*Nidd-VRF interface*, Resets.

At ``rst_n`` the SIMD must cancel every operation that it has taken from the block, including
those taken up to the fourth edge after the assertion, and must never write back any of them.
It must drop a pending write-back offer from the assertion on, even while ``wb_ready`` is still
high in the first edges of the reset. A late write-back would land in a register that belongs to
a new wave by then, because the reset empties the segment map.

Scan
----

Scan shifts at 100 MHz with ``test_mode`` = 1 and ``scan_en`` = 1. ``test_mode`` opens every
clock gate, the divider's too, so ``axi_clk`` equals ``clk``. In shift mode every port's budget
is 40% of the 10 ns period. Both pins must be 0 in functional operation. Every chain lies inside
one level, the reset synchronizers are on no chain, and ``scan_out`` carries no functional
information.

.. list-table::
   :header-rows: 1

   * - Level
     - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Flops in a chain, first layout
   * - top
     - 4:0
     - 5
     - 101 to 102
   * - ``u_ctrl``
     - 14:5
     - 10
     - 210 to 211
   * - ``u_slice_0`` to ``u_slice_3``
     - 26:15, 38:27, 50:39, 62:51
     - 12 each
     - 271 to 272

The order of the flops in every chain, with the flops whose scan path is inverted, is handed
over with each level's views. The chain lengths follow the placement and are at most 300.

Views
-----

``make handoff`` writes the views into ``build/handoff``, one folder a level, with a manifest
(``manifest.tsv``) that gives each file's size, SHA-256, the stage that wrote it and the commit.
A level's folder holds ``LEVEL.gds``, ``LEVEL.v``, ``LEVEL_CORNER.spef``, ``LEVEL_MODE_CORNER.sdc``
with the source ``LEVEL.sdc`` and ``LEVEL_scan_chains.txt``, and for a partition ``LEVEL.lef``
and ``LEVEL_CORNER.lib``. Corners are named SS, FF and TT.

The netlists, SPEF and SDC are those that the sign-off run of each level read and wrote, and
the hand-off fails if that run judged another database or GDS than the one handed over, or
constraints that have changed since.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Corners and modes
     - What it leaves out
   * - GDS
     - both partitions, and the top with both partitions merged
     - 
     - the register-file macros, which have no layout
   * - LEF
     - both partitions
     - 
     - 
   * - Liberty
     - both partitions
     - SS, FF and TT, each written in a session of its own from an SDC without driving cells
     - paths inside the partition that do not reach a port. The slice's views are estimates
   * - netlist
     - every level
     - 
     - the partitions' contents at the top, which read them as cells
   * - SPEF
     - every level
     - SS, FF and TT
     - the partitions' nets at the top. ASAP7 has one set of extraction rules, so the three
       files of a level are the same
   * - SDC
     - every level
     - func and shift at SS, FF and TT, as the sign-off run read them, with each mode's case
       analysis applied and the reference pins of the port delays resolved
     - the comments and reasons, which are in the source SDC handed over beside them
   * - flat timing reports
     - all levels together, with extracted parasitics
     - func and shift at SS and FF
     - TT. These are estimates
   * - scan chains
     - every level
     - 
     - 
   * - H-tree script, timing budgets, interface, these notes
     - 
     - 
     - 

The macro ``fakeregfile_128x64`` has a typical Liberty view only. Its delays and checks are
derated by 10% at every corner, so every view that times through a macro (the slice's Liberty
and the flat timing reports) is an estimate, and the manifest marks those files so.
