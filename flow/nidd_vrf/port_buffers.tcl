set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell BUFx2_ASAP7_75t_R

proc port_buffer { bterm } {
  set iterms [[$bterm getNet] getITerms]
  if { [llength $iterms] != 1 } {
    return {}
  }
  set inst [[lindex $iterms 0] getInst]
  if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
    return {}
  }
  return $inst
}

# PORTS LEFT UNBUFFERED
# buffer_ports skips inputs under case analysis, and the top's scan inputs are stitched after
# it, so every port that still meets logic gets its buffer here. Tied outputs never switch, and
# the clock input is left to the H-tree, whose first buffer stands at the pin.
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] eq "clk" } {
    continue
  }
  set iterms [$net getITerms]
  if { [port_buffer $bterm] ne {} || [llength $iterms] == 0 } {
    continue
  }
  if { [llength $iterms] == 1 && [regexp {^TIE} [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
    continue
  }
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
    -buffer_name port_buffer_[incr added]
}
puts "Port buffers added beside buffer_ports: $added"

# ROW SITES
# Every row is a list of site flags, so that port buffers never land on each other or on a
# tap cell. Other cells are legalized around them later. ORFS sources this file inside a
# procedure, so the flags are global.
set rows {}
foreach row [$block getRows] {
  set site [$row getSite]
  set origin [$row getOrigin]
  set width [$site getWidth]
  set count [$row getSiteCount]
  lappend rows [list $row [lindex $origin 0] [lindex $origin 1] $width $count [$site getHeight]]
  set ::row_used($row) [lrepeat $count 0]
}

proc claim { row first count } {
  for {set site $first} {$site < $first + $count} {incr site} {
    lset ::row_used($row) $site 1
  }
}

proc is_free { row first count } {
  if { $first < 0 || $first + $count > [llength $::row_used($row)] } {
    return 0
  }
  for {set site $first} {$site < $first + $count} {incr site} {
    if { [lindex $::row_used($row) $site] } {
      return 0
    }
  }
  return 1
}

# The first free run of sites nearest the target site in a row, or nothing.
proc nearest_free { row target sites count } {
  for {set step 0} {$step < $count} {incr step} {
    if { [is_free $row [expr {$target - $step}] $sites] } {
      return [expr {$target - $step}]
    }
    if { [is_free $row [expr {$target + $step}] $sites] } {
      return [expr {$target + $step}]
    }
  }
  return {}
}

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach entry $rows {
    lassign $entry row x0 y0 site_width count height
    if { [$box yMin] < $y0 + $height && [$box yMax] > $y0 && [$box xMax] > $x0 && [$box xMin] < $x0 + $count * $site_width } {
      set first [expr {max(0, ([$box xMin] - $x0) / $site_width)}]
      set last [expr {min($count, ([$box xMax] - $x0 + $site_width - 1) / $site_width)}]
      claim $row $first [expr {$last - $first}]
    }
  }
}

# BUFFERS AT THEIR PORTS
# Each port buffer goes to the free site nearest its pin, so that the port's own net stays
# short and repair_design can buffer the long net behind it.
set moved 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  set inst [port_buffer $bterm]
  if { $inst eq {} } {
    continue
  }
  set pin [$bterm getBBox]
  set port_x [$pin xCenter]
  set port_y [$pin yCenter]
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach entry $rows {
    lassign $entry row x0 y0 site_width count height
    set dy [expr {abs($y0 + $height / 2 - $port_y)}]
    if { $best ne {} && $dy >= [lindex $best 0] } {
      continue
    }
    set sites [expr {($width + $site_width - 1) / $site_width}]
    set target [expr {max(0, min($count - $sites, round(double($port_x - $x0 - $width / 2) / $site_width)))}]
    for {set step 0} {$step < $count} {incr step} {
      set found {}
      foreach first [list [expr {$target - $step}] [expr {$target + $step}]] {
        if { [is_free $row $first $sites] } {
          set found $first
          break
        }
      }
      if { $found ne {} } {
        set x [expr {$x0 + $found * $site_width}]
        set cost [expr {$dy + abs($x + $width / 2 - $port_x)}]
        if { $best eq {} || $cost < [lindex $best 0] } {
          set best [list $cost $row $found $sites $x $y0]
        }
        break
      }
      if { $best ne {} && $dy + $step * $site_width >= [lindex $best 0] } {
        break
      }
    }
  }
  if { $best eq {} } {
    utl::warn FLW 1 "No free site for the port buffer of [$bterm getName]."
    continue
  }
  lassign $best cost row first sites x y
  claim $row $first $sites
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set farthest [expr {max($farthest, $cost / double($dbu))}]
  incr moved
}
puts [format "Port buffers placed at their ports: %d, farthest %.2f um from its pin" $moved $farthest]

