# ECO PROCEDURES
# Shared by eco.tcl and eco_route.tcl (sourced through eco_session.tcl).

proc report_figures {stage} {
  puts "ECO FIGURES $stage"
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 3 -digits 1
  }
  foreach {check side} {setup max hold min} {
    puts [format "%s WNS %.1f TNS %.1f endpoints %d" $check \
      [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
  }
  # The fanout count crashes this OpenROAD build (CheckFanouts), so fanout is left to sign-off.
  puts "slew violations [sta::max_slew_violation_count]"
  puts "capacitance violations [sta::max_capacitance_violation_count]"
  set worst_clock_slew 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set worst_clock_slew [expr {max($worst_clock_slew, [get_property $pin slew_max])}]
  }
  puts [format "worst register clock slew %.1f" $worst_clock_slew]
  set cell_area 0.0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_physical_only_master $master] || [$master isBlock]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "hold buffers %.2f um2, %.2f%% of cell area %.1f um2" $hold_area \
    [expr {100.0 * $hold_area / $cell_area}] $cell_area]
}

# REROUTING
# A clock net that is routed again loses the tree's non-default rule (double spacing). Among
# the kept wires it found no room: the third rebuild's slice held at 533 violations, 133 of
# them on 22 clock nets that all carried the rule, through a reroute of the nets at the
# violations and one of the whole block. The same database, with the rule taken off those 22
# nets and the 220 nets at the violations routed again, routed clean in 30 minutes. The
# clock-pin slew and the skew are judged on the extracted wires at sign-off.
proc reroute {net} {
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts "Non-default rule taken off [$net getName]"
    $net setNonDefaultRule NULL
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}

# A new or moved cell can take the access point of a neighbour's pin, and the router then
# stops with DRT-1231 on a net that was not touched (control's decode registers). The signal
# nets of every cell within a few sites of the given cells are then routed again too. Their
# clock nets keep their wires: a leaf net routed again reaches every register on it, and
# without the tree's rule it moves their clock arrivals. In the eighth closure pass the slice's
# ECO routed its clock nets again this way and in a whole-block reroute, and its tree's upper
# nets came out 10 to 30% heavier (the port buffer's net 17.0 against 22.2 fF), its registers
# 15 to 19 ps later at SS, and hold went from +5.0 ps on estimates to -3.5 ps at FF.
proc reroute_neighbours {cells sites} {
  global block
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_cells [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      dict lappend row_cells [[$inst getBBox] yMin] $inst
    }
  }
  set reach [expr {$sites * $site_width}]
  set nets [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    foreach other [dict get $row_cells [$box yMin]] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $nets {
    reroute $net
  }
  puts "Signal nets of cells within $sites sites of [llength $cells] cells routed again: [dict size $nets]"
}

# DETAILED ROUTING
# The router can stop with DRT-1231 (a pin without an access point) on a register pin whose
# net the ECO did not touch; neighbour rerouting alone did not cure it on control. The error
# names the pin, so each named pin's cell loses the wires of its signal nets, and of its
# clock net only where the named pin is on it, and the route runs again; at the second stop
# the cells within eight sites lose their signal wires too, and at the third every signal
# wire is destroyed and the whole block is routed again on its kept guides. Every
# detailed route of the stage goes through this: the third rebuild's slice met DRT-1231 again
# in the route after its left violations, outside the retry, and the stage stopped there.
# A route that has not cleared its violations by its 12th iteration has stalled: the ECO
# routes ended in 5 to 7 iterations, and those that went on stayed at one count (162 at the
# second rebuild's top, 318 at the third's slice from the second iteration) for dozens of
# iterations of about a minute. The nets at the violations are then routed again
# (eco_route.tcl).
set route_arguments [list -output_drc $reports/eco_route_drc.rpt -output_maze $results/eco_maze.log \
  -verbose 1 -droute_end_iter 12]
set route_log $reports/eco_detailed_route.log

proc pins_without_access {log} {
  set stream [open $log]
  set text [read $stream]
  close $stream
  return [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
}

proc find_named_inst {name} {
  global block
  foreach candidate [list $name [string map {\\ ""} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}


# The whole-block reroute destroys signal wires only. Clock nets keep theirs, for the reason
# given at reroute_neighbours; those with the tree's non-default rule, routed again among
# every other net, had held the violations above.
proc reroute_all_wires {} {
  global block
  set count 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "Wires of $count signal nets destroyed, guides kept; $kept clock nets keep theirs"
}

proc route_once {} {
  global route_arguments
  detailed_route {*}$route_arguments
}

proc global_route_retry {} {
  set retry_arguments [env_var_or_empty GLOBAL_ROUTE_ARGS]
  if {"-allow_congestion" ni $retry_arguments} {
    lappend retry_arguments -allow_congestion
  }
  global_route {*}$retry_arguments
}

proc route_details {} {
  global route_log changed
  set named {}
  for {set attempt 1} {[catch {tee -file $route_log route_once} message]} {incr attempt} {
    if {$attempt == 4 || ![string match *DRT-1231* $message]} {
      error $message
    }
    if {$attempt == 3} {
      reroute_all_wires
      continue
    }
    set nets [dict create]
    foreach {line pin} [pins_without_access $route_log] {
      set inst [find_named_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, whose cell is not in the block"
      }
      lappend named $inst
      set named_iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
      set named_net [expr {$named_iterm eq "NULL" ? "" : [$named_iterm getNet]}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([$net getSigType] eq "SIGNAL"
            || ([$net getSigType] eq "CLOCK" && $net eq $named_net))} {
          dict set nets [$net getName] $net
        }
      }
    }
    if {[dict size $nets] == 0} {
      error "DRT-1231 stopped the route, and its log names no pin"
    }
    dict for {name net} $nets {
      puts "DRT-1231: net $name routed again"
      reroute $net
    }
    if {$attempt == 2} {
      reroute_neighbours [concat $changed $named] 8
    }
    global_route_retry
  }
}

# LEFT VIOLATIONS
# A partial route can end with violations that its last iterations no longer clear, where new
# and kept wires meet at crowded pins: control's ECO ended with 160 spacing and short
# violations around the clock root pads at its south pins. eco_route.tcl then routes again the
# nets that the report names, and those of every cell within two sites of a violation.
proc violation_nets {report} {
  global block microns
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set nets [dict create]
  set boxes {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        lassign [split $source :] kind name
        if {$kind eq "net"} {
          set net [$block findNet $name]
        } else {
          continue
        }
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set nets [$net getName] $net
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set reach [expr {2 * $site_width}]
      lappend boxes [list [expr {round($x0 * $microns) - $reach}] [expr {round($y0 * $microns) - $reach}] \
        [expr {round($x1 * $microns) + $reach}] [expr {round($y1 * $microns) + $reach}]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  return $nets
}
