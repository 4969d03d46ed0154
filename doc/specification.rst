Nidd-VRF specification
======================

Nidd-VRF is the vector register file and the operand collectors of one SIMD. It takes decoded
operations from waves of 16 threads, reads their three 512-bit sources from four banks, gathers
them in operand collectors and dispatches one three-operand operation per cycle to the SIMD.
Results come back on a masked 512-bit write-back bus. The block is built in ASAP7 for a 1.0 GHz
clock (the LPDDR5X-8000 command clock) and holds 32 SRAM macros in four hardened lane slices, a
control partition and top logic.

The ports, registers and the rules that a testbench checks are given in *Nidd-VRF interface*.
The port budgets of the partitions are derived in *Nidd-VRF timing budgets*.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Thread word, vector register
     - 32 bits, 512 bits (thread t in bits 32t+31:32t)
   * - Waves
     - 16 (4-bit wave number)
   * - Registers of a wave
     - 8, 16, 32 or 64 (1, 2, 4 or 8 segments of eight registers)
   * - Physical store
     - 4 banks of 128 rows of 512 bits, 64 segments (16 in each bank)
   * - Macro
     - ``fakeregfile_128x64``, 128 x 64 bits, read port on ``rclk``, write port on ``wclk`` with a bit mask
   * - Macros
     - 8 in each slice (2 for each bank), 32 in all
   * - Collectors
     - ``COLLECTORS`` = 4, three 512-bit slots each
   * - Dispatch queue
     - 4 entries in each slice and in the metadata station

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Holds
   * - top
     - ``nidd_vrf``
     - 1
     - intake queue, dispatch metadata station, write-back station, AXI4-Lite slave and
       registers, clock divider, reset synchronizers, port buffers
   * - partition
     - ``vrf_slice``
     - ``u_slice_0`` to ``u_slice_3``
     - 8 macros, crossbar, collector slots, dispatch queue, write port
   * - partition
     - ``vrf_ctrl``
     - ``u_ctrl``
     - allocator, segment map, swizzle, collector table, bank arbiters, dispatch select, statistics

The crossbar is bit-sliced, so the partitions follow the lanes. Slice s holds threads 4s to 4s+3,
which are bits 128s+127:128s of every register. Inside a slice the macro ``u_bankB_low`` holds the
slice's threads 0 and 1 and ``u_bankB_high`` threads 2 and 3 of bank B.

Register mapping
----------------

A wave is launched with 2^k segments (k from 0 to 3). Its register r lies in segment slot
r mod 2^k at row offset r >> k, so neighbouring registers fall into different segments. The
segment map holds, for each wave and slot, the physical segment (bank and index in the bank).
The row is 8 x index + offset. A register number of 8 x 2^k or more is outside the allocation.

The allocator places a launch one segment per cycle. Each segment goes to the bank, among those
with a free segment, that holds the fewest segments of this wave so far, then to the one with the
lowest occupancy, then the lowest conflict score, then the lowest bank number. The lowest free
index of that bank is taken. This spreads the segments of a wave over the banks even when the
occupancy is uneven. A launch that does not fit, or that names an active wave, is refused and
counted, and the wave stays as it was. A refused launch takes two intake cycles and never waits
for free segments, because the end that would free space may be queued behind it.

The conflict score of a bank counts the cycles in which the bank had more than one pending read
request. It saturates at 255 and is halved every 2^(DECAY_SHIFT+4) cycles.

Pipeline
--------

Cycle n is the cycle that ends with clock edge n. An operation is accepted at the intake at edge 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Step
   * - 0
     - top
     - intake handshake into the two-entry intake queue (``in_ready`` is a register)
   * - 1
     - control
     - segment map read for three sources and the destination, swizzle to bank and row, range check
   * - 2
     - control
     - a free collector is taken and its read requests are posted, reads of one bank and row merged
   * - 3
     - control
     - each bank arbiter grants one of the 3 x ``COLLECTORS`` pending slots, with the round-robin
       pointer and the pending bits updated in the same cycle
   * - 4
     - top wires, slice
     - the granted row and read enable reach the bank's macros, the slot tags travel beside them
   * - 4
     - control
     - the oldest collector whose reads are all granted is selected against a queue credit and freed
   * - 5
     - slice
     - macro read, the crossbar steers each bank's 128 bits into its slot registers
   * - 5
     - top wires
     - the select reaches the slices and the metadata station
   * - 6
     - slice, top
     - the selected collector's three slots move into the dispatch queues
   * - 7
     - south ports
     - ``dsp_valid`` with the operands

