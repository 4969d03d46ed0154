set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell BUFx2_ASAP7_75t_R

# The dispatch station's region (station_region.tcl) has served the global placer, which is
# what spread the station. It goes before legalization: with it, the detailed placer's
# improvement step stopped (DPL-0400) and so did its placement check (a range error).
set region [$block findRegion dispatch_station]
if { $region ne "NULL" } {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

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

# BROADCAST NETS TO THE SLICES
# A net that reaches slices on both sides of the die's centre runs along the south strip.
# - The write-back bank and row inputs reach only the four slices' pins. Their port buffers
#   become BUFx6f and drive a BUFx6f repeater for each side, midway between that side's slice
#   pins; the placer's buffers on those nets go, and the three cells are kept from later
#   repair. In the fifth closure pass's top, wb_row[1]'s port buffer (BUFx3) alone drove pins
#   up to 160 um away: 326.5 ps of slew at SS after the ECO (limit 320 ps), and -36.5 ps of
#   setup in flat timing at SS into the east slice's store_row[1], while the top's own timing,
#   through the slices' views, read the path as met, so that no repair buffered it. On the
#   global routes of that top and of this layout's trial, the segment from wb_row[1] to the
#   east slice's pin took 183.6 ps with 351.9 ps of slew at the pin, and 165.1 ps with 52.0 ps.
# - A gate above the south strip that is fed by a south input port moves beside that port's
#   buffer, and the placer's buffers on both sides of it go, so that repair buffers its nets
#   again from there. With the dispatch station in the channel, the placer had put
#   dispatch_take's gate (dsp_valid and dsp_ready) there too, 140 um above the slices' pins,
#   and the top's timing on global routes read -14.2 ps into the east slice.
# The others are left to repair: write_accept, whose gate already stands in the strip, and the
# nets from above it (the reset, scan_en and test_mode).
set broadcast_cell BUFx6f_ASAP7_75t_R
set slice_bottom {}
set slice_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "vrf_slice" } {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
    set slice_bottom [[$inst getBBox] yMin]
  }
}
set south_rows {}
foreach entry $rows {
  if { [lindex $entry 2] + [lindex $entry 5] <= $slice_bottom } {
    lappend south_rows $entry
  }
}
set ::broadcast_row [lindex [lsort -integer -index 2 $south_rows] end]
set die_box [$block getDieArea]
set die_centre [expr {([$die_box xMin] + [$die_box xMax]) / 2}]

proc is_buffer { inst } {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Puts an instance on the free site of the broadcast row nearest x (in database units).
proc place_in_row { inst x } {
  lassign $::broadcast_row row x0 y0 site_width count height
  set sites [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
  set target [expr {max(0, min($count - $sites, ($x - $x0) / $site_width))}]
  set first [nearest_free $row $target $sites $count]
  if { $first eq {} } {
    utl::error FLW 4 "No free south-strip site for [$inst getName]."
  }
  claim $row $first $sites
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x0 + $first * $site_width}] $y0
  $inst setPlacementStatus PLACED
}

# The input port of which an instance is the buffer, or nothing.
proc port_buffer_of_input { inst } {
  set input [$inst findITerm A]
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    return {}
  }
  foreach bterm [[$input getNet] getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return {}
}

# The output pin of an instance.
proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

# The buffers below a net that the global placer's timing repair inserted, and the slice pins
# that they reach, by side.
proc buffer_tree { net centre } {
  set buffers {}
  set sides [dict create]
  set front [list $net]
  while { [llength $front] } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { [[$load getMaster] getName] eq "vrf_slice" } {
          set box [$load getBBox]
          dict lappend sides [expr {[$box xMin] + [$box xMax] < 2 * $centre ? "west" : "east"}] $iterm
        } elseif { [is_buffer $load] && [string match place* [$load getName]] } {
          lappend buffers $load
          set output [[output_of $load] getNet]
          if { $output ne "NULL" } {
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  return [list $buffers $sides]
}

# A net's south input port, through the placer's buffers: the port's buffer and the buffers
# between it and the net, or nothing.
proc south_port_chain { net slice_bottom } {
  set chain {}
  for {set depth 0} {$depth < 5} {incr depth} {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![is_buffer [$driver getInst]] } {
      return {}
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    if { $input eq "NULL" } {
      return {}
    }
    foreach bterm [$input getBTerms] {
      if { [$bterm getIoType] eq "INPUT" && [[$bterm getBBox] yCenter] < $slice_bottom } {
        return [list $inst $chain]
      }
    }
    if { ![string match place* [$inst getName]] } {
      return {}
    }
    lappend chain $inst
    set net $input
  }
  return {}
}

# Removes the placer's buffers that a list names, and checks that exactly those went.
proc remove_placer_buffers { insts owner } {
  if { [llength $insts] == 0 } {
    return 0
  }
  # remove_buffers strips every buffer of the design when its argument matches nothing, so it
  # gets the names, and the count of buffers is checked after it.
  set block [ord::get_db_block]
  set names [lsort -unique [lmap inst $insts {$inst getName}]]
  set before [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^BUF}]]
  remove_buffers {*}$names
  set after [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^BUF}]]
  if { $before - $after != [llength $names] } {
    utl::error FLW 6 "remove_buffers took [expr {$before - $after}] buffers for the [llength $names] of $owner."
  }
  return [llength $names]
}

