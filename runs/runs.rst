Runs
====

One row for each run that decided something. Timing at SS, 0.63 V, 100 C with 5% OCV and
30 ps setup uncertainty, hold at FF. Placed rows have ideal clocks; routed rows are the
sign-off command's figures with the built trees and extracted parasitics, and the flat row is
``make flat-timing``. Areas are standard cells without taps, macros not included.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - rate model, 3 to 6 collectors
     - model
     - cycle model
     - 
     - 
     - 
     - 
     - 
     - 
     - *Collector count and dispatch rate*
   * - first synthesis
     - all
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,719 slice, 1,684 control, 310 top
     - *First synthesis and collector count*
   * - slice placement, no repair before legalization
     - ``vrf_slice``
     - detailed placement
     - -76.1
     - -13,746
     - 
     - 
     - 
     - 3,066
     - *Placement of every level*
   * - slice placement
     - ``vrf_slice``
     - detailed placement
     - -2.8
     - -22.0
     - -42.8
     - 
     - 
     - 3,011
     - *Placement of every level*
   * - control placement
     - ``vrf_ctrl``
     - detailed placement
     - -23.2
     - -607.1
     - -13.4
     - 
     - 
     - 1,841
     - *Placement of every level*
   * - top placement
     - ``nidd_vrf``
     - detailed placement
     - -16.0
     - -26.5
     - +17.6
     - 
     - 
     - 397
     - *Placement of every level*
   * - slice route, repair at global route
     - ``vrf_slice``
     - global route (stopped)
     - 
     - 
     - 
     - 0
     - 
     - 
     - *First layout of every level*
   * - control route, repair at global route
     - ``vrf_ctrl``
     - global route (stopped)
     - -74.9 (repair log)
     - -1,324
     - 
     - 0
     - 
     - 
     - *First layout of every level*
   * - slice routed
     - ``vrf_slice``
     - GDS, whole sign-off (OPEN)
     - -62.8
     - -14,230
     - -11.5
     - 0
     - 0
     - 3,312
     - *First layout of every level*
   * - control routed
     - ``vrf_ctrl``
     - GDS, whole sign-off (OPEN)
     - -70.4
     - -23,220
     - -3.2
     - 0
     - 0
     - 1,908
     - *First layout of every level*
   * - top global route, stock M6 adjustment
     - ``nidd_vrf``
     - global route (GRT-0116)
     - 
     - 
     - 
     - 8,498
     - 
     - 
     - *First layout of every level*
   * - top routed
     - ``nidd_vrf``
     - GDS, whole sign-off
     - -166.6
     - -1,564
     - -30.1
     - 0
     - 0
     - 444
     - *First layout of every level*
   * - flat timing, func
     - all
     - sta on final netlists and SPEF
     - -215.0
     - -5,274
     - -32.1
     - 
     - 
     - 
     - *First layout of every level*
   * - slice reshaped, placed, trial global route
     - ``vrf_slice``
     - global route (trial)
     - -32.2
     - -3,898
     - -11.3
     - 0
     - 
     - 5,313
     - *Closure rebuild*
   * - slice routed, before the ECO
     - ``vrf_slice``
     - GDS (ECO stage's figures)
     - -42.7
     - -6,563
     - -20.9
     - 0
     - 0
     - 3,266
     - *Closure rebuild*
   * - slice after the ECO
     - ``vrf_slice``
     - ECO, whole sign-off
     - -28.5
     - -1,512
     - -20.7
     - 0
     - 0
     - 3,312
     - *Closure rebuild*
   * - control routed, before the ECO
     - ``vrf_ctrl``
     - GDS, whole sign-off
     - -23.7
     - -296
     - -15.8
     - 0
     - 0
     - 1,877
     - *Closure rebuild*
   * - control ECO
     - ``vrf_ctrl``
     - ECO detailed route (DRT-1231)
     - 
     - 
     - 
     - 
     - 
     - 
     - *Closure rebuild*
   * - top placed on the slice's CTS views
     - ``nidd_vrf``
     - placement (trial)
     - -32.1
     - -216
     - 
     - 
     - 
     - 
     - *Closure rebuild*
   * - top routed on the rebuilt partitions
     - ``nidd_vrf``
     - GDS (trial, outside ``make``)
     - 
     - 
     - 
     - 0
     - 0
     - 
     - *Closure rebuild*
   * - flat timing of the top trial, func
     - all
     - sta on final netlists and SPEF
     - -234.2
     - -7,697
     - -44.5
     - 
     - 
     - 
     - *Closure rebuild*
   * - slice, second rebuild, after the ECO
     - ``vrf_slice``
     - GDS, whole sign-off
     - -58.3
     - -1,771
     - +3.0
     - 0
     - 0
     - 3,245
     - *Second closure rebuild*
   * - control, second rebuild, after the ECO
     - ``vrf_ctrl``
     - GDS, whole sign-off
     - -16.7
     - -47
     - +2.7
     - 0
     - 0
     - 1,886
     - *Second closure rebuild*
   * - control, second ECO round
     - ``vrf_ctrl``
     - ECO repair (crashed, trial)
     - 
     - 
     - 
     - 
     - 
     - 
     - *Second closure rebuild*
   * - control, ECO with a 30 ps setup margin
     - ``vrf_ctrl``
     - ECO, routed (trial)
     - -33.9
     - -619
     - +0.9
     - 
     - 0
     - 1,887
     - *Second closure rebuild*
   * - top through make, routed, before its ECO
     - ``nidd_vrf``
     - GDS (ECO not finished)
     - 
     - 
     - 
     - 0
     - 0
     - 622
     - *Second closure rebuild*
   * - flat timing of the routed top before its ECO, func
     - all
     - sta on final netlists and SPEF
     - -179.3
     - -2,585
     - -15.2
     - 
     - 
     - 
     - *Second closure rebuild*
   * - global route with the resistance weighting, second rebuild's tree database
     - ``nidd_vrf``
     - global route (trial)
     - -19.5
     - 
     - 
     - 0
     - 
     - 
     - *Third closure rebuild*
   * - global route with the resistance weighting, second rebuild's tree database
     - ``vrf_ctrl``
     - global route (trial)
     - -22.6
     - -177
     - 
     - 0
     - 
     - 
     - *Third closure rebuild*
   * - global route with the resistance weighting, second rebuild's tree database
     - ``vrf_slice``
     - global route (trial)
     - -70.2
     - -5,371
     - 
     - 0
     - 
     - 
     - *Third closure rebuild*
   * - threshold swap on the second rebuild's ECO database
     - ``vrf_ctrl``
     - ECO, routed (trial)
     - -3.5
     - -3.5
     - +2.6
     - 
     - 
     - 
     - *Third closure rebuild*
   * - threshold swap on the second rebuild's ECO database
     - ``vrf_slice``
     - ECO, routed (trial)
     - -16.7
     - -43.8
     - +3.0
     - 
     - 
     - 
     - *Third closure rebuild*
   * - trial top on the second rebuild's views, resistance weighting, ECO and swap
     - ``nidd_vrf``
     - ECO, routed (trial, own timing)
     - +3.5
     - 0
     - +0.5
     - 0
     - 
     - 627
     - *Third closure rebuild*
   * - third rebuild, ECO stopped by DRT-1231 in the route after its left violations, outside the retry
     - ``vrf_slice``
     - ECO, stopped
     - 
     - 
     - 
     - 0
     - 
     - 
     - *Third closure rebuild*
   * - third rebuild, sign-off after the ECO and swap
     - ``vrf_ctrl``
     - GDS, SIGNOFF PASS
     - +0.4
     - 0
     - +3.6
     - 0
     - 0
     - 1,885
     - *Third closure rebuild*
   * - third rebuild, ECO on 15ec13a, held at 533 route violations through the left-violation and whole-block reroutes
     - ``vrf_slice``
     - ECO, stopped
     - 
     - 
     - 
     - 0
     - 
     - 
     - *Third closure rebuild*
   * - ECO failed database, clock rule taken off 22 nets, 220 nets routed again in a new session (trial)
     - ``vrf_slice``
     - ECO route (trial)
     - 
     - 
     - 
     - 0
     - 0 route violations
     - 
     - *Third closure rebuild*
   * - third rebuild, ECO with the clock rule taken off, route held at 318 in one session (stopped)
     - ``vrf_slice``
     - ECO, stopped
     - 
     - 
     - 
     - 0
     - 
     - 
     - *Third closure rebuild*
   * - third rebuild, ECO route finished in a session of its own, sign-off after the swap
     - ``vrf_slice``
     - GDS, SIGNOFF OPEN
     - -24.5
     - -142.3
     - +0.3
     - 0
     - 0
     - 3,234
     - *Third closure rebuild*
   * - third rebuild, ECO in route sessions, sign-off after the swap (same figures as before)
     - ``vrf_ctrl``
     - GDS, SIGNOFF PASS
     - +0.4
     - 0
     - +3.6
     - 0
     - 0
     - 1,885
     - *Third closure rebuild*
   * - fourth pass, read pointer's own clock buffer, ECO and sign-off
     - ``vrf_slice``
     - GDS, SIGNOFF FAIL (port skew 53.9 ps; hold open)
     - +0.9
     - 0
     - -1.8
     - 0
     - 0
     - 3,236
     - *Fourth closure pass*
   * - fourth pass, top through make on those views, ECO, sign-off run directly
     - ``nidd_vrf``
     - GDS, SIGNOFF FAIL (grid, crossings; ir, slack, electrical, levels open)
     - -8.0
     - -8.0
     - -11.0
     - 0
     - 0
     - 626
     - *Fourth closure pass*
   * - fourth pass, flat timing of that top, func at SS (hold at FF)
     - all levels
     - flat timing, FAIL
     - -49.8
     - -135.8
     - -11.0
     - 
     - 
     - 
     - *Fourth closure pass*
   * - fifth pass, top on the slice's first-pass views, ECO first pass, sign-off run directly
     - ``nidd_vrf``
     - GDS, SIGNOFF FAIL (stale pending rows, record; electrical and levels open)
     - +3.8
     - 0
     - +1.8
     - 0
     - 0
     - 617
     - *Fifth closure pass*
   * - fifth pass, slice ECO second pass, sign-off
     - ``vrf_slice``
     - GDS, SIGNOFF PASS
     - +1.8
     - 0
     - +4.7
     - 0
     - 0
     - 3,240
     - *Fifth closure pass*
   * - fifth pass, ``make signoff``, control
     - ``vrf_ctrl``
     - GDS, SIGNOFF PASS
     - +0.4
     - 0
     - +3.6
     - 0
     - 0
     - 1,885
     - *Fifth closure pass*
   * - fifth pass, ``make signoff``, top
     - ``nidd_vrf``
     - GDS, SIGNOFF FAIL (clocks: port skew 100.4 ps; electrical: 326.5 ps on ``wb_row[1]``)
     - +12.9
     - 0
     - +5.6
     - 0
     - 0
     - 639
     - *Fifth closure pass*
   * - fifth pass, flat timing of that top, func at SS (hold at FF)
     - all levels
     - flat timing, FAIL
     - -36.5
     - -41.9
     - +2.6
     - 
     - 
     - 
     - *Fifth closure pass*
   * - fifth pass, late-register rule on that top's routed database, ECO trial
     - ``nidd_vrf``
     - ECO first pass; clock reports pass
     - -19.6
     - -19.6
     - -6.5
     - 0
     - 
     - 
     - *Fifth closure pass*
   * - sixth pass, top placement trial on the fifth pass's views, global route
     - ``nidd_vrf``
     - global route (flow's timing, SS)
     - +0.8
     - 0
     - +15.7
     - 0
     - 
     - 
     - *Sixth closure pass*
   * - sixth pass, ``make signoff``, slice (ECO stage's two passes)
     - ``vrf_slice``
     - GDS, SIGNOFF PASS
     - +1.8
     - 0
     - +4.7
     - 0
     - 0
     - 3,240
     - *Sixth closure pass*
   * - sixth pass, ``make signoff``, control
     - ``vrf_ctrl``
     - GDS, SIGNOFF PASS
     - +0.4
     - 0
     - +3.6
     - 0
     - 0
     - 1,885
     - *Sixth closure pass*
   * - sixth pass, ``make signoff``, top (ECO's second pass kept)
     - ``nidd_vrf``
     - GDS; SIGNOFF FAIL, 28 checks passed, failed ``slack`` (hold -0.4 ps at FF); ended after the record
     - +17.8 (ECO)
     - 0
     - -0.4
     - 0
     - 
     - 599
     - *Sixth closure pass*
   * - sixth pass, copy of the top's ECO first pass, whole sign-off outside ``make``
     - ``nidd_vrf``
     - GDS; SIGNOFF FAIL on ``record`` alone (29 checks passed)
     - +5.7
     - 0
     - +2.4
     - 0
     - 0
     - 597
     - *Sixth closure pass*
   * - sixth pass, flat timing of that copy, func at SS (hold at FF)
     - all levels
     - flat timing, FAIL
     - -34.1
     - -257.7
     - -5.5
     - 
     - 
     - 
     - *Sixth closure pass*
   * - seventh pass, ``make signoff``, slice (ECO results of the sixth pass, same choices per corner)
     - ``vrf_slice``
     - GDS; SIGNOFF PASS (27 checks)
     - +1.8
     - 0
     - +4.7
     - 0
     - 0
     - 3,240
     - *Seventh closure pass*
   * - seventh pass, ``make signoff``, control
     - ``vrf_ctrl``
     - GDS; SIGNOFF PASS (26 checks)
     - +0.4
     - 0
     - +3.6
     - 0
     - 0
     - 
     - *Seventh closure pass*
   * - seventh pass, ``make signoff``, top (trees to 311 / 180 ps, ECO's second pass kept)
     - ``nidd_vrf``
     - GDS; SIGNOFF FAIL, 28 checks passed, failed ``slack`` on the stale pending row alone
     - +9.7
     - 0
     - +4.2
     - 0
     - 0
     - 602
     - *Seventh closure pass*
   * - seventh pass, the top's sign-off again on the same database, stale pending row removed
     - ``nidd_vrf``
     - GDS; SIGNOFF PASS (29 checks)
     - +9.7
     - 0
     - +4.2
     - 0
     - 0
     - 602
     - *Seventh closure pass*
   * - seventh pass, flat timing of that top, func at SS (hold at FF)
     - all levels
     - flat timing, FAIL (hold at FF, flat skew at SS)
     - +4.9
     - 0
     - -1.6
     - 
     - 
     - 
     - *Seventh closure pass*
   * - seventh pass, trial: slice gaps without M3 and M5, global route on the tree database
     - ``nidd_vrf``
     - global route (one-corner session at SS)
     - +15.6
     - 
     - 
     - 0
     - 
     - 
     - *Seventh closure pass*
   * - seventh pass, trial: the same, routed (as routed, before its ECO)
     - ``nidd_vrf``
     - detailed route, clean
     - -16.2
     - -16.2
     - 
     - 0
     - 
     - 590
     - *Seventh closure pass*
   * - seventh pass, trial with the slice gaps, after its ECO (second pass), sign-off ``--only clocks,electrical,slack``
     - ``nidd_vrf``
     - GDS; the three checks pass
     - +14.2
     - 0
     - +6.8
     - 0
     - 
     - 
     - *Seventh closure pass*
   * - seventh pass, flat timing of that trial, func at SS (hold at FF)
     - all levels
     - flat timing, FAIL on flat skew alone (114.1 ps at SS)
     - +17.7
     - 0
     - +3.8
     - 
     - 
     - 
     - *Seventh closure pass*
   * - eighth pass, trial: read clocks trimmed (b07cb44), slice's global route on the seventh pass's placement
     - ``vrf_slice``
     - global route, no overflow; read clocks 4.2 ps before to 8.8 ps after the register mean
     - 
     - 
     - 
     - 0
     - 
     - 
     - *Eighth closure pass*
   * - eighth pass, ``make signoff`` from a clean checkout of b07cb44, slice routed (before its ECO)
     - ``vrf_slice``
     - detailed route, clean; ECO as routed
     - -29.5
     - -575.2
     - -2.1
     - 0
     - 0
     - 
     - *Eighth closure pass*
   * - eighth pass, the same run, control, ``signoff run --release``
     - ``vrf_ctrl``
     - GDS; SIGNOFF PASS (26 checks)
     - +0.4
     - 0
     - +3.6
     - 0
     - 0
     - 1,885
     - *Eighth closure pass*
   * - eighth pass, the same run, slice after its ECO (first pass kept), ``make signoff-vrf_slice``
     - ``vrf_slice``
     - GDS; SIGNOFF FAIL, 25 checks passed, failed ``slack``
     - -5.8
     - 
     - -3.6
     - 0
     - 0
     - 3,234
     - *Eighth closure pass*
   * - ninth pass, trial B: clock wires kept in the ECO's reroutes, on the eighth pass's routed control
     - ``vrf_ctrl``
     - ECO first pass, four one-corner sessions
     - +4.2
     - 0
     - +4.6
     - 
     - 0
     - 
     - *Ninth closure pass*
   * - ninth pass, ``make signoff`` from a clean checkout of 2c2ab05, control after its ECO
     - ``vrf_ctrl``
     - ECO first pass, four one-corner sessions (equal to the eighth pass's database)
     - +0.4
     - 0
     - +3.6
     - 
     - 0
     - 
     - *Ninth closure pass*
   * - ninth pass, the same run, slice after its ECO's first pass (scan registers' thresholds allowed)
     - ``vrf_slice``
     - ECO first pass, four one-corner sessions; second pass unfinished
     - +13.9
     - 0
     - -6.8
     - 
     - 0
     - 
     - *Ninth closure pass*
   * - tenth pass, ``make signoff`` in the ninth pass's checkout pulled to 02c03d9, control after its ECO (clock wires kept), ``signoff run``
     - ``vrf_ctrl``
     - GDS; SIGNOFF PASS, 26 checks passed, and with ``--release``
     - +4.2
     - 0
     - +4.6
     - 
     - 0
     - 1,885
     - *Tenth closure pass*
   * - tenth pass, the same run, slice after its ECO's first pass (whole-block route, clock wires kept)
     - ``vrf_slice``
     - GDS; SIGNOFF FAIL in ``make signoff`` on the stale pending row alone (25 checks passed), then SIGNOFF PASS with the row removed (26), and with ``--release`` (27)
     - +1.4
     - 0
     - +3.2
     - 
     - 0
     - 3,234
     - *Tenth closure pass*
   * - tenth pass, the same run, top after routing; ECO's first pass at its route when the machine was shut down (figures as routed, both corners in one session)
     - ``nidd_vrf``
     - GDS; ECO not finished
     - -100.5
     - 
     - -33.4
     - 
     - 
     - 
     - *Tenth closure pass*
   * - eleventh pass, ``make signoff`` in a clean clone of 8d92488 on a new machine, control
     - ``vrf_ctrl``
     - GDS; SIGNOFF PASS, 25 checks passed, and with ``--release`` (26)
     - +4.2
     - 0
     - +4.6
     - 
     - 0
     - 1,885
     - *Eleventh closure pass*
   * - eleventh pass, the same run, slice
     - ``vrf_slice``
     - GDS; SIGNOFF PASS, 26 checks passed, and with ``--release`` (27)
     - +1.4
     - 0
     - +3.2
     - 
     - 0
     - 3,234
     - *Eleventh closure pass*
   * - eleventh pass, the same run, top after its ECO's second pass
     - ``nidd_vrf``
     - GDS; SIGNOFF FAIL on ``slack`` and ``electrical`` (27 slew pins at SS), 26 checks passed; clock reports fail at SS and TT
     - -11.6
     - -17.1
     - +4.0
     - 0
     - 0
     - 649
     - *Eleventh closure pass*
   * - eleventh pass, the same run, ``make flat-timing``
     - flat
     - fail: flat skew 130.1 ps at SS
     - -48.7
     - -2,325.8
     - -5.7
     - 
     - 
     - 
     - *Eleventh closure pass*
   * - eleventh pass, trial: north strip 3.78 um, the top from its floorplan to global route
     - ``nidd_vrf``
     - global route, 95 slew violations; not taken
     - -165.3
     - -2,489.5
     - 
     - 0
     - 
     - 
     - *Eleventh closure pass*
   * - eleventh pass, trial: the top's ECO with slew buffers (commit f94dd98's step) on this run's routed top; ``signoff run --only slack,electrical,clocks``
     - ``nidd_vrf``
     - ECO, first pass kept; ``electrical`` and ``clocks`` pass, ``slack`` fails
     - -3.8
     - -5.9
     - -2.7
     - 
     - 
     - 
     - *Eleventh closure pass*
   * - twelfth pass, ``make signoff`` on 9da594f, top to global route (first attempt)
     - ``nidd_vrf``
     - global route stopped with overflow 55 (M6 45, M7 7)
     - 
     - 
     - 
     - 55
     - 
     - 
     - *Twelfth closure pass*
   * - twelfth pass, ``make signoff`` on 5e9e975 (north strip 3.78 um), control
     - ``vrf_ctrl``
     - GDS; SIGNOFF PASS, 26 checks passed
     - +4.2
     - 0
     - +4.6
     - 
     - 0
     - 1,885
     - *Twelfth closure pass*
   * - twelfth pass, the same run, slice
     - ``vrf_slice``
     - GDS; SIGNOFF PASS, 27 checks passed
     - +1.4
     - 0
     - +3.2
     - 
     - 0
     - 3,234
     - *Twelfth closure pass*
   * - twelfth pass, the same run, top after its ECO's first pass
     - ``nidd_vrf``
     - GDS; SIGNOFF FAIL on ``slack`` (setup at SS and TT, shift hold at FF) and ``electrical`` (a stale pending row only), 27 checks passed; clock reports pass
     - -113.5
     - -604.3
     - -1.0
     - 0
     - 0
     - 687
     - *Twelfth closure pass*
   * - twelfth pass, the same run, ``make flat-timing``
     - flat
     - fail: setup at SS, hold at FF; flat skew 69.8 ps at SS
     - -122.9
     - -715.3
     - -13.6
     - 
     - 
     - 
     - *Twelfth closure pass*
   * - thirteenth pass, ``make signoff`` on ab270b1 (L55's placement step), top after its ECO's first pass; sign-off again on 5f627af without the stale slack rows
     - ``nidd_vrf``
     - GDS; SIGNOFF PASS, 28 checks passed
     - +2.6
     - 0
     - +1.9
     - 0
     - 0
     - 678
     - *Thirteenth closure pass*
   * - thirteenth pass, the same run, ``make flat-timing``
     - flat
     - fail: setup at SS, hold at FF; flat skew 68.1 ps at SS
     - -4.0
     - -10.1
     - -13.5
     - 
     - 
     - 
     - *Thirteenth closure pass*
   * - ``signoff run --release`` on a6d2d4f, partitions of the twelfth pass
     - ``vrf_ctrl``, ``vrf_slice``
     - SIGNOFF PASS, 27 and 28 checks passed
     - +4.2, +1.4
     - 0
     - +4.6, +3.2
     - 
     - 0
     - 
     - *Thirteenth closure pass*
