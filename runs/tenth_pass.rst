Tenth closure pass
==================

This record follows *Ninth closure pass*, in which the slice's ECO passed setup after its first
pass (+13.9 ps at SS), missed hold by 6.8 ps at FF on scan inputs, and could not finish its
second pass. It covers one change to the ECO stage and the run that took it: the ninth pass's
``make signoff`` checkout (a clone of commit 2c2ab05 whose ``build/`` started empty), pulled to
commit 02c03d9 and started again with ``make signoff`` at 23:39 on 2026-12-27. The stages up to
the partitions' filled databases kept their results, since their input hashes are unchanged;
both partitions' ECO stages ran again, since their scripts changed, and every later stage
followed. Thread counts as before: 8 for the slice's and the top's tree, routing and ECO, 4 for
control's.

Causes
------

Hold after the ECO. The ECO's repairs work on estimates and meet hold there with 5 ps of
margin; the slice's routed results then read -3.6 ps (eighth pass) and -6.8 ps (ninth pass) at
FF. Both ECO routes had rerouted clock nets: the neighbour rule's 33, and every clock net
without the tree's non-default rule in the whole-block reroute, which each of the slice's ECO
routes reached after three DRT-1231 stops. A rerouted leaf net moves the arrival of every
register on it (design review L50). A larger hold margin cannot make up for that: at FF the
ninth pass's routed slice has 1,333 endpoints within 10 ps of hold and 2,544 within 15 ps, and
after its ECO's first pass 1,296 and 2,353 (one-corner sessions outside ``make``, both modes
alike), so a margin of 15 ps would ask for some two thousand more hold buffers.

Time. In the ninth pass the slice's first ECO pass took 3 hours 18 minutes: the three DRT-1231
stops took 1 hour 45 minutes, each after two optimisation iterations of about 15 minutes over
the whole block, as long as those of the whole-block reroute that followed them (58 minutes).
The stage kept only its end result, so a run stopped in the second pass had to repeat the
first.

Changes
-------

Commit 02c03d9 (``flow/common/eco.mk``, ``eco.tcl``, ``eco_procs.tcl``, ``eco_route.tcl``):

- Clock nets keep their wires in the neighbour rule, in the DRT-1231 retries (unless the named
  pin is on the clock net) and in the whole-block reroute, at every level: trial B of the
  ninth pass. Clock nets whose pins the ECO changes, and those at left violations, are still
  routed again.
- The slice's ECO route starts with the whole-block reroute (``ECO_ROUTE_WHOLE``, the slice's
  ECO setting); the other levels keep their order of retries.
- Each ECO pass keeps its result with the stage's input hash (``pass.hash`` in its folder), so
  that a stopped stage repeats no finished pass.

Commit 8d92488 removed the ``signoff/pending`` row for the slice's slack once the slice's ECO
had read its figures below, ahead of the slice's sign-off in this run.

The run
-------

- Partitions: synthesis, floorplan, placement, tree, route and fill kept their ninth-pass
  results (the hashes of their inputs unchanged), as the run's log reports stage by stage.
- Control's ECO (23:39 to 00:14): first route clean; setup **+4.2 ps** at SS and hold
  **+4.6 ps** at FF in its four one-corner sessions, equal to trial B of the ninth pass, so no
  second pass. Its sign-off on that database (``signoff run signoff/vrf_ctrl.toml`` with an
  output folder of its own, outside ``make``, started at 00:32): **SIGNOFF PASS**, 26 checks
  passed.
- Slice's ECO, first pass (23:39 to 01:04): the repair changed 166 cells and 330 nets, among
  them ``read_pointer[1]`` swapped to SLVT (the only scan register in the result that is not
  regular-threshold), and reached +10.6 ps setup and +5.0 ps hold on estimates. The whole-block
  reroute destroyed 22,952 signal wires while 434 clock nets kept theirs, and routed clean in
  70 minutes (5,329 violations after the first iteration, 0 after the sixth), with no
  DRT-1231 stop. Extracted, with both corners loaded: setup -12.7 ps, hold +3.2 ps; the
  threshold swap after the route made 6 swaps. In its four one-corner sessions: setup
  **+1.4 ps** at SS and hold **+3.2 ps** at FF, no slew violation, so no second pass.
  The stage took 85 minutes, against 3 hours 18 minutes for the ninth pass's first pass.

Partitions' sign-off
--------------------

- Control: the sign-off run inside ``make signoff`` started once the slice's ECO had ended, and
  the run outside ``make`` above gave SIGNOFF PASS on the same database; ``signoff run
  signoff/vrf_ctrl.toml --release`` (output folder of its own, from 02:03) gave **SIGNOFF PASS**,
  26 checks passed, setup +4.2 ps, hold +4.6 ps, 1,885.1 um2 of cells, 5.92 mW.
- Slice: the sign-off run inside ``make signoff`` gave SIGNOFF FAIL on ``slack`` alone, because
  of the pending row for its slack ("nothing fails under the pending row vrf_slice:slack"),
  which that checkout still held: setup +1.4 ps and hold +3.2 ps passed, and 25 other checks
  passed. With the row removed (commit 8d92488, pulled into the checkout at 01:16), the
  same command with ``--record`` gave **SIGNOFF PASS**, 26 checks passed, and with
  ``--release`` (output folder of its own, from 02:03) **SIGNOFF PASS**, 27 checks passed:
  setup +1.4 ps at SS, hold +3.2 ps at FF, 3,234.1 um2 of cells, 69.8 mW, 185,830 um of wire.
- Routed pictures of both partitions: ``runs/pictures/vrf_slice_tenth_routed.png`` and
  ``runs/pictures/vrf_ctrl_tenth_routed.png`` (``make routed-pictures-LEVEL``, scaled).

The top
-------

The top's stages followed the partitions' ECO stages, as in every ``make signoff``: synthesis
ended at 01:06, the floorplan at 01:13, placement at 01:17, the tree at 01:19, routing at 02:33
and fill and GDS at 02:37 (8 threads, beside the partitions' sign-off runs).

- As routed, with both corners loaded in the ECO's first session: setup -100.5 ps, hold
  -33.4 ps, 116 slew violations.
- The ECO's first pass moved 11 late registers onto nearer leaves of the tree (two had no leaf
  near them), and its repair changed 165 cells and 333 nets, reaching setup +11.3 ps and hold
  +5.4 ps on estimates with 4 slew violations left. The neighbour rule added 495 signal nets.
  Its first detailed route went from 4,141 violations after its first iteration to 289 after
  its second, at 03:19.

End of the run
--------------

The run ended at about 03:40 on 2026-12-28, when its machine was shut down, during the top's
first ECO route; its ``build/`` folder was lost with the machine, and with it the sign-off
command's recorded runs of this pass. The top's ECO stage had not finished, so the top's
sign-off, flat timing, the clock and layout reports, the IR split, the scan shift simulation
and the four-state check have not run in this pass. The partitions' figures above are those
that the sign-off command and the ECO stage's reports printed during the run.

Open after this pass
--------------------

- The top's ECO and sign-off, and flat timing across the levels, on databases with this pass's
  ECO stage: they need ``make signoff`` again from an empty ``build/`` (run record *Eleventh
  closure pass*).
- The row ``flat_timing`` in ``signoff/pending`` still holds the seventh pass's figures.
