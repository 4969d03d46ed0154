# ECO STAGE, FIRST SESSION
# Repairs the routed level, legalizes the changed cells and routes their nets. The route is
# finished in sessions of their own by eco_route.tcl, which also fills the level, writes the
# results and extracts them.
set eco_database $::env(ECO_INPUT)
set eco_sdc $::env(LEVEL_SDC)
source [file join [file dirname [info script]] eco_session.tcl]

report_figures "as routed"

# FILLERS
remove_fillers

# CELLS AND NETS BEFORE THE REPAIRS
# ASAP7's threshold flavours of a cell share one layout, so a cell swapped to another
# flavour keeps its place and its wires. Every other new, resized, moved or reconnected
# cell is legalized, and its nets are routed again.
proc cell_state {inst} {
  set footprint [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]
  return [list $footprint [$inst getLocation] [$inst getOrient]]
}

proc net_terminals {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    lappend terminals [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terminals [$bterm getName]
  }
  return [lsort $terminals]
}

foreach inst [$block getInsts] {
  set before([$inst getName]) [cell_state $inst]
}
foreach net [$block getNets] {
  set connected([$net getName]) [net_terminals $net]
}

# PORT BUFFERS
# Scan chains are stitched after the flow buffers the ports, so a chain's last register
# drives its scan_out port and its own logic on one net. Net and buffer names differ,
# because a net named like an instance cannot be read back from the netlist.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] == 1 && [regexp {^(BUF|INV)} [$master getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($microns)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($microns)}]
  puts "Port buffer on [$bterm getName]"
  insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell BUFx4f_ASAP7_75t_R \
    -location [list $x $y] -buffer_name scan_out_buffer -net_name scan_out_net
}

# LATE REGISTERS
# The tree builder can hang a few registers on a leaf buffer far from them. In the fifth
# closure pass's top, five of the dispatch station's registers in the east flank hung on a leaf
# of the channel tree at x 92 um, behind 200 um of wire and the flow's buffers on it, 118 ps
# after the register mean at SS, while three leaves of the same tree stood within 30 um of
# them: the port skew at SS was 100.4 ps against 50 ps. Where a level's settings give
# ECO_LATE_REGISTER (ps), each clk register clocked later than that after the register mean
# moves to the earliest leaf net within 40 um whose registers stand between 30 ps before the
# mean and that limit after it, at least 30 ps earlier than the register, and which hangs on the
# same clock root through buffers only, so that no register leaves its clock gate. Partitions'
# clock pins are neither moved nor counted. Buffers left without loads are removed.
proc clock_root {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {} || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set input {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq {}} {
      return [$net getName]
    }
    set net $input
  }
}

proc remove_unloaded_buffers {net} {
  while {$net ne {}} {
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq {}
        || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set input {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        set input [$iterm getNet]
      }
    }
    puts "Clock buffer removed, without loads: [$inst getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

if {[env_var_exists_and_non_empty ECO_LATE_REGISTER]} {
  set late_limit $::env(ECO_LATE_REGISTER)
  set register_mean [mean_clock_arrival clk slow]
  set leaf_sum [dict create]
  set leaf_count [dict create]
  set late_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    dict incr leaf_count [$net getName]
    if {![dict exists $leaf_sum [$net getName]]} {
      dict set leaf_sum [$net getName] 0.0
    }
    dict set leaf_sum [$net getName] [expr {[dict get $leaf_sum [$net getName]] + $arrival}]
    if {$arrival - $register_mean > $late_limit} {
      lappend late_pins [list $iterm $arrival]
    }
  }
  set moved_from [dict create]
  foreach entry $late_pins {
    lassign $entry iterm arrival
    set net [$iterm getNet]
    set root [clock_root $net]
    lassign [$iterm getAvgXY] found x y
    set best {}
    dict for {name count} $leaf_count {
      if {$name eq [$net getName]} {
        continue
      }
      set mean [expr {[dict get $leaf_sum $name] / $count}]
      set offset [expr {$mean - $register_mean}]
      if {$offset < -30.0 || $offset >= $late_limit || $offset > $arrival - $register_mean - 30.0} {
        continue
      }
      set leaf [$block findNet $name]
      set driver {}
      foreach other [$leaf getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq {} || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($microns)}]
      if {$distance > 40.0 || ($best ne {} && $mean >= [lindex $best 2])} {
        continue
      }
      if {[clock_root $leaf] ne $root} {
        continue
      }
      set best [list $distance $leaf $mean]
    }
    if {$best eq {}} {
      puts [format "Late register %s, %.1f ps after the mean: no leaf near it" \
        [[$iterm getInst] getName] [expr {$arrival - $register_mean}]]
      continue
    }
    lassign $best distance leaf mean
    puts [format "Late register %s, %.1f ps after the mean, moved to %s (%.1f um, registers %+.1f ps)" \
      [[$iterm getInst] getName] [expr {$arrival - $register_mean}] [$leaf getName] $distance \
      [expr {$mean - $register_mean}]]
    dict set moved_from [$net getName] 1
    $iterm disconnect
    $iterm connect $leaf
  }
  foreach name [dict keys $moved_from] {
    remove_unloaded_buffers [$block findNet $name]
  }
}

