Timing budgets
==============

Nidd-VRF runs at 1.0 GHz, and its two partitions are hardened on their own. A path
from one partition to another therefore crosses three separately closed pieces: the
launching partition, the top's wires and buffers, and the receiving partition. We share
each such cycle in picoseconds after the clock terms, so that every level can close its
share and the flat design still meets the period. The figures hold at SS, 0.63 V and
100 C, with 5% on-chip variation on cells and nets.

Cross-boundary cycle
--------------------

A path between partitions starts at a register. From the period we take the clock
uncertainty, the clock variation on the branches that the two ends do not share, the
difference between the partitions' clock arrivals, and the setup of the endpoint. The
rest, less 5% data variation, is shared out.

.. list-table::
   :header-rows: 1

   * - term (ps)
     - register endpoint
     - macro pin endpoint
   * - clock period
     - 1000
     - 1000
   * - uncertainty
     - 30
     - 30
   * - clock variation on unshared branches
     - 45
     - 45
   * - arrival difference between partitions
     - 40
     - 40
   * - endpoint setup
     - 30
     - 55
   * - left for data
     - 855
     - 830
   * - left for data, less 5%
     - 814
     - 790
   * - launching partition, register to pin
     - 230 (285 from control's ``read_*``)
     - 285
   * - top wires and buffers
     - 300 (230 from control's ``read_*``)
     - 230
   * - receiving partition, pin to endpoint
     - 250
     - 250
   * - spare
     - 34 (49 from control's ``read_*``)
     - 25

The macro's setup of 55 ps is its Liberty value of 50 ps with the 10% derate of a
typical-only view, so that column is an estimate.

The grant paths from control's arbiter to the slices' macros set the split of that column.
The first layout missed by 45 ps in control (the arbiter registers and their output buffers)
and by 38 ps in the slice (the read address to the macro pins), while flat timing passed the
same paths by 82.9 ps or more, because the top's wires and buffers took about 200 ps of their
300. We therefore moved 55 ps of the top's share to control and 50 ps to the slice, which leaves
the top 230 ps for about 250 um of repeated wire and a spare of 25 ps.

Partition port delays
---------------------

A partition's own run applies the uncertainty, the real setup and the 5% derate, so
its port delay is what the period leaves once these and its own share, derated, are
taken off:

- output delay = 1000 - 30 - 1.05 x 230 = 728.5 ps, set to 730 ps
- output delay of control's ``read_*`` = 1000 - 30 - 1.05 x 285 = 670.8 ps, set to 675 ps
- input delay to a register = 1000 - 30 - 30 - 1.05 x 250 = 677.5 ps, set to 680 ps
- input delay to a macro pin = 1000 - 30 - 55 - 1.05 x 250 = 652.5 ps, set to 655 ps

We round up to 5 ps, which takes time from the partition and never gives it. Minimum
delays are 0 ps on every port but one pair. The macros' read address and enable need
about 50 ps of hold at the fast corner, which the slice cannot add in front of the
macro pin within its 200 ps share. Control therefore holds ``read_enable`` and
``read_row`` for at least 40 ps after its clock in both modes (an output minimum of -40 ps), and the
slice counts on that as a minimum input delay of 40 ps. Hold across a boundary also
depends on the arrival difference between the levels, so it is judged in flat timing.

.. list-table::
   :header-rows: 1

   * - partition
     - ports
     - delay (ps)
     - inside the partition
   * - vrf_slice
     - ``read_enable``, ``read_row``
     - input 655
     - macro ``ren_in`` and ``raddr_in``
   * - vrf_slice
     - ``read_collector``, ``read_slots``, ``select_*``, ``dispatch_take``, ``write_*``, ``reset``
     - input 680
     - registers and clock-gate enables
   * - vrf_slice
     - ``operand0`` to ``operand2``
     - output 615
     - dispatch queue
   * - vrf_ctrl
     - intake head (``intake_valid`` to ``intake_segments``)
     - input 150
     - decode
   * - vrf_ctrl
     - ``intake_stall``, ``stat_clear``, ``decay_shift``, ``stat_index``
     - input 680
     - registers
   * - vrf_ctrl
     - ``dispatch_pop``
     - input 600
     - dispatch credits
   * - vrf_ctrl
     - ``reset``
     - input 450
     - about 2,100 registers
   * - vrf_ctrl
     - ``read_*``
     - output 675
     - arbiter and tag registers
   * - vrf_ctrl
     - ``intake_pop``
     - output 700
     - the pop
   * - vrf_ctrl
     - ``select_*``, ``stat_data``
     - output 730
     - registers
   * - both
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 400
     - scan flops

The intake head is the one exception to the table. The top's intake queue registers sit
against control's north edge, so we give the top 60 ps of clock-to-output and wire
(63 ps derated) and add the 85 ps of clock terms, which makes 148 ps, set to 150 ps.
Control returns ``intake_pop`` to the queue in the same cycle, as the AND of
``intake_valid`` and its own decode-ready state. That path had 1000 - 30 - 150 - 730 =
90 ps from pin to pin inside control and missed by 6.7 ps there, while the top's queue
passed by 88.8 ps on the routed trial (Closure record, Top trial). Its output delay is
therefore 700 ps, which gives control 120 ps and takes 30 ps from the top's queue.

``dispatch_pop`` also comes from a top register, the dispatch station's, which sits beside
control's south edge. On the routed trial it reached control's pin 229.5 ps after that
register's clock at SS (clock-to-output and one inverter), against the 556.5 ps that the
register budget gives the launching level and the top's wires. Control's dispatch credits,
on an early branch of its tree, missed by 23.7 ps at 680 ps, so the input delay is 600 ps,
which gives control 80 ps more and leaves the launch and the top 476.5 ps.

Paths through top ports
-----------------------

Some partition pins face a top port rather than another partition. The partition keeps
its share from the table, and the top's segment is what the port budget leaves after
the clock terms (85 ps). The figures below are derated.

.. list-table::
   :header-rows: 1

   * - path
     - top port budget (ps)
     - partition share (ps)
     - top segment (ps)
   * - slice ``operand*`` to ``dsp_operand*``
     - 450 out
     - 355
     - 80
   * - ``dsp_ready`` to ``dispatch_take`` to the slice queues
     - 450 in
     - 262.5 + 30
     - 142.5
   * - ``wb_*`` to the slice write register
     - 500 in
     - 262.5 + 30
     - 92.5
   * - ``wb_valid`` to ``write_accept`` to the slices' store clock gates
     - 500 in
     - 262.5 + 30
     - 92.5
   * - ``in_valid`` to ``intake_stall`` to the statistics
     - 400 in
     - 262.5 + 30
     - 192.5

``write_accept`` is the tightest top segment: an AND gate and a buffer tree to four
slices in 92 ps. It needs ``wb_valid`` and the gate near the middle of the south edge.

The operand outputs took 241.5 ps at first and missed by 62.8 ps in the slice (the read
pointer's fanout to the queue-head mux), while the top's segment is a port buffer in the row
along the south edge and a few um of wire. The slice's share went to 310 ps before the
derate (output delay 645 ps), and the slice still missed by 28.5 ps after its ECO. On the
routed trial top (Closure record, Top trial) the top's segment measured 46.0 ps at SS, derated: a
BUFx2 port buffer of 45.1 ps and 0.8 ps of wire. The slice's share is therefore 338 ps
before the derate (output delay 615 ps, 355 ps derated), and the top keeps 80 ps, 34 ps over
what it took.

Control's ``reset`` comes from the top's reset register and spreads over about 2,100
registers inside control. At the register budget control had 248 ps for that and missed by
70.4 ps. The input delay is 450 ps, which gives control 467 ps and the top (450 - 85) / 1.05 =
348 ps from its reset register to control's pin.

Top port budgets
----------------

The top's port delays are the specification's.

.. list-table::
   :header-rows: 1

   * - ports
     - delay in and out (ps)
     - counted from
   * - ``in_*``
     - 400
     - mean clk arrival at the port registers
   * - ``dsp_*``
     - 450
     - mean clk arrival at the port registers
   * - ``wb_*``
     - 500
     - mean clk arrival at the port registers
   * - ``axi_*``
     - 1100
     - ``axi_aclk`` at its pin
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 400
     - mean clk arrival at the port registers

Every input is driven by a BUFx2_ASAP7_75t_R and every output carries 10 fF. The resets
``rst_n`` and ``rst_axi_n`` are asynchronous. Each reaches the presets of its
synchronizers, and that path is bounded to 1000 ps from the pin with no hold check. The
assertion of ``rst_axi_n`` also holds ``axi_bvalid`` and ``axi_rvalid`` low through the AXI
synchronizer's asserting stage, through one flip-flop's preset and one gate. The timer does not
propagate through a preset, so that path is not timed.

The AXI master runs on the forwarded clock ``axi_aclk``, a generated clock on its
output port, so the AXI delays count from that pin and need no arrival figure.

Clock arrival at the port registers
-----------------------------------

The clk port delays count from the mean clk arrival at the registers on port paths,
not from the clk pin. Before the clock tree is built this is the ideal clock. Once it is
built, the SDC takes the register nearest the mean at each corner as the reference
pin. The arrival at each corner is given in *Nidd-VRF integration notes*, Clock arrival at
the port registers. Chip integration must clock the intake source and the SIMD at that
arrival within 25 ps at SS, 20 ps at TT and 15 ps at FF. The top's SDC adds that tolerance to
every maximum delay of a clk port and sets every minimum delay to the tolerance below zero,
so the budgets above hold anywhere within it. A flow session that loads both corners takes
25 ps for its maximum delays and 15 ps for its minimum delays.

Shift mode
----------

Scan shift runs at 100 MHz. Every port at every level then has 40% of the 10 ns period,
4000 ps, and ``axi_clk`` equals clk because the test enable holds the divider's gate
open.