# CHANNEL REPEATERS
# A south port whose logic lies above the slices gets a repeater in the channel, straight above
# its port buffer. The jump over the slice is then one straight stage, and repair_design buffers
# the rest along the channel's rows. Left to itself it put those repeaters over the slices,
# where legalization pulled them to either end and left stages of 300 um.
set slice_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "vrf_slice" } {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
    set slice_bottom [[$inst getBBox] yMin]
  }
}
set channel_rows {}
foreach entry $rows {
  if { [lindex $entry 2] > $slice_top } {
    lappend channel_rows $entry
  }
}
set channel_row [lindex [lsort -integer -index 2 $channel_rows] 0]
lassign $channel_row row x0 y0 site_width count height
set repeaters 0
foreach bterm [$block getBTerms] {
  set inst [port_buffer $bterm]
  if { $inst eq {} || [[$bterm getBBox] yCenter] > $slice_bottom } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq [[$bterm getNet] getName] } {
      continue
    }
    set north 0
    foreach other [$net getITerms] {
      if { [[[$other getInst] getBBox] yMin] > $slice_top } {
        set north 1
      }
    }
    if { !$north } {
      continue
    }
    set sites [expr {([[[ord::get_db] findMaster BUFx4_ASAP7_75t_R] getWidth] + $site_width - 1) / $site_width}]
    set target [expr {max(0, min($count - $sites, ([[$inst getBBox] xMin] - $x0) / $site_width))}]
    set first [nearest_free $row $target $sites $count]
    claim $row $first $sites
    set x [expr {($x0 + $first * $site_width) / double($dbu)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
      -location [list $x [expr {$y0 / double($dbu)}]] -buffer_name channel_repeater_[incr repeaters]
  }
}

# PARTITION OUTPUTS TO SOUTH PORTS
# A partition output whose pin stands more than 100 um above its south port buffer and within
# 20 um of the channel (the slices' two top scan outputs on their east edges) gets a repeater in
# the channel beside its pin. The slices' gaps have no rows, so repair_design could only buffer
# such a net at its south end, and the partition's own port driver then drove the whole run: in
# the fourth closure pass's top, scan_out[10] and [11] of the east slice, 124 um and more from
# their pins to the south row, reached 371.6 ps and 341.0 ps of slew at SS after the ECO's route
# (limit 320 ps). Pins lower down keep the partition's driver, which drove 117 um within the limit.
set far_pin 100.0
set near_channel 20.0
set output_repeaters 0
foreach bterm [$block getBTerms] {
  set inst [port_buffer $bterm]
  if { $inst eq {} || [[$bterm getBBox] yCenter] > $slice_bottom || [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq [[$bterm getNet] getName] } {
      continue
    }
    set driver {}
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] && [[[$other getInst] getMaster] isBlock] } {
        set driver $other
      }
    }
    if { $driver eq {} } {
      continue
    }
    set pin_x [[$driver getBBox] xCenter]
    set pin_y [[$driver getBBox] yCenter]
    if { ($pin_y - [[$inst getBBox] yMin]) / double($dbu) < $far_pin || ($y0 - $pin_y) / double($dbu) > $near_channel } {
      continue
    }
    set sites [expr {([[[ord::get_db] findMaster BUFx4_ASAP7_75t_R] getWidth] + $site_width - 1) / $site_width}]
    set target [expr {max(0, min($count - $sites, ($pin_x - $x0) / $site_width - $sites))}]
    set first [nearest_free $row $target $sites $count]
    if { $first eq {} } {
      utl::warn FLW 2 "No free channel site for the repeater of [$net getName]."
      continue
    }
    claim $row $first $sites
    set x [expr {($x0 + $first * $site_width) / double($dbu)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
      -location [list $x [expr {$y0 / double($dbu)}]] -buffer_name channel_repeater_[incr repeaters]
    incr output_repeaters
  }
}
puts "Channel repeaters beside far partition outputs: $output_repeaters"

# Setup repair before legalization removed a quarter of them again, so they are kept. A cell
# that is not to be touched is skipped by global_connect, so they get their supply first.
if { $repeaters } {
  global_connect
  set_dont_touch [get_cells channel_repeater_*]
}
puts "Channel repeaters above south ports: $repeaters"
