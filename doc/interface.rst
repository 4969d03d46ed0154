Nidd-VRF interface
==================

Nidd-VRF holds the vector registers of the 16 waves of one SIMD. An intake port takes operations,
launches and ends of waves. Each operation names a wave, up to three source registers and a
destination register. The block reads the sources from four banks, collects them and dispatches
the operation with its three 512-bit operands to the SIMD. The SIMD returns each result on a
masked write-back port, addressed by the physical bank and row that went out with the dispatch.
Configuration and statistics are reached through an AXI4-Lite slave.

Cycle counts are in ``clk`` cycles unless a clock is named, and an edge is a rising edge of
``clk``.

Ports
-----

All ports are scalars or packed vectors. Every port except the AXI4-Lite group and the resets is
in the ``clk`` domain.

Intake
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``in_valid``
     - in
     - 1
     - an item is offered
   * - ``in_ready``
     - out
     - 1
     - the block takes an item at an edge where ``in_valid`` and ``in_ready`` are both high
   * - ``in_kind``
     - in
     - 2
     - 0 operation, 1 launch, 2 end, 3 reserved
   * - ``in_wave``
     - in
     - 4
     - wave number, for every kind
   * - ``in_src0``, ``in_src1``, ``in_src2``
     - in
     - 6 each
     - source register numbers (operation)
   * - ``in_src_valid``
     - in
     - 3
     - bit k set when source k is used (operation)
   * - ``in_dst``
     - in
     - 6
     - destination register number (operation)
   * - ``in_lane_mask``
     - in
     - 16
     - bit t enables thread t (operation)
   * - ``in_opcode``
     - in
     - 16
     - passed to the SIMD unchanged (operation)
   * - ``in_segments``
     - in
     - 2
     - launch size, 0 to 3 for 1, 2, 4 or 8 segments (launch)

Fields that a kind does not use are ignored.

Dispatch
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``dsp_valid``
     - out
     - 1
     - an operation is offered
   * - ``dsp_ready``
     - in
     - 1
     - the SIMD takes the operation at an edge where both are high
   * - ``dsp_wave``
     - out
     - 4
     - ``in_wave`` of the operation
   * - ``dsp_opcode``
     - out
     - 16
     - ``in_opcode`` of the operation
   * - ``dsp_lane_mask``
     - out
     - 16
     - ``in_lane_mask``, or 0 for an error operation
   * - ``dsp_dst_bank``, ``dsp_dst_row``
     - out
     - 2, 7
     - physical bank and row of the destination register
   * - ``dsp_error``
     - out
     - 1
     - the operation has an error (see Errors)
   * - ``dsp_operand0`` to ``dsp_operand2``
     - out
     - 512 each
     - values of sources 0 to 2, thread t in bits 32t+31:32t

Write-back
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``wb_valid``
     - in
     - 1
     - a result is offered
   * - ``wb_ready``
     - out
     - 1
     - high except in a ``clk``-domain reset
   * - ``wb_bank``, ``wb_row``
     - in
     - 2, 7
     - physical bank and row, as dispatched in ``dsp_dst_bank`` and ``dsp_dst_row``
   * - ``wb_lane_mask``
     - in
     - 16
     - bit t writes thread t
   * - ``wb_data``
     - in
     - 512
     - result, thread t in bits 32t+31:32t

AXI4-Lite, clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - 1.0 GHz clock
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low
   * - ``rst_axi_n``
     - in
     - 1
     - reset of the AXI domain, active low
   * - ``axi_aclk``
     - out
     - 1
     - ``clk`` divided by two, the clock of the AXI master
   * - ``axi_awvalid``, ``axi_awaddr``, ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``,
       ``axi_bready``, ``axi_arvalid``, ``axi_araddr``, ``axi_rready``
     - in
     - 1, 12, 1, 32, 4, 1, 1, 12, 1
     - AXI4-Lite requests
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``, ``axi_arready``,
       ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``
     - out
     - 1, 1, 1, 2, 1, 1, 32, 2
     - AXI4-Lite responses, OKAY (0) or SLVERR (2)
   * - ``test_mode``
     - in
     - 1
     - 1 opens every clock gate and makes ``axi_aclk`` equal to ``clk``. Must be 0 in functional
       operation, because an open gate reloads the collector slots in every cycle
   * - ``scan_en``
     - in
     - 1
     - scan shift. Must be 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 63 each
     - scan chains, bits 4:0 for the top, 14:5 for control, and 26:15, 38:27, 50:39 and 62:51
       for slices 0 to 3. ``scan_out`` carries no functional information

