set failures {}

proc fail {item} {
  global failures
  lappend failures $item
}

# LIBRARIES
# One corner a session, as sign-off times it. A kit library of another corner would
# judge the corner's limits on the wrong delays, so it stops the report.
set corner $::env(CORNER)
set corner_tags {slow SS fast FF typical TT}
if {![dict exists $corner_tags $corner]} {
  error "CORNER is slow, fast or typical, not $corner"
}
if {[llength $::env(LIB)] == 0} {
  error "LIB names no Liberty file"
}
foreach file $::env(LIB) {
  if {[regexp {_(SS|FF|TT)_} [file tail $file] -> tag] && $tag ne [dict get $corner_tags $corner]} {
    error "$file is not a $corner library"
  }
  read_liberty $file
}

# DESIGN
read_db $::env(ODB)
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

# CONSTRAINTS AND PARASITICS
# The SDC reads its port delays from the built tree, and loads are set before the SPEF
# is read, so that they are timed with it.
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "from $::env(SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Arrivals are read from the vertices, so timing is brought up to date first.
worst_slack -max

# The SDC sets variables of its own, block among them.
set block [ord::get_db_block]
puts "clock report of [$block getName] at the $corner corner, parasitics $parasitics"
puts ""

# ARRIVALS
# Insertion delay and skew use the late arrival, as a setup check sees it. Offsets from
# the registers' mean use the midpoint of early and late arrival, the mean that the port
# budgets count from. Both are in ps, for each clock that reaches the pin on this edge.
proc clock_times {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set late [::clock_arrival::edges $vertex $edge max]
  set middle [::clock_arrival::at_vertex $vertex $edge 1]
  set times {}
  dict for {key time} $late {
    lassign $key clock corner mark
    if {$mark eq $edge && [dict exists $middle $clock $corner]} {
      dict set times $clock [list [expr {1e12 * $time}] [expr {1e12 * [dict get $middle $clock $corner]}]]
    }
  }
  return $times
}

proc find_pin {inst_name pin_name} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} $inst_name]/$pin_name]
}

set blocks {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}

# REGISTERS
# Clock gates have no active edge of their own and are left out, as are macros.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $blocks} {
    continue
  }
  set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
  if {$edge eq ""} {
    continue
  }
  set times [clock_times $pin $edge]
  if {[dict size $times] == 0} {
    incr unclocked
    continue
  }
  dict for {clock pair} $times {
    lassign $pair late middle
    lappend late_times($clock) [list $late [get_full_name $pin]]
    lappend middle_times($clock) $middle
  }
}
if {$unclocked > 0} {
  fail "$unclocked registers unclocked"
}

set insertion_limits {clk 600 axi_clk 700}
set skew_limit 100
set extremes {}
puts "clock arrival at the registers, ps"
puts [format "%-8s %9s %8s %8s %8s %8s" clock registers min mean max skew]
foreach clock [lsort [array names late_times]] {
  set sorted [lsort -real -index 0 $late_times($clock)]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set total 0.0
  foreach entry $sorted {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set count [llength $sorted]
  set skew [expr {$latest - $earliest}]
  set register_mean($clock) [expr {[tcl::mathop::+ {*}$middle_times($clock)] / $count}]
  puts [format "%-8s %9d %8.1f %8.1f %8.1f %8.1f" $clock $count $earliest [expr {$total / $count}] \
    $latest $skew]
  lappend extremes "$clock latest at $latest_pin, earliest at $earliest_pin"
  if {[dict exists $insertion_limits $clock] && $latest > [dict get $insertion_limits $clock]} {
    fail [format "%s insertion delay %.1f ps" $clock $latest]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps" $clock $skew]
  }
}
puts [join $extremes \n]
set limits {}
dict for {clock limit} $insertion_limits {
  lappend limits "$limit ps ($clock)"
}
puts "limits: insertion delay [join $limits {, }], skew $skew_limit ps"
if {![info exists register_mean(clk)]} {
  fail "clk reaches no register"
  set register_mean(clk) 0.0
}
puts ""

# CLOCK SLEW
# Every input pin of the clock network is read: tree buffers and inverters, clock gates,
# registers and macros. The figure is for the record only, because the SDC sets no clock
# slew limit and the sign-off run judges the kit's bar on clock pins.
set worst_tree 0.0
set worst_tree_pin none
set worst_clock 0.0
set worst_clock_pin none
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst_tree} {
    set worst_tree $slew
    set worst_tree_pin [get_full_name $pin]
  }
  set library_pin [$pin liberty_port]
  if {$library_pin ne "NULL" && [get_property $library_pin is_clock] && $slew > $worst_clock} {
    set worst_clock $slew
    set worst_clock_pin [get_full_name $pin]
  }
}
puts [format "clock pin slew %.1f ps at %s" $worst_clock $worst_clock_pin]
puts [format "tree pin slew  %.1f ps at %s" $worst_tree $worst_tree_pin]
puts ""

