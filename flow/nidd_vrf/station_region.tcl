# DISPATCH STATION AT THE CHANNEL'S CENTRE
# Control's select outputs leave its south edge between x 131 and 160 um, and the dispatch ports
# stand on the south edge within a few um of the die's centre, so the station belongs in the
# channel between them. Left to the global placer, its 245 registers spread over the whole
# channel and both flanks: in the fifth closure pass's top, the opcode entries stood in the east
# flank (x 285 to 320 um), so the read pointer's fanout crossed 135 um of channel to reach their
# head multiplexers, whose outputs crossed it back to the centre before the 143 um drop to the
# ports (dsp_opcode[6]: +23.3 ps after the ECO's second pass, and -11.4 ps in the trial with
# the late-register rule). The leaf of the channel's clock tree that served those registers also
# reached 200 um and arrived 100 ps after the register mean.
# The station's registers and every gate on the way from them to a dispatch output therefore
# form a group whose region spans the channel's rows over the die's centre, for the global
# placer only (port_buffers.tcl removes it before legalization). The region is inclusive:
# other cells may stand in it too. On the trial of this layout (the fifth pass's partition
# views), the station's registers stood between x 98 and 221 um; the top's worst setup on
# global routes went from -9.6 ps (dsp_lane_mask[0]) to +0.8 ps, and after the clock tree no
# register of the top arrived more than 50 ps after their mean at SS (124 had before).
set station_half_width 60.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc station_is_register { inst } {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# The gates in the fan-in of the dispatch outputs, back to the first register.
set members {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] ne "OUTPUT" || ![string match dsp_* $name] || [string match dsp_operand* $name] } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set front [list $net]
  set seen_nets [dict create]
  while { [llength $front] } {
    set next {}
    foreach net $front {
      if { [dict exists $seen_nets [$net getName]] } {
        continue
      }
      dict set seen_nets [$net getName] 1
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      lappend members $inst
      if { [station_is_register $inst] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
}
# Every register of the station.
foreach inst [$block getInsts] {
  if { [string first u_dispatch_station. [$inst getName]] == 0 } {
    lappend members $inst
  }
}
set members [lsort -unique $members]

# The channel's rows, between the slices' tops and control's bottom.
set slice_top 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "vrf_slice" } {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
  } elseif { $master eq "vrf_ctrl" } {
    set ctrl_bottom [[$inst getBBox] yMin]
  }
}
# The rows are cut around the partitions later, a halo away from them.
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set low {}
set high {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  set top [expr {$y + [[$row getSite] getHeight]}]
  if { $y >= $slice_top + $halo && $top <= $ctrl_bottom - $halo } {
    if { $low eq {} || $y < $low } {
      set low $y
    }
    if { $high eq {} || $top > $high } {
      set high $top
    }
  }
}
if { $low eq {} } {
  utl::error FLW 21 "No rows in the channel for the dispatch station."
}
# The region's sides stand on the rows' sites, since the detailed placer's improvement step
# stops (DPL-0400) on a region edge between two sites.
set row [lindex [$block getRows] 0]
set row_x [lindex [$row getOrigin] 0]
set site_width [[$row getSite] getWidth]
set centre [expr {[[$block getDieArea] xCenter]}]
set half [expr {round($station_half_width * $dbu)}]
set west [expr {$row_x + int(ceil(double($centre - $half - $row_x) / $site_width)) * $site_width}]
set east [expr {$row_x + int(floor(double($centre + $half - $row_x) / $site_width)) * $site_width}]

set region [odb::dbRegion_create $block dispatch_station]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $west $low $east $high
set group [odb::dbGroup_create $region dispatch_station]
set area 0.0
foreach inst $members {
  $group addInst $inst
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set region_area [expr {double($east - $west) * ($high - $low) / double($dbu * $dbu)}]
puts [format "Dispatch station region: %d cells, %.1f um2, in x %.1f to %.1f um, y %.2f to %.2f um (%.0f%% of %.1f um2)" \
  [llength $members] $area [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] \
  [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [expr {100.0 * $area / $region_area}] $region_area]