# Sources: the top's gates and registers, and the input ports' buffers.
set broadcasts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  if { [is_buffer $inst] && [port_buffer_of_input $inst] eq {} } {
    continue
  }
  set output [output_of $inst]
  if { $output eq {} || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL" } {
    continue
  }
  lassign [buffer_tree [$output getNet] $die_centre] buffers sides
  if { [dict size $sides] == 2 } {
    lappend broadcasts [list $inst $buffers]
  }
}

set moved_gates 0
set removed 0
set broadcast_repeaters 0
set kept {}
foreach entry $broadcasts {
  lassign $entry source buffers
  set port [port_buffer_of_input $source]
  if { $port ne {} } {
    # A south input port's buffer whose tree reaches only slice pins: the placer's buffers go,
    # and the port buffer and a repeater for each side drive the pins.
    if { [[$port getBBox] yCenter] >= $slice_bottom } {
      continue
    }
    set others 0
    foreach net [concat [list [[output_of $source] getNet]] [lmap inst $buffers {[output_of $inst] getNet}]] {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if { [$iterm isInputSignal] && [[$load getMaster] getName] ne "vrf_slice" && [lsearch -exact $buffers $load] < 0 } {
          incr others
        }
      }
    }
    if { $others } {
      puts "Broadcast from [$port getName] left to repair: $others loads besides the slices"
      continue
    }
    incr removed [remove_placer_buffers $buffers [$source getName]]
    if { [[$source getMaster] getName] ne $broadcast_cell } {
      replace_cell [get_cells [$source getName]] $broadcast_cell
    }
    lappend kept [$source getName]
    set net [[output_of $source] getNet]
    dict for {side pins} [lindex [buffer_tree $net $die_centre] 1] {
      if { [llength $pins] < 2 } {
        continue
      }
      set sum 0
      set names {}
      foreach iterm $pins {
        set sum [expr {$sum + [[$iterm getBBox] xCenter]}]
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      lassign $::broadcast_row row x0 y0 site_width count height
      set sites [expr {([[[ord::get_db] findMaster $broadcast_cell] getWidth] + $site_width - 1) / $site_width}]
      set target [expr {max(0, min($count - $sites, ($sum / [llength $pins] - $x0) / $site_width))}]
      set first [nearest_free $row $target $sites $count]
      if { $first eq {} } {
        utl::error FLW 3 "No free south-strip site for the $side repeater of [$net getName]."
      }
      claim $row $first $sites
      set x [expr {($x0 + $first * $site_width) / double($dbu)}]
      insert_buffer -buffer_cell $broadcast_cell -net [get_nets [$net getName]] -load_pins [get_pins $names] \
        -location [list $x [expr {$y0 / double($dbu)}]] -buffer_name broadcast_repeater_[incr broadcast_repeaters]
      lappend kept broadcast_repeater_$broadcast_repeaters
    }
  } elseif { ![is_buffer $source] && [[$source getBBox] yMin] >= $slice_bottom } {
    # A gate above the south strip, fed by a south input port: it moves beside that port's
    # buffer, and the placer's buffers on both sides of it go, so that repair buffers its
    # nets again from there.
    foreach iterm [$source getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set feed [south_port_chain [$iterm getNet] $slice_bottom]
      if { $feed eq {} } {
        continue
      }
      lassign $feed port_inst chain
      set box [$port_inst getBBox]
      place_in_row $source [expr {([$box xMin] + [$box xMax]) / 2}]
      incr removed [remove_placer_buffers [concat $buffers $chain] [$source getName]]
      incr moved_gates
      puts "Broadcast gate [$source getName] ([[$source getMaster] getName]) moved beside [$port_inst getName]"
      break
    }
  }
}
# A cell that is not to be touched is skipped by global_connect, so they get their supply first.
if { [llength $kept] } {
  global_connect
  set_dont_touch [get_cells $kept]
}
puts "Broadcasts to the slices: [llength $broadcasts], gates moved beside their south ports: $moved_gates, placer buffers removed: $removed, repeaters: $broadcast_repeaters"

