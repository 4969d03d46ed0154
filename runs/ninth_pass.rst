Ninth closure pass
==================

This record follows *Eighth closure pass*, whose slice missed setup by 5.8 ps at SS on its
operand outputs and hold by 3.6 ps at FF after its ECO stage. It covers two changes to the
partitions' ECO stage, each tried on the eighth pass's routed slice, and a new ``make signoff``
from a clean checkout of commit 2c2ab05 (clone with an empty ``build/``, started at 17:48 on
2026-12-27). Thread counts as before: 8 for the slice's tree, routing and ECO, 4 for control's.

Causes
------

Setup. The eighth pass's worst setup paths, to the operand outputs (``read_pointer[1]`` to
``operand1[3]``, 716 ps output budget), start at the read pointer's four scan registers,
regular-threshold SDFHx1, 103 ps from clock to output at SS. Scan registers are dont-use
(``SDF*``) so that only scan insertion places them, and so the ECO's repairs could not swap
their threshold either. The threshold swap after the route (``flow/common/vt_swap.tcl``) may,
but it refused them: on the eighth pass's ECO database the four registers swapped to SLVT by
hand (one session with both corners loaded, outside ``make``) read setup +16.6 ps against
-6.5 ps, and hold -6.5 ps against -3.5 ps on ``store_data[67]/SI``, a scan input that one of
them drives, and that step keeps hold, since no hold repair follows it (design review L49).

Clock wires. The slice's ECO routes clock nets again in two ways: its neighbour rule (the nets
of every cell within two sites of a changed cell) took 33 clock nets in this pass's repair, each
reaching every register on it, and in the eighth pass its whole-block reroute, after three
DRT-1231 stops, destroyed every clock net without the tree's non-default rule (all but 51),
the port buffer's and the delay pads' nets among them. On the ECO's database against the
routed one, the tree's upper nets came out 10 to 30% heavier (the port buffer's net 22.2
against 17.0 fF, ``clkbuf_regs_0_clk`` 34.3 against 27.2 fF) and the registers on the worst
path 15 to 19 ps later at SS. Hold, repaired to +5.0 ps on estimates, read -3.5 ps at FF
(design review L50).

DRT-1231. The first route of the slice's ECO stops three times on DRT-1231 (a pin without an
access point), on the same three pins in every trial of this pass and in the eighth pass:
``g_collector[0].g_slot[2].slot[18]/D`` at the start of the second optimisation iteration,
then ``g_collector[0].g_slot[1].slot[73]/SE`` and ``g_entry[0].entry[29]/D``. The first
register is not changed by the ECO, its nets are not touched, and no changed cell stands within
3 um of it; ``pin_access`` on the legalized ECO database finds a preferred access point on each
of its pins, as on the routed database (trial session outside ``make``). The stop comes from
inside the router's iterations and is not cured here; the stage falls back to its whole-block
reroute as written.

Changes
-------

- Commit 2c2ab05: the slice's ECO repairs may swap scan registers to their low and super-low
  threshold flavours, which share the register's layout (``ECO_REGISTER_FLAVOURS``, the slice's
  ECO setting in ``flow/common/eco.mk``, read by ``flow/common/eco.tcl``); the hold repair
  follows the setup repair. Control's settings are unchanged.

A second change was tried and is not committed: clock nets keep their wires in the ECO's
neighbour rule, in its DRT-1231 retries (unless the named pin is on the clock net) and in its
whole-block reroute (``flow/common/eco_procs.tcl``, every level's ECO stage). It is trial B
below.

Trials on the eighth pass's routed databases
--------------------------------------------

Each trial ran the ECO stage through ``make eco-LEVEL`` in a checkout of its files, with
``ECO_SOURCE`` at the eighth pass's build (whose routed slice and control equal this pass's
byte for byte, parasitics apart from their date line) and ``ECO_BUILD`` in a folder of its own.

