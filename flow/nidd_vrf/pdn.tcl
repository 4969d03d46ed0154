# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# PARTITION SUPPLY PINS
# The drop analysis at the top joins a partition's supply pins at one node and feeds each pin
# at its middle, so the current of a slice reaches its M5 pins along one line. The grid puts
# a column of vias from M8 down to that line, and bumps.tcl puts a bump row on it.
set block [ord::get_db_block]

proc microns { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_boxes { cell net_name } {
  set boxes {}
  foreach mpin [[[[ord::get_db] findMaster $cell] findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $boxes
}

proc pin_extent { cell net_name } {
  set low 1e9
  set high -1e9
  foreach box [pin_boxes $cell $net_name] {
    set low [expr {min($low, [lindex $box 1])}]
    set high [expr {max($high, [lindex $box 3])}]
  }
  return [list $low $high]
}

proc supply_middle { cell } {
  lassign [pin_extent $cell VDD] low high
  return [expr {($low + $high) / 2}]
}

set core_y [microns [[$block getCoreArea] yMin]]
set die_height [microns [[$block getDieArea] yMax]]
set slice_box [[$block findInst u_slice_0] getBBox]
set ctrl_box [[$block findInst u_ctrl] getBBox]
set slice_middle [expr {[microns [$slice_box yMin]] + [supply_middle vrf_slice]}]

# TOP GRID
# pdngen centres the first ground strap of a pattern at the grid's lower edge plus the offset,
# and the power strap follows at width plus spacing.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# One M6 pair crosses each band of the top's rows: the south strip, the channel, the flanks
# beside control and the north strip.
set row_bands [list \
  [expr {($core_y + [microns [$slice_box yMin]]) / 2}] \
  [expr {([microns [$slice_box yMax]] + [microns [$ctrl_box yMin]]) / 2}] \
  [expr {([microns [$ctrl_box yMin]] + [microns [$ctrl_box yMax]]) / 2}] \
  [expr {([microns [$ctrl_box yMax]] + $die_height) / 2}]]
foreach centre $row_bands {
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -number_of_straps 1 \
    -starts_with GROUND -offset [expr {$centre - 0.192 - $core_y}]
}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0 -snap_to_grid

# M8 and M9 carry no signals. Straps of 2 um at the deck's 1 um spacing for long edges give
# each rail a third of the layer. An M8 pair straddles the slices' supply middle.
set m8_offset [expr {fmod($slice_middle - 1.5 - $core_y + 60.0, 6.0)}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -snap_to_grid

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias above M6 get wider cut pitches than pdngen's default, which breaks the deck's cut spacing
# on V6 and the GDS check on V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Over each partition, eight M6 straps alternate around the supply middle, so that each pin
# has a via of its own rail 0.19 um on one side and 0.58 um on the other. Regular straps on a
# 5.376 um pitch (seven band pitches) cross the rest of the pins, and none ends on a pin's
# tip, where no via fits. Over a slice the M7 straps stand over its M5 pin pairs, which keeps
# the M6 run from M7 to M5 under 0.3 um.
foreach cell {vrf_slice vrf_ctrl} {
  define_pdn_grid -name $cell -macro -cells $cell -voltage_domains CORE -halo {0.432 0.27 0.432 0.27}
  set band [expr {[supply_middle $cell] - 1.344}]
  add_pdn_stripe -grid $cell -layer M6 -width 0.288 -spacing 0.096 -pitch 0.768 -number_of_straps 4 \
    -starts_with GROUND -offset $band
  set low [expr {max([lindex [pin_extent $cell VDD] 0], [lindex [pin_extent $cell VSS] 0]) + 0.2}]
  set high [expr {min([lindex [pin_extent $cell VDD] 1], [lindex [pin_extent $cell VSS] 1]) - 0.2}]
  set above [expr {$band + 4 * 0.768}]
  set first [expr {$above - 5.376 * floor(($above - $low) / 5.376)}]
  add_pdn_stripe -grid $cell -layer M6 -width 0.288 -spacing 0.096 -pitch 5.376 -starts_with GROUND \
    -offset $first -number_of_straps [expr {int(floor(($high - 0.384 - $first) / 5.376)) + 1}]
  add_pdn_connect -grid $cell -layers {M5 M6}
  add_pdn_connect -grid $cell -layers {M6 M7} -cut_pitch {0.08 0.08}
}

# The M7 pair over each pin pair sits 0.704 um apart about the pair's centre.
set ground_x [lindex [lsort -real [lmap box [pin_boxes vrf_slice VSS] {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]] 0]
set power_x [lindex [lsort -real [lmap box [pin_boxes vrf_slice VDD] {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]] 0]
set pin_pitch [expr {[lindex [lsort -real [lmap box [pin_boxes vrf_slice VSS] {lindex $box 0}]] 1] - [lindex [lsort -real [lmap box [pin_boxes vrf_slice VSS] {lindex $box 0}]] 0]}]
set pair_x [expr {fmod(($ground_x + $power_x) / 2, $pin_pitch)}]
set first_rail [expr {$ground_x < $power_x ? "GROUND" : "POWER"}]
add_pdn_stripe -grid vrf_slice -layer M7 -width 0.544 -spacing 0.16 -pitch $pin_pitch -starts_with $first_rail \
  -offset [expr {$pair_x - 0.352}] -snap_to_grid
add_pdn_connect -grid vrf_slice -layers {M7 M8} -cut_pitch {0.08 0.08}