There are no AxPROT ports, because the slave does not use them.

Handshakes
~~~~~~~~~~

Every transfer on the intake, dispatch, write-back and AXI channels completes at a rising edge of
its clock where valid and ready are both high. A source that raises a valid keeps it and the
fields stable until that edge. A reset is the only exception. The block drops ``dsp_valid`` in a
``clk``-domain reset, and a source may withdraw an offer from the assertion of the reset of its
clock domain on, even while the ready is still high in the first edges of the reset. The SIMD
must do so for its write-backs, because a ``clk``-domain reset cancels the operations they
answer. Every
ready output of the block is a register, so it changes only at
an edge of its own clock and never depends on a valid in the same cycle.

Registers and waves
-------------------

The register file holds 4 banks of 128 rows of 512 bits. A bank is cut into 16 segments of eight
rows, 64 segments in all. A wave is launched with 2^k segments (k = ``in_segments``), and so owns
8 x 2^k registers. The launch records the segments in the wave's segment map in the order in which
they are placed, as segment slots 0 to 2^k - 1.

Register r of a wave with 2^k segments is found as follows.

- It is in range if r < 8 x 2^k.
- Its segment slot is r mod 2^k and its offset is r >> k.
- Its bank is the bank of the segment in that slot, and its row is 8 x (index of the segment in
  its bank) + offset.

A launch does not clear the rows it receives. A register that has not been written since its wave
was launched holds unspecified data, and the testbench must not check an operand read from it.

Intake
------

Items take effect in intake order. A launch or an end is complete before the next item is looked
up, so every later item sees its result. ``in_ready`` is low while the two-entry intake queue is
full, for example while a launch is placed, while an end waits or while no collector is free.

Launch
~~~~~~

A launch of wave w with 2^k segments is refused if the wave is already active or if fewer than
2^k segments are free. A refused launch changes nothing but REFUSED_LAUNCHES, which counts it, and
the last refused wave in STATUS, which becomes w. A refused launch takes two intake cycles and
never waits for free segments.

Otherwise the segments are placed one per cycle and the intake is held meanwhile. Each segment goes
to a bank with a free segment, chosen by these rules in turn:

1. the fewest segments of this wave so far,
2. the lowest occupancy,
3. the lowest conflict score,
4. the lowest bank number.

The lowest free segment index in that bank is taken. The wave becomes active after its last
segment is placed. Because rule 3 reads the conflict scores, a testbench that predicts placement
exactly keeps the scores equal, for example by a STAT_CLEAR with no reads in flight.

Operation
~~~~~~~~~

An operation is held in an operand collector from its lookup until it is selected for dispatch.
Each used source in range is read from its bank and row. Two sources of one operation that name
the same register are read once. The values leave on ``dsp_operand0`` to ``dsp_operand2``. The
destination's bank and row leave on ``dsp_dst_bank`` and ``dsp_dst_row``.

End
~~~

An end of wave w waits until no collector holds an operation of wave w, then frees all segments of
the wave in one cycle and makes the wave inactive. The intake is held while the end waits.
Operations of the wave that were already selected still dispatch with the values they read. An
end of an inactive wave changes nothing but ERRORS, which counts it.

Reserved kind
~~~~~~~~~~~~~

An item with ``in_kind`` = 3 is dropped and counted in ERRORS.

Errors
~~~~~~

An operand is zero, and nothing is read for it, if its source is unused, out of range, or of an
inactive wave. An operation has an error if its wave is inactive, if a used source is out of range,
or if the destination is out of range. The table gives what is dispatched.

