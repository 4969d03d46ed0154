set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]

# EARLY OFFSETS
# In ps before the registers' mean arrival: the aim at the slow corner and the least
# at the fast one. The write clock's offset covers the macro's hold on the write pins.
set target_offset(wclk) 90
set least_fast_offset(wclk) 50
set target_offset(rclk) 0
set least_fast_offset(rclk) -1000

proc arrival_ps {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk $corner]} {
    error "No clk arrival at $pin_name: $times"
  }
  return [expr {1e12 * [dict get $times clk $corner]}]
}

proc driver_pin_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# REGISTER ARRIVAL
foreach corner {slow fast} {
  set register_mean($corner) [expr {[mean_clock_arrival clk $corner] * [sta::time_ui_sta 1] * 1e12}]
}
puts [format "Register clock arrival: %.1f ps slow, %.1f ps fast" $register_mean(slow) $register_mean(fast)]

# TREE AHEAD OF THE CLOCK GATES
# Only nets up to the gates qualify, because a macro pin behind a gate would stop with it.
set tree_nets {}
set open [list [[$block findBTerm clk] getNet]]
while {[llength $open]} {
  set net [lindex $open 0]
  set open [lrange $open 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    # The tree builder's dummy loads have no output net.
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend open $output
    }
  }
}
foreach net $tree_nets {
  set driver [driver_pin_name $net]
  foreach corner {slow fast} {
    set net_arrival($net,$corner) [expr {[string match */* $driver] ? [arrival_ps $driver $corner] : 0.0}]
  }
}

# ONE BUFFER A MACRO CLOCK PIN
# Each pin gets a buffer beside it, first fed from the nearest tree net, so that the
# buffer and wire delay can be measured before the source net is chosen.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $buffer_master [$inst getName]_${pin}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block [$inst getName]_${pin}]
    $net setSigType CLOCK
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    set nearest ""
    set best_distance 1e12
    foreach tree_net $tree_nets {
      foreach tree_iterm [$tree_net getITerms] {
        lassign [$tree_iterm getAvgXY] found tree_x tree_y
        set distance [expr {abs($tree_x - $x) + abs($tree_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set nearest $tree_net
        }
      }
    }
    [$buffer findITerm A] connect $nearest
    lappend macro_pins [list [$inst getName]/$pin $pin $buffer $nearest]
  }
}
global_connect
estimate_parasitics -placement
report_worst_slack -max

# SOURCE NET BY ARRIVAL
# The wire from the source net to the buffer differs from net to net, so each choice is
# measured and the next one predicted from it. After a few rounds the best measured net
# of each pin is kept.
proc choice_error {target least_fast slow_offset fast_offset} {
  if {$fast_offset < $least_fast + 5} {
    return 1e6
  }
  return [expr {abs($slow_offset - $target)}]
}

set measured {}
for {set round 0} {$round < 8} {incr round} {
  foreach entry $macro_pins {
    lassign $entry pin_name pin buffer
    set source [[$buffer findITerm A] getNet]
    foreach corner {slow fast} {
      set offset($corner) [expr {$register_mean($corner) - [arrival_ps $pin_name $corner]}]
      set added($corner) [expr {$register_mean($corner) - $net_arrival($source,$corner) - $offset($corner)}]
    }
    dict set measured $pin_name $source [choice_error $target_offset($pin) $least_fast_offset($pin) $offset(slow) $offset(fast)]
    set best $source
    set best_error 1e12
    foreach net $tree_nets {
      if {[dict exists $measured $pin_name $net]} {
        set error [dict get $measured $pin_name $net]
      } else {
        set error [choice_error $target_offset($pin) $least_fast_offset($pin) \
          [expr {$register_mean(slow) - $net_arrival($net,slow) - $added(slow)}] \
          [expr {$register_mean(fast) - $net_arrival($net,fast) - $added(fast)}]]
      }
      if {$error < $best_error} {
        set best_error $error
        set best $net
      }
    }
    if {$round == 7} {
      set best [lindex [lsort -real -stride 2 -index 1 [dict get $measured $pin_name]] 0]
    }
    if {$best ne $source} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
    }
  }
  estimate_parasitics -placement
  report_worst_slack -max
}

# OFFSETS AS BUILT
foreach entry $macro_pins {
  lassign $entry pin_name pin
  set slow_offset [expr {$register_mean(slow) - [arrival_ps $pin_name slow]}]
  set fast_offset [expr {$register_mean(fast) - [arrival_ps $pin_name fast]}]
  puts [format "Macro clock %-28s early by %6.1f ps slow, %6.1f ps fast" $pin_name $slow_offset $fast_offset]
  if {$pin eq "wclk" && $fast_offset < $least_fast_offset(wclk)} {
    error "$pin_name is early by only [format %.1f $fast_offset] ps at the fast corner"
  }
}

# READ CLOCK TRIM
# Timing repair and legalization move the registers' mean arrival after the sources above are
# chosen: in the seventh closure pass's slice from 309.0 to 327.6 ps at the slow corner. Its
# routed read clocks then arrived 9 to 74 ps ahead of the slice's register mean in flat timing
# (runs/seventh_pass.rst), and the earliest of them set the flat skew, 114.1 ps on the trial
# with the slice gaps, over its 100 ps limit. Some read clocks have no later tree net ahead of
# the gates near them. post_cts.tcl therefore calls this after timing repair and legalization:
# a read clock still early by more than the tolerance gets a buffer in series ahead of its own
# buffer, one a round, until it is within. The write clocks stay early on purpose.
proc trim_read_clocks {} {
  set block [ord::get_db_block]
  set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set tolerance 8.0
  set pads 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set mean [expr {[mean_clock_arrival clk slow] * [sta::time_ui_sta 1] * 1e12}]
    set added 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set pin_name [$inst getName]/rclk
      set offset [expr {$mean - [arrival_ps $pin_name slow]}]
      if {$offset <= $tolerance} {
        continue
      }
      set buffer [$block findInst [$inst getName]_rclk_buffer]
      if {$buffer eq "NULL"} {
        error "No read clock buffer for $pin_name"
      }
      set input [$buffer findITerm A]
      set source [$input getNet]
      set pad [odb::dbInst_create $block $pad_master [$inst getName]_rclk_pad$round]
      lassign [$buffer getLocation] x y
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      set net [odb::dbNet_create $block [$inst getName]_rclk_pad_net$round]
      $net setSigType CLOCK
      [$pad findITerm A] connect $source
      [$pad findITerm Y] connect $net
      $input disconnect
      $input connect $net
      incr added
      incr pads
    }
    if {$added == 0} {
      break
    }
  }
  global_connect
  estimate_parasitics -placement
  set mean [expr {[mean_clock_arrival clk slow] * [sta::time_ui_sta 1] * 1e12}]
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin_name [$inst getName]/rclk
    set offset [expr {$mean - [arrival_ps $pin_name slow]}]
    set worst [expr {max($worst, $offset)}]
    puts [format "Read clock %-28s early by %6.1f ps slow after trim" $pin_name $offset]
  }
  puts [format "Read clock trim: %d buffers, register mean %.1f ps slow" $pads $mean]
  if {$worst > $tolerance} {
    error [format "A read clock is still early by %.1f ps after the trim" $worst]
  }
  return $pads
}
