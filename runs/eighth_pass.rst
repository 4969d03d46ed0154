Eighth closure pass
===================

This record follows *Seventh closure pass*. It is the first ``make signoff`` from a clean
checkout since the fourth pass: a new clone of commit b07cb44 with an empty ``build/``, started
at 12:12 on 2026-12-27. The commit adds one change to the slice's clock tree (read clocks
trimmed to the register mean, b07cb44) to the top's global routing without M3 and M5 in the
slice gaps (f1f167e), which the seventh pass had only tried outside ``make``. Thread counts as
before: 8 for the slice's and the top's tree, routing and ECO, 4 for control's, 4 for each
sign-off run.

Cause
-----

The slice's tree step (``flow/common/macro_clocks.tcl``) chooses each macro read clock's source
among the tree nets ahead of the clock gates, before timing repair. Repair and legalization
then moved the slice's register mean from 309.0 to 327.6 ps at SS, and three read clocks had no
later net near them. On the seventh pass's global route the read clocks arrived from 66.8 ps
before to 9.0 ps after the register mean at SS; routed, in flat timing, 9 to 74 ps before it,
so that each slice alone spanned 100.7 ps from its earliest read clock to its latest register,
and flat skew was 114.1 ps on the trial of f1f167e (design review L48).

Change
------

``trim_read_clocks`` (``flow/common/macro_clocks.tcl``, called by ``flow/common/post_cts.tcl``
after timing repair and legalization, commit b07cb44): a read clock still early by more than
8 ps at SS gets a BUFx2 pad ahead of its own buffer, one a round, and the macros' inputs are
repaired for hold again. The write clocks stay early on purpose (at least 50 ps at FF for the
macros' write hold). Control has no macros, and its stages gave the same databases as before.

Trial before the run, on the seventh pass's placed slice (8 threads, outside ``make``): the tree
step put in 7 pads and 34 hold buffers; on its global route (no overflow, 225,715 um) the read
clocks arrived from 4.2 ps before to 8.8 ps after the register mean at SS, against 66.8 ps
before to 9.0 ps after on the seventh pass's global route.

Partitions
----------

Both partitions were placed exactly as in the seventh pass (the placed databases are equal
byte for byte), so the synthesis, scan and placement stages repeat at fixed thread counts.

Slice (``vrf_slice``):

- Tree: the same 7 pads and 34 hold buffers as the trial; after the trim the read clocks stand
  from 6.6 ps before to 6.2 ps after the register mean (327.6 ps at SS), on placement estimates.
- Routing: global route without overflow (225,715 um), detailed routing clean in 49.6 minutes.
- Routed, on its own extraction (one session at each corner, outside ``make``): register mean
  315.1 ps at SS (303.1 to 340.0 ps); read clocks from 10.9 ps before to 9.7 ps after it, so
  the slice spans 36.9 ps from its earliest register or read clock to its latest register. At
  FF the read clocks stand from 9.8 ps before to 7.8 ps after the mean of 175.5 ps.
- ECO, first pass: as routed -29.5 ps setup (TNS -575.2 ps, 39 endpoints, the operand outputs)
  and -2.1 ps hold (-43.8 and -2.5 ps in the sixth pass's first pass, whose results the seventh kept); repaired on placement
  estimates to +10.6 and +5.0 ps. Its detailed route stopped three times on DRT-1231 (a pin
  without an access point) on cells that the repair had moved, so the stage destroyed every
  signal wire, kept the guides and the tree's rule nets, and routed again, as it is written to.
  That route ended with 806 violations (696 on M1 and M2, 479 of them metal spacing; 462
  name a clock net), and the stage's first route session, which routes the nets at the
  violations again, ended clean.
- ECO, first pass, in its four one-corner sessions: setup -5.8 ps at SS and hold -3.5 ps at FF
  in both modes, so the stage started a second pass on that pass's extraction.
- ECO, second pass, on the first pass's extraction: setup -7.3 ps at SS, hold +2.2 ps at FF,
  so the stage kept the first pass (the second's figures are worse).
- ``make signoff-vrf_slice`` in the run: **SIGNOFF FAIL** (25 checks passed; failed ``slack``:
  setup -5.8 ps at SS on ``operand1[3]`` from ``read_pointer[1]``, against the 716 ps output
  budget, five operand outputs short; hold -3.6 ps at FF on scan inputs of the slots, five
  endpoints). Power 69.86 mW, cell area 3,234.1 um2, 185,770 um of wire; DRC, LVS, IR and the
  clock and electrical checks pass. The operand outputs were repaired to +10.6 ps on placement
  estimates and came out 16 ps worse once routed, after a route that had rerouted every signal
  net. In the sixth pass, whose first route had stopped once on DRT-1231 and needed no full
  reroute, the second pass reached +1.8 ps.

Control (``vrf_ctrl``): every stage repeated the seventh pass's database; its ECO read the same
four sessions (setup +0.4 ps at SS, hold +3.6 ps at FF). ``signoff run signoff/vrf_ctrl.toml
--release`` (its own ``--out``): **SIGNOFF PASS** (26 checks passed; power 5.92 mW, cell area
1,885.1 um2, 78,434 um of wire).

State of the run
----------------

The run was stopped at 17:12, five hours in, while the top was being routed on the slice's
first-pass views; the top's ECO stage, its sign-off, flat timing and the project's reports have
not run, so the flat skew with the trimmed read clocks is not measured yet. The stages that had
finished keep their results, stamped with the hash of their inputs.

Open after this pass
--------------------

- The slice's ECO misses by a few ps (above). Its first-pass route fell back to a full reroute
  after three DRT-1231 stops, and the operand outputs lost 16 ps between the repair's estimate
  and the route. A larger setup margin for the slice's ECO, or a third pass, is to be tried on
  this run's routed slice.
- A clean ``make signoff`` takes about eight hours from an empty ``build/``: the slice's ECO alone
  took 3 hours 24 minutes here, 2 hours of it in its first pass's route.