Without a conflict an operation leaves in cycle 7, two cycles inside the 9 that are required. We
keep those two cycles for one retiming stage on the far-slice grant path or on the dispatch
select, and do not spend them in advance.

Collector residence
~~~~~~~~~~~~~~~~~~~

A collector is taken in cycle 2 and freed at edge 4, when it is selected for dispatch. It is held
for three cycles without a conflict, and one more cycle for each extra grant cycle that its busiest
bank needs. Its slots are still safe after the free. A new operation in the same collector is
granted at edge 6 at the earliest, read at edge 7 and written into the slots at edge 8, while the
old slots have moved into the queue at edge 6.

Freeing at selection rather than when the slots move shortens the residence from four cycles to
three. The cycle model gives these rates on the bench workload (run record *Collector count and
dispatch rate*).

.. list-table::
   :header-rows: 1

   * - ``COLLECTORS``
     - Freed at selection
     - Freed when the slots move
   * - 3
     - 0.687
     - 0.570
   * - 4
     - 0.853
     - 0.732
   * - 5
     - 0.965
     - 0.870
   * - 6
     - 0.993
     - 0.963

Four collectors freed at selection meet 0.85, while four held until their slots move would need a
fifth. We chose four from the first synthesis, because the design then comes nearest the planned
106,000 cells (run record *First synthesis and collector count*).

Dispatch credit loop
~~~~~~~~~~~~~~~~~~~~

Control dispatches only against a credit for a free queue entry, so ``dsp_ready`` never reaches
control in the same cycle. The loop is as follows.

- Edge s: control selects and spends a credit.
- Edge s+2: the slices and the metadata station write the queue entry.
- Edge s+3: the entry leaves at the earliest, with ``dsp_ready`` high.
- Cycle s+4: the pop, registered at the south edge, reaches control and may be spent again.

The loop is four cycles, so four entries sustain one dispatch per cycle. Control holds four
credits after reset.

Ordering
~~~~~~~~

Operations of one wave dispatch in intake order, because a collector is not eligible while an
older collector holds an operation of the same wave. Across waves the oldest eligible collector
goes first. A bank conflict delays only the requests that lost.

Errors and unused sources
~~~~~~~~~~~~~~~~~~~~~~~~~

An operation of an inactive wave, or one with a valid source or a destination outside its
allocation, dispatches with ``dsp_error`` set and ``dsp_lane_mask`` = 0. Its write-back then changes
nothing. An operand whose source is unused, outside the allocation or of an inactive wave is zero.
A valid source inside the allocation is read normally, even in an error operation.

Write-back
~~~~~~~~~~

At the write-back handshake every slice registers the bank, row, its four lane-mask bits and its
128 data bits. In the next cycle both macros of that bank in every slice write the row, with the
write mask expanded from the lane mask. The destination's bank and row go out with the dispatch and
come back with the write-back, so the write-back needs no map lookup and stays at the south edge.

Units
-----

- Collector table and bank arbiters (control). For each collector the operation's fields, the
  age order and for each slot the bank, row, pending and delivery bits. Each bank arbiter grants
  one pending slot per cycle in round-robin order.
- Dispatch select (control). The oldest eligible collector, the credit counter and the zero bits.
- Allocator, segment map and swizzle (control), as described under Register mapping.
- Statistics (control). Per-bank read and conflict counts, dispatches, intake stall cycles,
  refused launches and errors, read through the register block.
- Slice. Bank read and write ports, one 4:1 crossbar per slot bit, ``COLLECTORS`` x 3 slots of
  128 bits with a clock gate for each slot, the dispatch queue and the write register.
- Top. Intake queue, dispatch metadata station, write-back station, AXI4-Lite slave, register
  block in the clk domain, clock divider and reset synchronizers.