.. list-table::
   :header-rows: 1
   :widths: 28 18 10 14 30

   * - Case
     - Operands
     - ``dsp_error``
     - ``dsp_lane_mask``
     - ``dsp_dst_bank``, ``dsp_dst_row``
   * - source k unused, no error
     - operand k zero
     - 0
     - ``in_lane_mask``
     - destination
   * - used source out of range
     - that operand zero, the others read
     - 1
     - 0
     - destination
   * - destination out of range
     - sources read
     - 1
     - 0
     - 0, 0
   * - wave inactive
     - all zero
     - 1
     - 0
     - 0, 0

A used source in range is read normally in an error operation. Every operation with an error
counts once in ERRORS.

Dispatch
--------

``dsp_valid`` is a register that is high while the dispatch queue holds an operation. The fields
and operands show the head of the queue and are held until the handshake. Their values while
``dsp_valid`` is low are unspecified.

An operation taken at intake edge 0 that reads at least one source shows ``dsp_valid`` from
edge 6 (in cycle 7) when all of these hold:

- its used sources lie in different banks or share a row,
- no other collector has a read pending in those banks,
- no older operation of its wave is still in a collector at the edge where it could be selected
  (edge 4),
- no older operation waits for selection at the same edge,
- a collector and a dispatch queue entry are free.

We call such an operation conflict-free. Every conflict-free operation shows ``dsp_valid`` within
9 cycles of its intake handshake when no launch or end is ahead of it in the intake. Behind one,
it waits until that item is complete. A stream of conflict-free operations with ``in_valid`` and
``dsp_ready`` held high dispatches one operation per cycle. An operation with no source to read (every source unused, out
of its allocation or of an inactive wave) can show ``dsp_valid`` one edge earlier.

Operations of one wave dispatch in intake order. Across waves the order is free. An operation
that is complete may go ahead of an older one of another wave that still waits for a read.

Write-back
----------

``wb_ready`` is high unless the ``clk`` domain is in reset, so a write-back is taken in the cycle
it is offered. A write-back taken at edge W writes the row at edge W+1. Thread t is written if bit
t of ``wb_lane_mask`` is set and keeps its value otherwise. A write-back with a zero lane mask
changes nothing. The bank and row are not checked against the segment map.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Read and write of one row at the same edge
     - The read returns either the old or the new value of the whole row.
   * - Write-back taken at edge W, operation taken at intake edge I
     - If I >= W - 2 the operation reads the new value, because its earliest read is at edge
       I + 4 >= W + 2. An operation taken earlier reads either the old or the new value of the
       whole register, never a mix of the two.
   * - Two write-backs to one row
     - They are written in the order taken, so the later one wins in the threads that both
       write.
   * - Two used sources of one operation in one bank, different rows
     - The bank reads one row per cycle, so the operation waits one cycle more for each extra
       row. BANK_CONFLICTS and the conflict score of the bank count the cycles with more than
       one request.
   * - Two used sources naming the same register
     - One read serves both operands. BANK_READS counts it once.
   * - Reads of several collectors in one bank
     - The bank grants one read per cycle in round-robin order over the 3 x 4 collector slots,
       so a pending read is granted within 12 cycles.
   * - Several complete collectors
     - One operation is selected per cycle, the oldest eligible first. An operation is not
       eligible while an older one of its wave is in a collector.
   * - Dispatch queue full or ``dsp_ready`` low
     - Complete operations stay in their collectors, collectors fill and ``in_ready`` falls.
       Nothing is lost.
   * - Launch that does not fit, or of an active wave
     - Refused as described under Launch. The intake goes on.
   * - End while operations of the wave are in collectors
     - The end waits until they are selected. Later items wait behind it.
   * - End while write-backs of the wave are outstanding
     - Not allowed (see Contracts on the SIMD). If it happens, a late write-back writes a freed
       row, which may belong to another wave by then.
   * - Operation of a wave after its end
     - Wave inactive (see Errors).
   * - Counter event and AXI read of that counter
     - The read returns the value as of one edge between the read address handshake and
       ``axi_rvalid``. Every event before that edge is counted and none after it.
   * - Counter event and STAT_CLEAR
     - The clear takes effect at one edge between the write's handshakes and ``axi_bvalid``. It
       removes every event before that edge, and events after it are counted.
   * - Increment and halving of a conflict score in one cycle
     - The score is halved first, then incremented.
   * - AXI read and write in flight together
     - The register accesses are done one at a time in a free order, so a read of CONTROL
       returns the value before or after the write.
   * - AXI request and a ``clk``-domain reset
     - A request whose register access meets the reset is answered with SLVERR and zero read
       data, and a write has no effect. A write answered with OKAY before the reset is undone by
       it, because CONTROL is in the ``clk`` domain.
   * - AXI request and an AXI reset
     - The response is lost, because the reset clears ``axi_bvalid`` and ``axi_rvalid``. A write
       in flight may or may not reach CONTROL.