# CLOCK PIN SLEW
# The tree builder left a few registers on trunk nets, far from the trunk's driver, where
# the clock slew exceeds the 60 ps limit at the typical corner. Each such group gets a
# repeater. Early registers get it beside them, which delays them by one buffer and keeps
# the trunk's route to them. Late registers get it halfway along the wire, which splits the
# wire's delay, so their arrival moves little. The limit here is at the slow corner, whose
# slew is about a tenth above the typical one.
set clock_slew_limit 55
set register_mean [mean_clock_arrival clk slow]
set far_sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
dict for {net_name pins} $far_sinks {
  set net [sta::sta_to_db_net [get_nets $net_name]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
    }
  }
  set sink_x 0.0
  set sink_y 0.0
  set late 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sink_x [expr {$sink_x + $x / double([llength $pins])}]
    set sink_y [expr {$sink_y + $y / double([llength $pins])}]
    set late [expr {$late + ([get_property $pin arrival_max_rise] - $register_mean) / [llength $pins]}]
  }
  set share [expr {$late > 0 ? 0.5 : 1.0}]
  set x [expr {($driver_x + $share * ($sink_x - $driver_x)) / $microns}]
  set y [expr {($driver_y + $share * ($sink_y - $driver_y)) / $microns}]
  puts [format "Clock repeater on %s for %d registers, %.1f ps from the mean" $net_name [llength $pins] $late]
  insert_buffer -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_R \
    -location [list $x $y] -buffer_name clock_repeater -net_name clock_repeater_net
}

# SCAN REGISTERS' THRESHOLDS
# Scan registers are dont-use (SDF*), so that synthesis and the flow's repairs never place one:
# scan insertion maps every register. A level's ECO settings can give ECO_REGISTER_FLAVOURS,
# faster threshold flavours of its scan register, which share its layout, so that a swap keeps
# the register's place and wires; the repairs below may then use them. In the eighth closure
# pass, the slice's worst setup paths, to the operand outputs, started at the read pointer's
# four registers (SDFHx1, regular threshold), 103 ps from clock to output at SS. Their SLVT
# flavour took that pass's routed result from -6.5 to +16.6 ps of setup, and its worst hold
# from -3.5 to -6.5 ps, on a scan input that one of them drives: the threshold swap after the
# route (vt_swap.tcl), which has no hold repair after it, keeps hold and so refused them. Here
# the hold repair follows the setup repair.
if {[env_var_exists_and_non_empty ECO_REGISTER_FLAVOURS]} {
  puts "Threshold flavours allowed to the repairs: $::env(ECO_REGISTER_FLAVOURS)"
  unset_dont_use $::env(ECO_REGISTER_FLAVOURS)
}