# DETOURED CHAINS TO SOUTH OUTPUTS
# The timing-driven global placer keeps the buffers of its virtual repairs from an early
# iteration (overflow 0.63, 227 buffers on the twelfth closure pass's top), and the crowded
# centre of the channel then pushed some of them towards its ends. In that top, 34 dispatch
# outputs ran through such buffers: dsp_opcode[14] left its multiplexer at x 177 um, passed
# buffers at 193, 258 and 315 um and came back to its channel repeater at 169 um, and missed
# setup by 113.5 ps at SS. So the chain from a south output's port buffer back to its first gate
# above the slices, through the placer's buffers that each drive the next alone, loses those
# buffers when one of them stands more than detour_margin outside the span in x of the gate and
# the port buffer. The channel repeaters below and repair_design then buffer the net again along
# the straight path.
proc box_x_centre { box } {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set detour_margin 20.0
set detoured 0
set detour_buffers {}
foreach bterm [$block getBTerms] {
  set inst [port_buffer $bterm]
  if { $inst eq {} || [$bterm getIoType] ne "OUTPUT" || [[$bterm getBBox] yCenter] > $slice_bottom } {
    continue
  }
  set chain {}
  set gate {}
  set net [[$inst findITerm A] getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [llength [$net getITerms]] != 2 } {
      break
    }
    set source [$driver getInst]
    if { [is_buffer $source] && [string match place* [$source getName]] } {
      lappend chain $source
      set net [[$source findITerm A] getNet]
      continue
    }
    if { ![[$source getMaster] isBlock] && [[$source getBBox] yMin] >= $slice_top } {
      set gate $source
    }
    break
  }
  if { $gate eq {} || [llength $chain] == 0 } {
    continue
  }
  set gate_x [box_x_centre [$gate getBBox]]
  set port_x [box_x_centre [$inst getBBox]]
  set low [expr {min($gate_x, $port_x) - $detour_margin * $dbu}]
  set high [expr {max($gate_x, $port_x) + $detour_margin * $dbu}]
  set far {}
  foreach buffer $chain {
    set x [box_x_centre [$buffer getBBox]]
    if { $x < $low || $x > $high } {
      lappend far [format "%s at %.1f um" [$buffer getName] [expr {$x / double($dbu)}]]
    }
  }
  if { [llength $far] == 0 } {
    continue
  }
  puts [format "Detoured chain of %s: gate %s at %.1f um, port buffer at %.1f um, %s" [$bterm getName] \
    [$gate getName] [expr {$gate_x / double($dbu)}] [expr {$port_x / double($dbu)}] [join $far ", "]]
  lappend detour_buffers {*}$chain
  incr detoured
}
set detour_removed [remove_placer_buffers $detour_buffers "the detoured south output chains"]
puts "Detoured south output chains: $detoured, placer buffers removed: $detour_removed"

# CHANNEL REPEATERS
# A south port whose logic lies above the slices gets a repeater in the channel, straight above
# its port buffer. The jump over the slice is then one straight stage, and repair_design buffers
# the rest along the channel's rows. Left to itself it put those repeaters over the slices,
# where legalization pulled them to either end and left stages of 300 um.
# slice_top and slice_bottom are those of the broadcast section above.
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
    # An output port's logic, or an input port's loads, above the slices. For an input port,
    # only the loads above the slices go behind the repeater: a gate in the south strip stays
    # on the port buffer.
    set north 0
    set loads {}
    foreach other [$net getITerms] {
      if { [[[$other getInst] getBBox] yMin] > $slice_top } {
        set north 1
        if { [$other isInputSignal] } {
          lappend loads [[$other getInst] getName]/[[$other getMTerm] getName]
        }
      }
    }
    if { !$north } {
      continue
    }
    set load_pins {}
    if { [$bterm getIoType] eq "INPUT" } {
      set load_pins [list -load_pins [get_pins $loads]]
    }
    set sites [expr {([[[ord::get_db] findMaster BUFx4_ASAP7_75t_R] getWidth] + $site_width - 1) / $site_width}]
    set target [expr {max(0, min($count - $sites, ([[$inst getBBox] xMin] - $x0) / $site_width))}]
    set first [nearest_free $row $target $sites $count]
    claim $row $first $sites
    set x [expr {($x0 + $first * $site_width) / double($dbu)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] {*}$load_pins \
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