SRAMs, clock gates and synchronizers sit behind the wrappers ``vrf_sram``, ``vrf_clock_gate`` and
``vrf_sync``.

Clocks
------

``clk`` enters at north centre. ``axi_clk`` is ``clk`` divided by two in the top logic, by a toggle
register and a clock gate, and is timed as a generated clock on the gate's output. It is forwarded
on ``axi_aclk`` at the west edge, a generated clock on that port, and the AXI master runs on it.
The AXI port delays count from ``axi_aclk`` at its pin. The two clocks are synchronous, so paths
between the AXI slave and the register block are timed and need no synchronizer.

The port delays of ``clk`` ports count from the mean clock arrival at the port registers, given
for each corner in *Nidd-VRF integration notes*, Clock arrival at the port registers. Chip
integration must clock the intake's source and the SIMD at that arrival, within 25 ps at SS,
20 ps at TT and 15 ps at FF, and the top's constraints carry that tolerance on every ``clk`` port.

Clock tree
~~~~~~~~~~

The top's H-tree runs on M7 (trunk) and M6 (branches). A root buffer below the ``clk`` pin
drives the trunk down to a centre buffer in the channel between the slices and control. The
centre drives one node for each pair of slices, midway between their clock pins, and each node
drives a tap buffer at each of its two slices' clock pins.

