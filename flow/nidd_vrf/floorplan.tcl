source [file join [file dirname [info script]] geometry.tcl]

# TOP LOGIC AREA
set top_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set top_cell_area [expr {$top_cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# DIE
# The slice row sets the width unless control and its two flanks are wider, and the height stacks
# the south strip, a slice, the channel, control and the north strip.
set row_width [expr {4 * $slice_width + 3 * $slice_gap + 2 * $edge_margin}]
set north_width [expr {$ctrl_width + $west_flank_min + $east_flank_min}]
set die_width [snap_up [expr {max($row_width, $north_width)}] $step_x]
set ctrl_y [snap_up [expr {$south_strip + $slice_height + $channel}] $step_y]
set die_height [snap_up [expr {$ctrl_y + $ctrl_height + $north_strip}] 0.54]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_inset_x $core_inset_south \
  [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_north}]]

# SUMMARY
set die_area [expr {$die_width * $die_height}]
set partition_area [expr {4 * $slice_width * $slice_height + $ctrl_width * $ctrl_height}]
set top_region [expr {$die_area - $partition_area}]
puts [format "Die %.3f x %.3f um (%.0f um2, aspect %.2f)" $die_width $die_height $die_area \
  [expr {$die_width / $die_height}]]
puts [format "Partitions %.0f um2: vrf_slice %.3f x %.3f, vrf_ctrl %.3f x %.3f" $partition_area \
  $slice_width $slice_height $ctrl_width $ctrl_height]
puts [format "Top region %.0f um2 (%.1f%% of the die), synthesized top cells %.1f um2 (%.1f%% of the region)" \
  $top_region [expr {100 * $top_region / $die_area}] $top_cell_area [expr {100 * $top_cell_area / $top_region}]]
puts [format "Channel %.3f um, flanks %.3f um each, south strip %.3f um" [expr {$ctrl_y - $south_strip - $slice_height}] \
  [expr {($die_width - $ctrl_width) / 2}] $south_strip]
