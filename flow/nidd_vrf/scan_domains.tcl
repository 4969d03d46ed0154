# SCAN CHAINS BY CLOCK
# The top's chains are stitched by location (flow/scan/stitch_chains.tcl), and the AXI
# registers on the divided clock lay among the clk registers of the same strips. Each hop
# between the two clocks is a hold check at the divider's skew: the routed trial missed
# hold by 44.5 ps at FF on scan inputs between axi_clk and clk registers. Each chain is
# therefore reordered, clk registers first and then the divided clock's, each in its
# stitched order, so that a chain crosses once and from clk to axi_clk. A two-corner session
# gives the divided clock the slow corner's source latency at the fast corner too, which
# makes the hold check of that hop look harder than it is, so its repair errs on the safe side.
source $::env(REPO_DIR)/flow/scan/stitch_chains.tcl

set block [ord::get_db_block]
# Hook scripts run inside a procedure, so the pattern that a procedure reads is global.
set ::scan_divider_pattern *u_clock_divider*u_gate*

proc scan_input_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

proc divided {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  return [expr {$driver ne "NULL" && [string match $::scan_divider_pattern [[$driver getInst] getName]]}]
}

set report_lines {}
set crossings 0
set chain 0
foreach bterm [port_bits $block scan_in] {
  if {$chain >= $::env(SCAN_CHAINS)} {
    break
  }
  set members {}
  set net [$bterm getNet]
  while {[set iterm [scan_input_of $net]] ne ""} {
    set inst [$iterm getInst]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $members] == 0} {
    utl::error FLW 930 "scan chain $chain has no registers"
  }
  set clk_members {}
  set divided_members {}
  foreach inst $members {
    if {[divided $inst]} {
      lappend divided_members $inst
    } else {
      lappend clk_members $inst
    }
  }
  set order [concat $clk_members $divided_members]
  if {[llength $clk_members] && [llength $divided_members]} {
    incr crossings
    # The chain's end: the first cell after the last register, found back from scan_out
    # through its port buffer and the inverter of an odd chain.
    set scan_out [lindex [port_bits $block scan_out] $chain]
    set end_load ""
    set net [$scan_out getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set cell [$driver getInst]
      if {$cell in $members} {
        break
      }
      set end_load [$cell findITerm A]
      set net [$end_load getNet]
    }
    if {$end_load eq "" || [$end_load getNet] ne [[[lindex $members end] findITerm QN] getNet]} {
      utl::error FLW 931 "scan chain $chain does not end on its last register"
    }
    set previous [$bterm getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $end_load disconnect
    $end_load connect $previous
  }
  set position 0
  foreach inst $order {
    incr position
    lappend report_lines "$chain $position [$inst getName] [expr {($position - 1) % 2}]"
  }
  puts [format "Scan chain %d: %d clk and %d axi_clk registers" $chain [llength $clk_members] [llength $divided_members]]
  incr chain
}

set stream [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $stream "chain position instance inverted"
foreach line $report_lines {
  puts $stream $line
}
close $stream
puts "Scan chains crossing from clk to axi_clk: $crossings"
