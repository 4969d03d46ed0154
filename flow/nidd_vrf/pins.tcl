source [file join [file dirname [info script]] geometry.tcl]

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc box_of { name } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# DATA PINS UNDER THE SLICES
# A data or lane-mask port that meets one slice pin is put straight below it on the same M5
# track, so the net runs up the south strip without a jog.
set aligned 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(dsp_operand[0-2]|wb_data|wb_lane_mask)\[} $name] } {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if { [llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isBlock] } {
    continue
  }
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.3} -force_to_die_boundary
  incr aligned
}
puts "Data pins aligned with slice pins: $aligned"

# CLOCK AND RESETS AT NORTH CENTRE
set centre [expr {0.016 + round(($die_width / 2 - 0.016) / 0.064) * 0.064}]
place_pin -pin_name clk -layer M7 -location [list $centre $die_height] -pin_size {0.032 0.3} -force_to_die_boundary
place_pin -pin_name rst_n -layer M7 -location [list [expr {$centre - 1.024}] $die_height] \
  -pin_size {0.032 0.3} -force_to_die_boundary
place_pin -pin_name rst_axi_n -layer M7 -location [list [expr {$centre + 1.024}] $die_height] \
  -pin_size {0.032 0.3} -force_to_die_boundary

# INTAKE OVER CONTROL
lassign [box_of u_ctrl] ctrl_x0 ctrl_y0 ctrl_x1 ctrl_y1
set_io_pin_constraint -pin_names [port_names in_*] -region top:$ctrl_x0-$ctrl_x1

# DISPATCH AND WRITE-BACK CONTROL AT SOUTH CENTRE
set middle_x0 [lindex [box_of u_slice_1] 0]
set middle_x1 [lindex [box_of u_slice_2] 2]
set south_control {}
foreach pattern {dsp_valid dsp_ready dsp_wave* dsp_opcode* dsp_lane_mask* dsp_dst_* dsp_error wb_ready} {
  lappend south_control {*}[port_names $pattern]
}
set_io_pin_constraint -pin_names $south_control -region bottom:$middle_x0-$middle_x1
# The write-back inputs that every slice takes (valid, bank and row) go within 10 um of the
# centre, so that their buffer tree reaches the outer slices over half the die. Placed over
# the two middle slices, wb_row[2] stood at x 82.5 um, and flat timing of the third rebuild's
# top at SS read -49.8 ps from it into the east slice's write register, against the 92.5 ps
# top segment of the write-back budget.
set broadcast {}
foreach pattern {wb_valid wb_bank* wb_row*} {
  lappend broadcast {*}[port_names $pattern]
}
set_io_pin_constraint -pin_names $broadcast \
  -region bottom:[expr {$centre - 10.0}]-[expr {$centre + 10.0}]

# AXI ON THE WEST EDGE ABOVE THE SLICES
# The edge beside a slice has no rows, so the AXI ports start at the channel, where their port
# buffers can stand.
set slice_top [lindex [box_of u_slice_0] 3]
set_io_pin_constraint -pin_names [port_names axi_*] -region left:$slice_top-$die_height

# SCAN PORTS BESIDE THEIR CHAINS
# A slice's scan ports go on the south edge below its scan pins, so that each port buffer
# stands in the south strip next to its port. The top's and control's chains, test_mode and
# scan_en are on the east edge beside the east flank, which has rows.
set flank_test {test_mode scan_en}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^scan_(in|out)\[} $name] } {
    continue
  }
  set owner {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "vrf_slice" } {
      set owner [[$iterm getInst] getName]
      set x [expr {[[$iterm getBBox] xCenter] / double($dbu)}]
      if { ![info exists reach($owner)] } {
        set reach($owner) [list $x $x]
      }
      lassign $reach($owner) low high
      set reach($owner) [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    }
  }
  if { $owner eq {} } {
    lappend flank_test $name
  } else {
    lappend slice_test($owner) $name
  }
}
foreach owner [array names slice_test] {
  lassign $reach($owner) low high
  set low [expr {max(2.0, $low - 6.0)}]
  set high [expr {min($die_width - 2.0, $high + 6.0)}]
  set_io_pin_constraint -pin_names $slice_test($owner) -region bottom:$low-$high
}
set_io_pin_constraint -pin_names $flank_test -region right:$ctrl_y0-$die_height

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

