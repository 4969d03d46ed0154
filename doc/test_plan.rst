Nidd-VRF test plan
==================

Nidd-VRF is tested at the top level by one self-checking testbench (``nidd_vrf_tb``), written
from *Nidd-VRF specification* and *Nidd-VRF interface*. The bench drives the intake, plays the
SIMD on the dispatch and write-back ports and the AXI master on ``axi_aclk``, and checks every
dispatch against the transaction model, the registers against the model's counts, and the AXI
channels with a protocol checker. The partitions are tested where they stand in the top.

A bench run is chosen by plusargs, ``+test=NAME`` and ``+seed=N`` (1 when left out). A run passes
when it ends with BENCH PASS. The sign-off command builds the bench once and runs it for each
entry of the bench's plusargs in ``design.json``, on the RTL and again on the synthesized and
final netlists from three random power-on states and from all ones. The same runs judge the
mutants and give the coverage. The command allows twelve runs, and the bench has twelve.

Bench runs
----------

Every run starts with a power-on reset of both domains at the minimum length, 20 cycles in the
``axi`` run, and arms its checks at the fourth edge of that reset. A watchdog ends a run after 50,000 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
     - What it checks besides every dispatch
   * - ``+test=workload +seed=1``
     - the sustained workload of *Nidd-VRF specification*, Verification: 12,000 operations over
       16 waves of fixed sizes, ``dsp_ready`` high, write-backs 8 to 20 cycles after dispatch
     - the dispatch rate from the 1,200th to the 10,800th dispatch, printed as
       ``FIGURE dispatch_rate``, and every register at the end. The bench prints the rate and
       does not judge it
   * - ``+test=stream``
     - conflict-free operations of five waves with ``in_valid`` and ``dsp_ready`` held high
     - one intake and one dispatch in every cycle, each operation within 9 cycles, and no bank
       conflict counted
   * - ``+test=backpressure``
     - ``dsp_ready`` high 15 to 95% of the cycles, alternating, and held low for 150 cycles
     - offers held until taken, nothing lost, then a conflict-free stream at full rate
   * - ``+test=unbalanced``
     - launches against uneven occupancy, tied conflict scores and a full bank
     - the bank and index that each placement rule gives, and OCCUPANCY
   * - ``+test=relaunch``
     - a late write-back, the end of its wave and a relaunch on the freed rows, ten times,
       with STAT_CLEAR while write-backs are outstanding
     - the end waits for its write-back, and the new wave reads its own data
   * - ``+test=errors``
     - inactive waves, sources and destinations out of range, unused sources, reserved kinds,
       ends of inactive waves and a launch that does not fit
     - zero operands, ``dsp_error``, zero lane masks, ERRORS, REFUSED_LAUNCHES and STATUS
   * - ``+test=axi +power_on_read``
     - a read of ID offered from the first ``axi_aclk`` edge after a 20-cycle power-on reset,
       then every register, unmapped and read-only addresses, byte strobes, STAT_CLEAR,
       DECAY_SHIFT and the write address and data in every order
     - reset values, SLVERR, the halving of the conflict scores, and the counters in traffic
   * - ``+test=hazards``
     - a read taken from 7 cycles before to 2 cycles after a write-back of its register,
       sources in one bank, repeated sources, reads after partial write-backs
     - old or new value by the table of *Nidd-VRF interface*, Where requests meet, and merged
       reads counted once
   * - ``+test=reset_clk``
     - resets of the ``clk`` domain alone (see Reset tests)
     - ready outputs, cleared state, SLVERR on AXI requests that meet the reset, and traffic
       after it
   * - ``+test=reset_axi``
     - resets of the AXI domain alone (see Reset tests), first 24 against a pending response:
       a read of DISPATCHES or a write of CONTROL reset 4 to 11 cycles after its offer, and a
       raised response held by the master
     - ``axi_bvalid`` and ``axi_rvalid`` low through every reset, lost responses, CONTROL kept,
       the ``clk`` domain running on
   * - ``+test=reset_both``
     - resets of both domains, together and overlapping (see Reset tests)
     - as both runs above, and ``axi_aclk`` stopping low and starting again
   * - ``+test=random +seed=7``
     - ten rounds of random waves, ready rates, lane masks and traffic, with stray reserved
       kinds, operations out of range, refused launches and ends
     - every register after each round