# SLEW ON ROUTED WIRES
# repair_design below judges every net on placement estimates, so it cannot see a net whose
# route runs far beyond its placement. On the top of the eleventh closure pass, nets inside
# the channel and the north strip were routed at up to 13 times their half-perimeter, over
# the partitions on M6 and M7 (194 um of wire for 20 um, 276 um for 56 um), and 27 pins stayed
# over the 320 ps slew limit at SS after both ECO passes: loads of scan registers' QN, of input
# port buffers (BUFx2) and of one output of control. Here, on the extracted parasitics still in
# place, each signal net with a load over ECO_SLEW_BUFFER_PS (ps, a level's ECO setting; the
# top's is 90% of that limit) gets a strong buffer beside its driver, which then drives the
# routed wire; its new stub is short. Levels without the setting skip this step. On that
# pass's routed top, the first ECO pass with this step put in 142 such buffers and read no
# slew violation once routed (86 without it), and setup -3.8 ps at SS (-128.5 ps).
set slew_buffer_limit {}
if {[env_var_exists_and_non_empty ECO_SLEW_BUFFER_PS]} {
  set slew_buffer_limit $::env(ECO_SLEW_BUFFER_PS)
}
set slew_buffers 0
foreach net [expr {$slew_buffer_limit eq {} ? {} : [get_nets *]}] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver {}
  set loads {}
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    } elseif {[get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  if {$worst <= $slew_buffer_limit} {
    continue
  }
  if {$driver eq {}} {
    puts [format "Slow net %s (%.1f ps): driven by a port, left to the repairs" [get_full_name $net] $worst]
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  puts [format "Slew buffer on %s beside %s: %d loads, worst %.1f ps" [get_full_name $net] \
    [get_full_name $driver] [llength $loads] $worst]
  insert_buffer -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_R \
    -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
    -buffer_name slew_buffer -net_name slew_net
  incr slew_buffers
}
if {$slew_buffer_limit ne {}} {
  puts "Slew buffers: $slew_buffers"
}

# SLEW AND CAPACITANCE
# Nets that the repairs change are estimated from their placement, all others keep their
# extracted parasitics. Global-route estimates would need routes of every net, and the
# guides read with the database stop repair_design with RSZ-0074.
est::set_parasitics_src placement
repair_design -slew_margin 10 -cap_margin 10

# SETUP, THEN HOLD
# Setup is repaired by sizing and pin swaps only. Buffers that repair_timing put on the
# reset tree looked right on placement estimates, and made setup worse once routed. A hold
# margin of 10 ps put 258 buffers into control, which the router could not fit.
# repair_timing takes detailed-routing parasitics when design_is_routed finds every net
# routed, and its incremental global routes then stop this OpenROAD with a segmentation fault
# (GRouteDbCbk::instItermsDirty, GlobalRouter::addDirtyNet) at its first cell swap. That was
# so in the second pass on the slice, whose repair_design had added nothing; in every first
# pass repair_design had added buffers, whose nets are unrouted, so placement estimates served.
# The check is therefore answered "not routed" while the two repairs run, which keeps the
# placement estimates of this stage in every case.
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} {
  return 0
}
set hold_margin 5
if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
rename design_is_routed {}
rename eco_design_is_routed design_is_routed

# HOLD LEFTOVERS
# repair_timing -hold can stop with RSZ-0064 and leave a few endpoints: the slice's macro
# read addresses, whose nets each reach several macros, kept -17.4 ps with 60 ps or more of
# setup slack. Each endpoint still short of hold gets a buffer of its own in front of its
# pin, one a round, while its setup slack stays over 30 ps (a BUFx2 takes about 20 ps at SS).
# "Short" is below 0 ps, and on a macro pin below ECO_HOLD_PAD_SLACK (ps, 0 unless the level's
# make settings give it): macro pins sit on long nets that reach several macros, whose routes
# move their hold the most. The slice's repair stopped at +0.8 ps on placement estimates in the
# rebuild of commit 71fe5ee, and its route took two macro read addresses to -1.8 ps at FF in
# sign-off, while 122 endpoints, mostly scan inputs, stood between 0 and 5 ps at FF.
set hold_pad_slack 0
if {[env_var_exists_and_non_empty ECO_HOLD_PAD_SLACK]} {
  set hold_pad_slack $::env(ECO_HOLD_PAD_SLACK)
}
proc hold_endpoints {} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max [expr {max(0, $::hold_pad_slack)}]] {
    set pin [get_property $path endpoint]
    if {[get_property $path slack] <= 0} {
      lappend pins $pin
    } elseif {![catch {[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock} block_pin] && $block_pin} {
      lappend pins $pin
    }
  }
  return $pins
}
for {set round 1} {$round <= 6} {incr round} {
  set padded 0
  foreach pin [hold_endpoints] {
    set name [get_full_name $pin]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < 30} {
      puts [format "Hold pad skipped at %s: setup slack %.1f ps" $name $setup_slack]
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
      -buffer_name hold_pad -net_name hold_pad_net
    puts [format "Hold pad %d at %s, hold slack %.1f ps, setup slack %.1f ps" $round $name \
      [get_property $pin slack_min] $setup_slack]
    incr padded
  }
  if {$padded == 0} {
    break
  }
}

