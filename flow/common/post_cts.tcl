# CLOCK PORT REPEATER
# The tree's root lands near the middle of the block, and the port's driver would otherwise
# drive the whole way to it. A strong buffer 2 um inside the pin takes that wire.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $microns}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $microns}]
set die_x1 [expr {[$die xMax] / double($microns)}]
set die_y1 [expr {[$die yMax] / double($microns)}]
set port_x [expr {min(max($port_x, 2.0), $die_x1 - 2.0)}]
set port_y [expr {min(max($port_y, 2.0), $die_y1 - 2.0)}]
insert_buffer -net [[$clock_port getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_R \
  -location [list $port_x $port_y] -buffer_name clk_port_buffer -net_name clk_port

# CONSTRAINTS ON THE BUILT TREE
# Port delays count from a register at the mean clock arrival, so they follow the padding below.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# FAR CLOCK SINKS
# The builder's clusters leave some registers far from their buffer, with slow edges and
# late arrivals (the slice's store registers, control's decay timer). Where a leaf's edge is
# slower than 45 ps at the slow corner, its registers beyond 20 um are moved in groups to a
# buffer of their own beside them. The buffer is fed from the old driver's input when that
# driver is at the deepest level of its tree, so that the registers keep their depth, and
# from the old net itself where the net is a level short. The ungated tree's deepest leaves
# are left alone, because a buffer there came out 80 ps late in the slice, fed from either
# net.
set slew_limit 45.0
set far_limit 20.0
set group_size 20.0
set far_master BUFx12_ASAP7_75t_R

proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc buffer_depth {inst} {
  set depth 0
  while {$inst ne "" && [is_tree_buffer $inst]} {
    incr depth
    set inst [net_driver [[$inst findITerm A] getNet]]
  }
  return [list $depth $inst]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![is_tree_buffer $driver]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_tree_buffer $inst] && ![[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    continue
  }
  lassign [buffer_depth $driver] depth root
  set deepest($root) [expr {max($depth, [info exists deepest($root)] ? $deepest($root) : 0)}]
  set slew 0.0
  foreach iterm $sinks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$slew > $slew_limit} {
    lappend leaf_nets [list $net $driver $depth $root $sinks]
  }
}

set far_buffers 0
set far_registers 0
foreach entry $leaf_nets {
  lassign $entry net driver depth root sinks
  if {$root eq "" && $depth == $deepest($root)} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $far_limit} {
      lappend far [list $iterm $x $y]
    }
  }
  set feed [expr {$depth < $deepest($root) ? $net : [[$driver findITerm A] getNet]}]
  while {[llength $far]} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {[microns [expr {abs($x - $first_x) + abs($y - $first_y)}]] <= $group_size} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $far_master] clock_far_$far_buffers]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block clock_far_net_$far_buffers]
    $group_net setSigType CLOCK
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $group_net
      incr far_registers
    }
    [$buffer findITerm Y] connect $group_net
    [$buffer findITerm A] connect $feed
    incr far_buffers
  }
}
estimate_parasitics -placement
puts "Far clock sinks: $far_registers registers moved to $far_buffers buffers"

# MACRO CLOCKS
source $::env(REPO_DIR)/flow/common/macro_clocks.tcl

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# READ CLOCK TRIM
# After repair the registers' mean is where it stays, so the read clocks are trimmed to it
# (macro_clocks.tcl). Their later edge takes hold margin from the macros' read inputs, which
# are repaired again.
if {[trim_read_clocks] > 0} {
  repair_timing_helper -hold
  detailed_placement
  check_placement -verbose
  global_connect
}

# ROOT PADDING
# Every partition brings its registers' mean clock arrival up to one target, so that the top's
# H-tree can tap the slice and control alike. The target is the slice's own tree, which needs
# no padding. Padding shifts every register and macro pin alike, so it comes after timing
# repair, whose hold buffers moved the slice's mean by 22 ps in legalization. Pads go in
# after the clock port repeater, each new one ahead of the last. The first drives the wire
# to the tree's root, and the later ones are steps of about 15 ps.
# RVT pads gained 0.51 ps at the fast corner for each ps at the slow one, against 0.58 in
# the trees, so the pads are LVT and SLVT, whose ratios are 0.60 and 0.58.
set register_target(slow) 335.0
set register_target(fast) 190.0

proc register_mean_ps {corner} {
  return [expr {[mean_clock_arrival clk $corner] * [sta::time_ui_sta 1] * 1e12}]
}

estimate_parasitics -placement
set repeater [[lindex [[$clock_port getNet] getITerms] 0] getInst]
lassign [$repeater getLocation] repeater_x repeater_y
set pads 0
set half_step 10.0
set mean_slow [register_mean_ps slow]
while {$register_target(slow) - $mean_slow > $half_step && $pads < 30} {
  set root_net [[$repeater findITerm Y] getNet]
  set pad_master [expr {$pads == 0 ? "BUFx12_ASAP7_75t_L" : "BUFx2_ASAP7_75t_SL"}]
  insert_buffer -net [$root_net getName] -buffer_cell $pad_master \
    -location [list [ord::dbu_to_microns $repeater_x] [ord::dbu_to_microns $repeater_y]] \
    -buffer_name clock_root_pad_$pads -net_name clock_root_pad_net_$pads
  [[$repeater findITerm Y] getNet] setSigType CLOCK
  incr pads
  estimate_parasitics -placement
  set last $mean_slow
  set mean_slow [register_mean_ps slow]
  set half_step [expr {$pads == 1 ? 7.5 : ($mean_slow - $last) / 2}]
}
set mean_fast [register_mean_ps fast]
puts [format "Clock root padding: %d buffers, register mean %.1f ps slow, %.1f ps fast, target %.1f and %.1f ps" \
  $pads $mean_slow $mean_fast $register_target(slow) $register_target(fast)]
foreach corner {slow fast} mean [list $mean_slow $mean_fast] {
  if {abs($mean - $register_target($corner)) > 10.0} {
    puts [format "Warning: register mean at the %s corner is %+.1f ps off its target" $corner [expr {$mean - $register_target($corner)}]]
  }
}
detailed_placement
check_placement -verbose
global_connect

# TREE FIGURES
estimate_parasitics -placement
report_clock_skew
report_clock_min_period
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