Four runs of the project's own stand beside the bench.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``scripts/scan_shift.sh LEVEL``
     - shifts a pattern through every scan chain of a level's placed or final netlist in shift
       mode and compares what comes out
   * - ``scripts/xcheck.sh``
     - a four-state simulation of the RTL that starts with every register unknown, holds both
       resets for the minimum length, then runs traffic and reports any unknown control output
   * - ``make test-axi-power-on``
     - the bench under a top that sets a power-up state of the reset synchronizers (the AXI
       chain's plain stages split, its core reset set, the divider's quiet flag set), then a
       power-on reset of 20 cycles and a read of ID from the first ``axi_aclk`` edge after it,
       which must be taken at the fifth edge and answered OKAY
   * - ``make workload-rate``
     - the workload run on seeds 1 to 16, each judged against 0.85 on its dispatch and cycle
       counts

Reset tests
-----------

A reset starts and ends at a random phase between ``clk`` edges. When the ``clk`` domain is
reset, the SIMD in the bench drops its write-backs at once, and when the AXI domain is reset,
the master drops its requests, as *Nidd-VRF interface* allows. The minimum length is 16 ``clk``
cycles (8 ``axi_clk`` cycles) for each reset, alone or together.

.. list-table::
   :header-rows: 1

   * - Case
     - Where
     - How
   * - each reset alone
     - ``reset_clk``, ``reset_axi``
     - every reset of these runs is of one domain
   * - in mid-traffic
     - every reset run, twice or more
     - waves of random sizes are launched and random traffic runs with ``in_valid`` high,
       ``dsp_ready`` at 70% and partial write-backs, while the AXI master reads CONTROL
       back to back. The first reset lasts the minimum length and the second 17 to 28 cycles
   * - an access in the first cycle after a reset
     - every reset run
     - a launch is offered at the intake in the first cycle after ``rst_n`` ends, and must be
       taken when ``in_ready`` rises and then placed. A CONTROL read is offered in the first
       ``axi_aclk`` cycle after every reset in traffic and in the transfer sweep, and must
       answer OKAY with the expected value
   * - at the minimum length
     - every run, every reset run
     - the power-on reset of every run, the first reset in traffic, every reset of the transfer
       sweep, the reset before the intake offer and each overlapping reset
   * - both resets together
     - ``reset_both``
     - asserted and released in one step, in traffic, in the transfer sweep and before the
       intake offer
   * - both resets overlapping
     - ``reset_both``
     - the second reset follows the first by 1 to 8 cycles, in four orders: ``rst_n`` first and
       released first, ``rst_n`` first and held until after ``rst_axi_n`` ends, and the same two
       with ``rst_axi_n`` first
   * - from a random start state
     - every reset run, gate-level runs, ``xcheck.sh``
     - the resets in traffic start from random waves, collectors, queues and counters. The
       sign-off command runs every bench run on the netlists from three random power-on states
       and from all ones, and the four-state run starts from unknowns
   * - in each cycle of a transfer between clocks
     - every reset run
     - the reset starts in each ``clk`` cycle, both halves of every ``axi_clk`` cycle, from the
       first cycle of a CONTROL read or write to the cycle after its response. The write is
       sent with address and data together, address first and data first

A write-back in the first cycle after ``rst_n`` is not tested, because every operation
dispatched before the reset is cancelled, so the SIMD has nothing to write back. The bench
fails a write-back that answers an operation from before a reset. The ``random`` run applies no
reset after power-on.

Each reset run checks these at every reset:

- ``in_ready`` and ``wb_ready`` are low from the fourth edge of a ``clk``-domain reset and up
  to the fifth edge after its release, and ``dsp_valid`` is low from the fifth edge.
- Once the reset has acted, the registers match a model that was cleared at the fourth edge.
  CONTROL reads its reset value after a ``clk``-domain reset and keeps its value after an AXI
  reset.
- An AXI read around a ``clk``-domain reset answers OKAY with the old or the reset value, or
  SLVERR with zero data if it met the reset. A write answered SLVERR met a reset.
- ``axi_aclk`` rises every second ``clk`` edge except while both domains are in reset. It must be
  low from the thirteenth edge with both resets asserted, and running again ten edges after the
  earlier release. The bench allows one or two edges more than *Nidd-VRF interface*, because
  ``axi_aclk`` and ``clk`` rise in the same time step.
- The AXI protocol checker judges the release rules from the first ``axi_aclk`` edge after a
  release. A ready high or a request taken before the fifth edge fails, and a request taken
  must be answered. ``axi_bvalid`` and ``axi_rvalid`` must be low at every ``axi_aclk`` edge of an
  AXI reset and 10 ps after ``rst_axi_n`` falls.
