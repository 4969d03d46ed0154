# UPPER LAYER CAPACITY
# Over the partitions only M6 and M7 are free, and the platform's adjustment of 0.25 left
# three M6 tracks a cell there after the supply straps. Nets from the channel to the south
# ports overflowed M6 by one track in nine cells over the corners of the slices, so M6 and M7
# keep their full capacity.
set_global_routing_layer_adjustment M6-M7 0.0

# SLICE GAPS
# The gaps between the slices, 2.6 um wide, hold no cells and leave M2 to M7 to the top. The
# global router took the dispatch outputs from the channel to their south ports down the
# centre gap on M3, which has three times M7's resistance: on the seventh closure pass's routed
# top, 141 um of M3 on dsp_opcode[7] took 210 ps, and the ECO read -85.0 ps on the dsp_ outputs
# as routed. Over the slices M7 is free. M3 and M5 therefore get no capacity in each gap and 3 um
# to either side, where the slices block them anyway, from 5 um above the slices' south edge to
# 5 um below their north edge, so that the ends keep their pin access. On that pass's tree
# database, global routing then put the dispatch nets' drops on M7 (6,633 um of their guides on
# M7 against 2,031 um) and the worst setup on global routes went from -2.3 to +15.6 ps.
set gap_margin 3.0
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_slice_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend slices [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
if {[llength $slices] != 4} {
  error "Four slices were expected for the gap adjustments, [llength $slices] were found"
}
set slices [lsort -real -index 0 $slices]
foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
  lassign $left -> bottom gap_start top
  set region [list [expr {$gap_start - $gap_margin}] [expr {$bottom + 5.0}] \
    [expr {[lindex $right 0] + $gap_margin}] [expr {$top - 5.0}]]
  foreach layer {M3 M5} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
  lassign $region x0 y0 x1 y1
  puts [format "Slice gap x %.2f to %.2f um, y %.2f to %.2f um: no M3 or M5 capacity" $x0 $x1 $y0 $y1]
}