report_figures "repaired, before legalization"

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move. These keep two sites
# from their neighbours: a hold buffer that abutted a scan register took the access point
# of its SI pin, and with one site control's router still stopped with DRT-1231.
set held {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [cell_state $inst]} {
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
foreach inst $changed {
  dpl::set_padding_inst $inst 2 2
}
detailed_placement
foreach inst $changed {
  dpl::set_padding_inst $inst 0 0
}
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose

# TOUCHED NETS
set touched_nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {SIGNAL CLOCK}
      && (![info exists connected($name)] || $connected($name) ne [net_terminals $net])} {
    dict set touched_nets $name 1
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  reroute $net
  if {[$net getSigType] eq "CLOCK"} {
    puts "Clock net routed again: $name"
  }
}
puts "ECO changed [dict size $touched_nets] nets and [llength $changed] cells"

# NEIGHBOURS
# The signal nets of every cell within two sites of a changed cell are routed again too (see
# reroute_neighbours in eco_procs.tcl).
reroute_neighbours $changed 2

# GLOBAL ROUTING
# Only nets without guides are routed, and the top's own layer settings apply.
source_step_tcl PRE GLOBAL_ROUTE
global_route -congestion_report_file $reports/eco_congestion.rpt {*}[env_var_or_empty GLOBAL_ROUTE_ARGS]

# DETAILED ROUTING (see route_details in eco_procs.tcl)
# Where a level's settings give ECO_ROUTE_WHOLE, the whole block is routed again at once on its
# kept guides, around the clock nets' wires (reroute_all_wires in eco_procs.tcl). Every route of
# the slice's ECO stopped on DRT-1231 at the start of its second optimization iteration, at each
# of the three stops that keep most wires, and finished only after the whole-block reroute: in
# the eighth and ninth closure passes and in both trials on the eighth pass's database. In the
# ninth pass's first pass the three stops took 1 h 45 min, each with two full iterations of
# about 15 minutes over the whole block, as long as those of the whole-block reroute.
if {[env_var_exists_and_non_empty ECO_ROUTE_WHOLE] && $::env(ECO_ROUTE_WHOLE)} {
  reroute_all_wires
}
route_details

# HAND-OVER
# A second detailed route in one session ended exactly as the first: the third rebuild's slice
# stopped at the same 318 violations, in an identical report, after its left violations were
# routed again, and after its whole block was; the same kind of database, read in a new
# session, routed clean. So the route is finished in new sessions (eco_route.tcl), which read
# this database, its constraints as this session resolved them, and the route's state.
set violations [drt::detailed_route_num_drvs]
puts "ECO first route violations $violations"
write_db $results/eco_routed.odb
write_sdc -no_timestamp $results/eco_routed.sdc
set stream [open $results/eco_route_state w]
puts $stream "violations $violations pass 0"
close $stream