Registers
---------

The AXI4-Lite slave reaches the registers below. Address bits 1:0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 16 40

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0x5646_5204
     - 0x5646_5200 plus the collector count (4)
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_0400
     - bits 11:8 DECAY_SHIFT, bit 0 STAT_CLEAR
   * - 0x008
     - STATUS
     - RO
     - 0x0040_0000
     - bits 15:0 active waves, bits 22:16 free segments (0 to 64), bits 27:24 last refused wave
   * - 0x00C
     - OCCUPANCY
     - RO
     - 0
     - segments in use in bank b at bits 8b+4:8b
   * - 0x010
     - CONFLICT_SCORE
     - RO
     - 0
     - conflict score of bank b at bits 8b+7:8b
   * - 0x020 to 0x02C
     - BANK_READS0 to 3
     - RO
     - 0
     - reads granted on bank 0 to 3
   * - 0x030 to 0x03C
     - BANK_CONFLICTS0 to 3
     - RO
     - 0
     - cycles in which bank 0 to 3 had more than one pending read
   * - 0x040
     - DISPATCHES
     - RO
     - 0
     - operations selected for dispatch
   * - 0x044
     - STALL_CYCLES
     - RO
     - 0
     - cycles with ``in_valid`` high and ``in_ready`` low
   * - 0x048
     - REFUSED_LAUNCHES
     - RO
     - 0
     - launches refused
   * - 0x04C
     - ERRORS
     - RO
     - 0
     - error operations, ends of inactive waves and reserved kinds

Bits not named read 0. The counters are 32 bits wide and wrap. DISPATCHES counts an operation when
it is selected for dispatch, before it shows ``dsp_valid``, so it may include operations still in
the dispatch queue. Counters count no event before edge 6 after the release of a ``clk``-domain
reset.

Writing 1 to STAT_CLEAR sets every counter and every conflict score to zero and restarts the
halving period. STATUS and OCCUPANCY are state, not counters, and keep their values. STAT_CLEAR
reads 0. ``axi_wstrb`` bit 0 enables the write of STAT_CLEAR and bit 1 the write of DECAY_SHIFT.

The conflict score of a bank is 8 bits wide. It increases by one, saturating at 255, in each cycle
in which the bank had more than one pending read. A new DECAY_SHIFT takes effect at once, and the
halvings fall every 2^(DECAY_SHIFT + 4) cycles counted from the reset or the last STAT_CLEAR.

AXI4-Lite
~~~~~~~~~

- The slave takes one transaction at a time on each channel. The write address and write data may
  come in either order, and the write is done when both have arrived.
- A read or write of an address not in the table answers SLVERR, with read data 0.
- A write to a read-only register answers SLVERR and changes nothing.
- A raised ``axi_bvalid`` or ``axi_rvalid`` stays high until its handshake, and only an AXI reset
  drops it.
- The register values are in the ``clk`` domain, so an AXI reset alone leaves them as they are.

Clocks and port timing
----------------------

``axi_aclk`` rises at every second rising edge of ``clk``. It keeps running through a reset of
either domain alone. The AXI master runs on ``axi_aclk``.