- Trial A, commit 2c2ab05 on the slice (started 18:23): its repair made 11 threshold swaps
  against 7 in the eighth pass, among them two of the read pointer's registers
  (``read_pointer[0]`` and ``[1]``, to SLVT, as the clean run's database shows), 4 upsizes as
  before and 160 hold buffers, and reached +10.6 / +5.0 ps on estimates, as before. Its first route stopped on
  the same DRT-1231 pin as the eighth pass's. It was stopped then, since the clean run below
  repeats it on the same input.
- Trial B, commit 2c2ab05 with clock wires kept (uncommitted files), started 19:05:

  - Control: first route clean; setup +4.2 ps at SS and hold +4.6 ps at FF in its four
    one-corner sessions, against +0.4 and +3.6 ps with the committed stage.
  - Slice: the neighbour rule routed 574 signal nets again (607 nets with the clock nets); the
    first route stopped on the same three DRT-1231 pins, and the whole-block reroute destroyed
    22,698 signal wires while 434 clock nets kept theirs. That route ended with 753
    violations; its first route session left 177, and its second stopped on DRT-1231 again
    (``g_entry[0].entry[29]/D``). The trial was stopped at 23:01, unfinished, so the change
    has no figure on the slice and is not committed.


The clean run
-------------

``make signoff`` on a clean clone of commit 2c2ab05, empty ``build/``, started at 17:47. Thread
counts fixed as above; a second run on the same commit ran beside it for its first 40 minutes
and was stopped, and the trials ran beside it, so that up to about 20 threads shared the 15
cores for most of the run.

- Both partitions' tree databases and their routed and filled databases equal the eighth
  pass's byte for byte (the slice's parasitics apart from their date line): the slice was
  routed at 19:11, control at 19:13.
- Control's ECO repeated the eighth pass's database byte for byte: setup +0.4 ps at SS, hold
  +3.6 ps at FF.
- Slice's ECO, first pass (19:13 to 22:31): the repair as in trial A; the first route stopped
  three times on DRT-1231 and fell back to the whole-block reroute, as in the eighth pass;
  the route session after it ended clean. Before the threshold swaps: setup -18.0 ps
  (22 endpoints), hold -6.8 ps; the swaps (5) took setup to +12.9 ps. In its four one-corner
  sessions: setup **+13.9 ps** at SS (the operand outputs now pass), hold **-6.8 ps** at FF on
  scan inputs: ``store_data[67]/SI`` from ``read_pointer[0]`` (SLVT, clocked early on purpose,
  35 ps before the scan register at FF, through one hold buffer) and the slots' scan inputs
  (12 endpoints from -6.8 to -1.4 ps). The stage started its second pass at 22:31.
- Slice's ECO, second pass (from 22:31, on the first pass's extraction): repaired to +12.9 ps
  setup and +5.0 ps hold on estimates (137 cells changed); its first route stopped on
  DRT-1231 at ``g_collector[1].g_slot[2].slot[90]/SI``. The run was stopped at 23:01, with the
  second pass in its route retries: the slice's ECO stage has no result, and the slice's
  sign-off, the top, flat timing and the reports of this pass have not run.

Open after this pass
--------------------

- The slice's setup at SS passes after the ECO's first pass (+13.9 ps); its hold at FF
  (-6.8 ps on scan inputs) is left to the second pass, which did not finish.
- The ECO stage stamps only its end result: a run stopped inside it repeats both passes. The
  slice's first pass took 3 hours 18 minutes here, on shared cores, 2 hours of it in three
  DRT-1231 stops and the whole-block reroute they lead to. Keeping each pass's result with
  the hash of its inputs would let a stopped run go on from its last pass.
- DRT-1231 stops the slice's ECO routes on pins of cells that the ECO did not change; the cause
  inside the router is not known.
- Keeping clock wires in the ECO's reroutes (trial B) helped control and is unproven on the
  slice.
- A clean ``make signoff`` does not fit in one session. The release run has to resume from
  stamped stages in a later session, and the record of that run will say so.