# MACRO CLOCKS
# The write clock is taken early so that it covers the macro's hold on the write pins,
# and the read clock stays on the register tree. Offsets are in ps before the mean.
set least_write_offset 50
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm wclk] ne "NULL"} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macro_lines {}
foreach entry [lsort -index 0 $macros] {
  set inst [lindex $entry 1]
  set line [format "%-24s" [$inst getName]]
  foreach pin_name {wclk rclk} {
    set pin [find_pin [$inst getName] $pin_name]
    set times [expr {$pin eq "" ? {} : [clock_times $pin rise]}]
    if {![dict exists $times clk]} {
      fail "[$inst getName]/$pin_name unclocked"
      append line [format " %10s" unclocked]
      continue
    }
    set offset [expr {$register_mean(clk) - [lindex [dict get $times clk] 1]}]
    append line [format " %10.1f" $offset]
    if {$pin_name eq "wclk" && $corner eq "fast" && $offset < $least_write_offset} {
      fail [format "%s/wclk early by %.1f ps" [$inst getName] $offset]
    }
  }
  lappend macro_lines $line
}
if {[llength $macro_lines]} {
  puts [format "%-24s %10s %10s" macro "wclk early" "rclk early"]
  puts [join $macro_lines \n]
  puts "limit: wclk at least $least_write_offset ps early at fast"
  puts ""
}

# H-TREE TAPS
# At the top, the H-tree ends at each partition's clock pin and at the tap buffers of the top
# logic and the clock divider (clock_tap_NAME), whose arrivals must lie close together. The
# tree builder grows the top logic's trees below their tap buffers, so those taps arrive at the
# buffer's output.
set tap_limit 25
set tap_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {vrf_slice vrf_ctrl}} {
    lappend tap_pins [list [$inst getName] [find_pin [$inst getName] clk]]
    continue
  }
  if {![regexp {^clock_tap_(.+)$} [$inst getName] -> tap_name] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set feeds_partition 0
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set feeds_partition 1
      }
    }
  }
  if {!$feeds_partition} {
    lappend tap_pins [list $tap_name [find_pin [$inst getName] Y]]
  }
}
set taps {}
foreach entry $tap_pins {
  lassign $entry tap_name pin
  set times [expr {$pin eq "" ? {} : [clock_times $pin rise]}]
  if {![dict exists $times clk]} {
    fail "tap $tap_name unclocked"
    continue
  }
  lappend taps [list [lindex [dict get $times clk] 1] $tap_name]
}
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {vrf_slice vrf_ctrl}} {
    incr partitions
  }
}
if {$partitions && ![llength $taps]} {
  fail "no H-tree tap buffer found"
}
if {[llength $taps]} {
  set taps [lsort -real -index 0 $taps]
  foreach tap $taps {
    puts [format "tap %-16s %8.1f ps" [lindex $tap 1] [lindex $tap 0]]
  }
  set spread [expr {[lindex $taps end 0] - [lindex $taps 0 0]}]
  set span "[lindex $taps 0 1] to [lindex $taps end 1]"
  puts [format "tap spread %.1f ps from %s (limit %d ps)" $spread $span $tap_limit]
  if {$spread > $tap_limit} {
    fail [format "tap spread %.1f ps from %s" $spread $span]
  }
  puts ""
}

# HOLD BUFFERS
# The flow's hold repair names its buffers hold<number>.
set hold_limit 10.0
set hold_count 0
set hold_area 0.0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap] ||
      [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cell_area == 0} {
  error "no standard cells in $::env(ODB)"
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers %d, %.1f of %.1f um2 standard-cell area, %.2f%% (limit under %.0f%%)" \
  $hold_count $hold_area $cell_area $hold_share $hold_limit]
if {$hold_share >= $hold_limit} {
  fail [format "hold buffers %.2f%% of cell area" $hold_share]
}

if {[llength $failures]} {
  puts "CLOCK REPORT FAIL: [join $failures {, }]"
  exit 1
}
puts "CLOCK REPORT PASS"
