# GRID
# Partitions sit on steps of whole sites, rows and M3 to M5 tracks, so that their pins stay on
# the top's tracks.
set step_x 0.432
set step_y 2.16
set core_inset_x 0.864
set core_inset_south 0.54  ;# band of south pins below the first row
set core_inset_north 0.54

# STRIPS AND CHANNELS
# The south strip holds the port buffers of the dispatch, write-back and scan ports in the
# rows between the pin band and the slices.
set edge_margin 1.728
set slice_gap 2.592
set south_strip 4.32
set channel 4.32
set north_strip 3.78
set west_flank_min 8.64
set east_flank_min 4.32

# PARTITION OUTLINES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster vrf_slice]
set ctrl_master [[ord::get_db] findMaster vrf_ctrl]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set ctrl_width [expr {[$ctrl_master getWidth] / double($dbu)}]
set ctrl_height [expr {[$ctrl_master getHeight] / double($dbu)}]

proc snap_up { value step } {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down { value step } {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