Control, the two bands of top-logic registers (channel and north strip) and the clock divider
are taps of the same tree. Each has a node and a tap buffer of the same cells as a slice's, with
a dummy load where a second tap would be. Control's and the bands' sinks lie near the centre,
so each of their paths is folded along the channel to the length of a slice's branch. The fold
lies above the tap buffer, on the branch and the node's net on M6 and M7: each tap buffer stands
at its sink (control's in the channel below its clock pin), and the node sits along the channel
so that its distance from the centre plus its net's run to the tap buffer equals a slice's node
distance plus half a slice pitch, or comes nearest it. Of equal places, the one whose run to the
tap buffer is nearest half a slice pitch is taken, as a slice's is. A routed trial with the fold
on the tap net instead left control's 60 um tap net 22 ps slower than a slice's. The divider's
gate stands 141 um west of the centre, 21 um beyond a slice's path; with its node at the centre,
its 142 um node net brought its tap 26 to 28 ps after the slices' in the second rebuild, and its
node now stands half a pitch from its tap buffer. Every tap is therefore four buffers below the
``clk`` pin, with the same cells at every level and the length on the upper layers, with no
padding at the taps.

Each partition's tree is built to one register latency from its clock pin after its timing
repair, by padding at its own root. The top-logic trees below the band and divider taps are built
by delay buffers at their roots to a target (``PARTITION_LATENCY``, one figure at SS and one at
FF) at which the top's registers meet the partitions' registers in flat timing. The partitions'
own runs count a driving cell on their clock pin that the top's tap buffer does not have: the
routed trial top, built to the partitions' own 361.7 and 209.9 ps, put its registers at a flat
mean of 559.7 and 310.3 ps, against 496 and 288 ps at the slices' registers. The target is
then set 49 and 9 ps lower, at 313 ps at SS and 201 ps at FF. Flat timing of the sixth closure
pass measured the slices' registers 317.2 and 185.0 ps after their clock pins, and the routed top
trees 6.5 and 5.4 ps longer than the tree step's estimates of them, so the target is now 311 ps at
SS and 180 ps at FF. The two corners' latencies stand 1.71 to 1 in the slices' trees, so the
delay buffers at the top's roots mix two kinds: a slow-threshold BUFx4f (1.97 to 1) and a
super-low-threshold BUFx12 (1.52 to 1), which bring each tree within a few ps of the target at
both corners. The H-tree takes about 180 ps at the slow corner, which keeps the registers' mean
arrival under the insertion limit of 600 ps (700 ps on ``axi_clk``), and the skew is to stay under
100 ps flat.

Inside the slice, the dispatch queue's read pointer has a clock buffer of its own, so that it is
clocked about 30 ps before the registers beside it: it selects the queue head on the path to the
operand outputs, while its own inputs have slack to spare. The ungated branch, on which it sits,
loses the last delay buffer that the tree builder put in front of its root buffer, which clocks
the branch's registers about 38 ps earlier and keeps its port registers within the 50 ps port
skew; the pointer's buffer is fed from one level above its leaf net, which keeps the pointer
where it was.

The macros need 50 ps of hold on their write pins (55 ps with the derate of the typical-only view,
plus 10 ps of uncertainty). Each macro's ``wclk`` is therefore taken early, by at least 50 ps at
the fast corner and about 90 ps at the slow corner, which the short local write path affords.
A row that is read while it is written must then read as either its old or its new value as a
whole, never a mix. The macro must guarantee this, because its views carry no check between
``rclk`` and ``wclk``.
``rclk`` stays on the register tree, because the read address comes from control, 250 um away,
and the grant path needs every picosecond. Each ``rclk`` is aimed at the slice's register mean
clock arrival and, once the tree is repaired and legalized, delayed by buffers until it is no
more than 8 ps ahead of that mean at the slow corner, so that the read clocks stay
inside the 100 ps flat skew.

Clock forwarding
~~~~~~~~~~~~~~~~

``axi_aclk`` leaves from the divided clock's tree at the depth of the AXI registers. Its port
buffer hangs on the same net as the leaf buffer nearest the port and is of the same cell, so
the forwarded clock and the AXI registers' clock take matched paths from the gate. The AXI port
delays, which count from ``axi_aclk`` at its pin, then see the registers' own clock, and the
pin's arrival stays within a few ps of the registers' mean at every corner. The AXI ports are
timed with one corner loaded, because a session with several corners mixes their latencies
on a generated clock.

Resets
------

Each domain has its own reset input, ``rst_n`` for ``clk`` and ``rst_axi_n`` for ``axi_clk``. Each
goes through the same chain in its own clock.

1. A two-stage synchronizer that is set asynchronously and released synchronously, so that the
   domain enters reset even while its clock is stopped.
2. Two plain stages that synchronize the assertion again. The ready outputs of the domain are
   registers that fall at the clock edge after this point, so a ready never changes between edges.
3. One more stage that gives the synchronous reset of every functional register in the domain.
   A transfer accepted at the edge where a ready falls is taken by logic that still runs, and is
   cleared with the rest at the next edge.

Functional registers reset synchronously, because no ASAP7 scan flop has a reset pin. Only the
first synchronizer asserts asynchronously, and the synchronizers stay off the scan chains.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n`` alone
     - every clk-domain register, so all waves, collectors, queues, counters and the
       configuration. AXI requests whose register access meets it answer SLVERR
     - 8 ``axi_clk`` cycles (16 ``clk`` cycles)
   * - ``rst_axi_n`` alone
     - the AXI protocol state only, raised ``axi_bvalid`` and ``axi_rvalid`` included
     - 8 ``axi_clk`` cycles
   * - both
     - both of the above. ``axi_aclk`` stops low while both are asserted, and the divider's
       phase is set when the block leaves the reset
     - 8 ``axi_clk`` cycles

The minimum length covers the five edges of the chain in the slower clock, with room for the AXI
side to see a clk-domain reset. ``axi_aclk`` keeps running through a reset of either domain alone.
A clk-domain reset also cancels every operation that the SIMD holds, because the segment map is
emptied and a late write-back would land in a register of a new wave.

Test
----

In shift mode ``test_mode`` = 1 opens every clock gate, the divider's too, so that ``axi_clk``
equals ``clk``, and ``scan_en`` = 1. Scan shifts at 100 MHz. Chains hold at most 300 flops and never
leave a partition. There are 12 chains in each slice, 10 in control and 5 at the top, each on its
own ``scan_in`` and ``scan_out`` pair. In shift mode every port's budget is 40% of the shift period.

Floorplan
---------

The floorplan follows the data flow. The four slices sit side by side along the south edge, with
the dispatch and write-back ports below them. Control is stretched along the north edge, with the
intake ports above it and the AXI slave, registers and divider at its west end. Channels between
partitions are at most 10 um wide and hold the top logic, the repeaters and the H-tree.

.. list-table::
   :header-rows: 1

   * - Part
     - Width (um)
     - Height (um)
     - Set by
   * - ``vrf_slice``, four in a row
     - 77.76
     - 138.24
     - eight macros and 2,719 um2 of cells at 48%
   * - ``vrf_ctrl``
     - 216.00
     - 14.85
     - 1,684 um2 of cells at 62%, stretched along the north edge
   * - gaps between slices
     - 2.592
     -
     - site and track grid
   * - south strip
     -
     - 4.32
     - pin band and 12 rows of port buffers
   * - channel, slices to control
     -
     - 4.32
     - top logic, repeaters, H-tree branches
   * - north strip
     -
     - 2.43
     - 2.16, rounded up to the die's 0.54 um grid
   * - east and west margins
     - 1.728
     -
     -
   * - die
     - 322.272
     - 164.16
     - 52,904 um2, 1.96:1

The width is the slice row, 4 x 77.76 + 3 x 2.592 + 2 x 1.728 um. The height stacks the south
strip, a slice, the channel, control and the north strip, and control's corner stands on the
2.16 um step of the partitions (146.88 um). The partitions cover 87.3% of the die. The die
must stay near 2:1 (1.9 to 2.1) and at most 53,500 um2.

The slice keeps the area that 48% utilization gives (about 10,750 um2), in a narrower and taller
outline that brings the die near 2:1. Control holds 1,684 um2 of cells, so 62% gives about
2,700 um2, stretched to 216 um so that its south pins face the four slices.

Every port has a port buffer in the row nearest to it. The 2,064 data and lane-mask ports stand
on M5 straight below the slice pins they drive or read, and the south strip's buffers and
repeaters take 16% of its rows. A south port whose logic lies above the slices gets a repeater in the channel
directly above its buffer, so the net crosses the slice in one straight stage. Rows stop 0.54 um
short of a partition, one row clear of the grid's 0.27 um halo, so that the top's M5 straps reach
both rails of the row next to a partition.

In a slice the eight macros stand in two rows of four, in back-to-back pairs with their pins
facing the logic channels between the pairs. One row holds threads 0 and 1 of each bank, the other
threads 2 and 3. Both rows sit against the north edge, where the read enables and rows arrive
from control. Read data leaves each macro at the south end of its pin edge, so the collector slots
and the crossbar fill the channels and the 55 um band below the rows, and the dispatch queue and
the write register sit along the south pins, beside the operand outputs and the write data. Each
macro pair starts just west of an M5 strap pair, so that every macro is crossed by two strap
pairs of each rail. Control pins are on the north edge with the clock pin at north centre, and
the data pins on the south edge.

Partitions route to M5 and bring their supply pins out on M5. The top routes to M7.

Power
-----

The static drop limit of 3% of the supply is shared as 1% in the partitions and 2% at the top.
At the typical corner (0.7 V) the top's share is 14 mV on each rail.

Currents
~~~~~~~~

The workload of the first layout drew 288.7 mW at TT. Each slice counts with the 70.16 mW of its
own run and control with 5.97 mW, so the macros make nearly all of it.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current per rail (mA)
   * - ``vrf_slice``, each
     - 70.16
     - 100.2
   * - ``vrf_ctrl``
     - 5.97
     - 8.5
   * - top cells
     - 2.1
     - 3.0
   * - die
     - 288.7
     - 412

The drop analysis at the top joins a partition's supply pins at one node and feeds each pin
shape at its middle. A slice's 100 mA therefore reaches its fourteen M5 pins of each rail
(7.2 mA each) along a single line across the slice, at 69.12 um above its lower edge. The M5 pins
are 0.12 um wide (3.86 ohm/um), so the grid must land its vias on that line. In the first layout
the nearest M6 straps crossed the pins 2.0 and 3.4 um from their middles, and the M5 between
them took 56 of the 60 mV that the slices saw.

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

Bumps stand in a checkerboard, 20 um apart along a row and 40 um between rows, so each rail has
a bump every 1,600 um2. One bump row runs along the slices' supply middle, and the others follow
at 40 um. The die holds 32 bumps on each rail in four rows. The feed points of a bump are its
rail's M9 straps under the 16 um pad, at the bump's centre and 6 um above and below it: 258
points on VDD and 246 on VSS, about 1.6 mA each on average.

Straps
~~~~~~

Sheet resistances are those of the sign-off analysis: M6 0.38 ohm/sq, M7 to M9 0.401 ohm/sq.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of a rail (um)
     - Where
   * - M1, M2
     - 0.018
     - 0.54
     - rails of the top's rows
   * - M5
     - 0.12
     - 5.4
     - top's rows, reaching both rails of every row
   * - M6
     - 0.288
     - 0.768 in the band, 5.376 elsewhere
     - over each partition. One pair crosses each band of top rows (south strip, channel,
       flanks, north strip)
   * - M7
     - 0.544
     - 5.4
     - over a slice one pair sits over each M5 pin pair, 0.16 um apart. Elsewhere 0.544 um apart
   * - M8
     - 2.0
     - 6.0
     - a pair straddles the slices' supply middle, centres 1.5 um either side
   * - M9
     - 2.0
     - 6.0
     -

M8 and M9 carry no signals. The deck allows 2 um at most on them and asks 1 um of spacing for
edges of 1 um or longer, so 2 um straps at a 6 um pair pitch give each rail a third of the
layer, 1.2 ohm/sq per rail. Over each partition eight M6 straps alternate between the rails at
0.384 um around the supply middle. Each pin then has a via of its own rail 0.19 um on one side of
its middle and 0.58 um on the other, and the M7 straps over the pin pair keep the M6 run from V6
to V5 under 0.3 um. The bump row on the same line leaves M9 little current to carry along the
slice.

Vias
~~~~

Every crossing of the top's M6 straps with a partition's M5 pins carries a via, except where a
strap meets only a pin's tip.

.. list-table::
   :header-rows: 1

   * - Cut
     - Array at a crossing
     - Cut pitch (um)
     - Why
   * - V5
     - two bar cuts of 0.024 x 0.288 um
     -
     - width of the M5 pin
   * - V6
     - 3 x 7 (M6 by M7)
     - 0.08
     - the deck's 45 nm spacing between V6 cuts
   * - V7
     - 25 x 7 (M7 by M8)
     - 0.08
     - the deck's 45 nm spacing between V7 cuts
   * - V8
     - 17 x 18 (M8 by M9)
     - 0.114
     - the deck's 57 nm spacing and the GDS check

Drop by level
~~~~~~~~~~~~~

The top's drop was found by setting the levels ideal one after another, from M9 downwards, on
the placed top with the loads above (the top cells' 2.1 mW spread by cell area) and the bump
feed points. The worst slice is given.

.. list-table::
   :header-rows: 1

   * - Level
     - Drop on VDD (mV)
   * - bumps, M9, V8 and M8
     - 3.2
   * - V7, M7 and V6
     - 3.8
   * - M6 and V5
     - 3.8
   * - M5 pins
     - 0.0
   * - slice, worst (limit 14)
     - 10.8 (1.55%)
   * - control
     - 0.4
   * - top cells
     - 0.9

VSS is within 0.1 mV of VDD. With the slices' own 0.96% the worst sum is about 2.5% of the
supply, under the 3% limit.

Verification
------------

The top-level bench is written from this specification and *Nidd-VRF interface*, and is checked
against a SystemVerilog transaction model. The partitions are tested where they stand.

The sustained workload is the mix named before the collector count was chosen (run record
*Collector count and dispatch rate*). It is fixed as follows.

- The 16 waves are launched in wave order: waves 0 to 3 with 8 segments, 4 to 7 with 4, 8 and 9
  with 2, and 10 to 15 with 1, which fills 58 of the 64 segments.
- Operation i goes to wave i mod 16. Every operation uses all three sources. Sources and
  destination are drawn uniformly from the wave's registers, and lane masks are full.
- ``dsp_ready`` is high, and each write-back returns 8 to 20 cycles after its dispatch, drawn
  uniformly.
- A run is 12,000 operations. The rate is the number of dispatches from the 1,200th to the
  10,800th dispatch, divided by the ``clk`` cycles between those two dispatches.

The bench prints ``FIGURE dispatch_rate``. The target is 0.85 on every seed, and only
``COLLECTORS`` = 4, the count that is built, is rated.