The port delays below count from the mean arrival of ``clk`` at the block's port registers, not
from the ``clk`` pin. That arrival is given for each corner in *Nidd-VRF integration notes*, Clock
arrival at the port registers. Chip integration must clock the intake's source and the SIMD at
that arrival, within 25 ps at SS, 20 ps at TT and 15 ps at FF. The block's constraints carry this
tolerance, so every maximum delay below is met with the tolerance added and every minimum delay
with the tolerance below zero. The AXI port delays count from ``axi_aclk`` at its pin. An input delay is the time after the reference edge at which the outside logic drives
the input. An output delay is the time before the next reference edge that the outside logic
needs.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Ports
     - Clock reference
     - Delay outside the block
   * - ``in_*``
     - ``clk`` at the port registers
     - 400 ps, inputs and ``in_ready``
   * - ``dsp_*``
     - ``clk`` at the port registers
     - 450 ps, outputs and ``dsp_ready``
   * - ``wb_*``
     - ``clk`` at the port registers
     - 500 ps, inputs and ``wb_ready``
   * - ``axi_*``
     - ``axi_aclk`` at its pin
     - 1.1 ns
   * - every port in scan shift
     - shift clock, 100 MHz
     - 40% of the shift period

Resets
------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and ``rst_axi_n`` for the AXI
domain. Either may be asserted at any time, even while the clocks are stopped, and released at
any time. A reset must last at least 16 ``clk`` cycles (8 ``axi_aclk`` cycles) with ``clk``
running, alone or together with the other.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears every ``clk``-domain register: all waves inactive, all segments free, collectors,
       queues and counters empty, conflict scores zero, CONTROL at its reset value. The register
       file contents are kept but belong to no wave. The AXI ready outputs are low while it lasts,
       and ``axi_aclk`` runs on.
   * - ``rst_axi_n`` alone
     - Clears the AXI slave. ``axi_bvalid`` and ``axi_rvalid`` fall at the assertion and stay low
       until the release, and their responses are lost.
       Every AXI ready output is low while it lasts. The ``clk`` domain, the registers and
       ``axi_aclk`` run on.
   * - both
     - Both of the above. ``axi_aclk`` stops low within 12 ``clk`` cycles after the later of the
       two assertions and starts again within 8 ``clk`` cycles after the earlier release. It
       stops only once every stage of the AXI reset chain is set and the AXI slave is seen with
       every valid and ready low, so a power-on reset of both clears the slave from any initial
       state.

Edges of a ``clk``-domain reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edge 1 after assertion is the first edge after ``rst_n`` falls. Edge 1 after release is the first
edge that samples ``rst_n`` high.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - What is seen
   * - 1 to 3 after assertion
     - The ports run on. Intake items taken at these edges are discarded. Write-backs taken at
       these edges may or may not be written.
   * - 3 after assertion
     - ``in_ready`` and ``wb_ready`` fall. No intake or write-back handshake completes after it.
   * - 4 after assertion
     - Every ``clk``-domain register is cleared and ``dsp_valid`` falls.
   * - 2 after assertion, counted in ``axi_aclk`` edges
     - The AXI ready outputs fall, if they have not already. Until then a ready may still rise at
       the edge that an earlier release gives it.
   * - 5 after release
     - ``in_ready`` and ``wb_ready`` rise. The first handshake can complete at edge 6.
   * - first ``axi_aclk`` edge at or after edge 5 after release
     - Each AXI ready output rises unless the AXI domain is in reset or its own channel holds an
       accepted address, accepted data or a response waiting for its handshake.

An AXI reset follows the same count in ``axi_aclk`` edges: the AXI ready outputs fall at the third
``axi_aclk`` edge after ``rst_axi_n`` falls and rise at the fifth after it is sampled high, if the
``clk`` domain is out of reset. An offer made while a ready is low waits and is taken when the
ready rises.

Contracts on the SIMD
---------------------

The testbench asserts these rules on the side that drives the block.

- ``wb_lane_mask`` is within the ``dsp_lane_mask`` of the operation that the write-back answers.
  An error operation dispatches a zero lane mask, so its write-back changes nothing.
- An end of a wave is sent only after every write-back of that wave has been taken.
- A ``clk``-domain reset cancels every operation dispatched before it, and no write-back of such
  an operation follows the reset. Operations taken by the SIMD up to edge 4 after the assertion
  are among them.
- ``test_mode`` and ``scan_en`` are 0 in functional operation.
