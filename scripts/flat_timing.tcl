set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set folder [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "build/flat"}]
file mkdir $folder
set report_file $folder/${mode}_${corner}.txt
set paths_file $folder/${mode}_${corner}.paths
set lines {}
set failures 0

proc say {text} {
  lappend ::lines $text
  puts $text
}

proc fail {text} {
  incr ::failures
  say "FAIL: $text"
}

proc finish {} {
  if {$::failures} {
    say "FLAT TIMING FAIL"
  } else {
    say "FLAT TIMING PASS"
  }
  set file [open $::report_file w]
  puts $file [join $::lines \n]
  close $file
  exit [expr {$::failures ? 1 : 0}]
}

# Runs a command with its messages caught, so that warnings can be counted.
proc quietly {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    append text "\nError: $message"
  }
  return $text
}

proc picoseconds {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

if {$corner ni {slow fast}} {
  fail "CORNER is slow or fast, not $corner"
  finish
}
if {$mode ni {func shift}} {
  fail "MODE is func or shift, not $mode"
  finish
}
say "Flat timing, $mode mode, $corner corner"

# INPUT FILES
# Sign-off's whole runs are preferred; the repaired files of the ECO stage stand in until those exist.
proc level_file {variable level signoff_file flow_file} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  if {[file exists build/signoff/$level/$signoff_file]} {
    return build/signoff/$level/$signoff_file
  }
  return build/$level/$flow_file
}

set netlist(nidd_vrf) [level_file TOP_NETLIST nidd_vrf layout/final.v eco/final.v]
set netlist(vrf_slice) [level_file SLICE_NETLIST vrf_slice layout/final.v eco/final.v]
set netlist(vrf_ctrl) [level_file CTRL_NETLIST vrf_ctrl layout/final.v eco/final.v]
set tag [dict get {slow SS fast FF} $corner]
set with_parasitics [expr {!([info exists ::env(SPEF)] && $::env(SPEF) eq "none")}]
if {$with_parasitics} {
  set spef(nidd_vrf) [level_file TOP_SPEF nidd_vrf parasitics/$tag.spef eco/final.spef]
  set spef(vrf_slice) [level_file SLICE_SPEF vrf_slice parasitics/$tag.spef eco/final.spef]
  set spef(vrf_ctrl) [level_file CTRL_SPEF vrf_ctrl parasitics/$tag.spef eco/final.spef]
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/constraints/nidd_vrf.sdc"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
lappend libraries $lib_dir/fakeregfile_128x64.lib

set inputs [concat $libraries $sdc]
foreach level {nidd_vrf vrf_ctrl vrf_slice} {
  lappend inputs $netlist($level)
  if {$with_parasitics} {
    lappend inputs $spef($level)
  }
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "missing input $file"
  }
}
if {$failures} {
  finish
}
foreach level {nidd_vrf vrf_ctrl vrf_slice} {
  say [format "  %-10s %s" $level $netlist($level)]
  if {$with_parasitics} {
    say [format "  %-10s %s" "" $spef($level)]
  }
}
if {!$with_parasitics} {
  say "WARNING: SPEF=none, a development run without parasitics. Its figures are not sign-off figures and it cannot pass."
  fail "no parasitics were read"
}

# LIBERTY
# The kit's simple-cell libraries put timing groups on output pins, which the reader
# skips with a warning for each.
suppress_msg 1212
foreach file $libraries {
  if {![string match *_SEQ_* $file]} {
    read_liberty $file
    continue
  }
  # A clock gate held open by test_mode passes no rising edge in OpenSTA, because the
  # condition on its falling arc also disables the default arc. We read a copy of the
  # sequential library without that condition, so that shift mode times the gated registers.
  set stream [open $file]
  set text [read $stream]
  close $stream
  set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$mended} {
    fail "no clock-gate arc to mend in $file"
  }
  set copy $folder/[file tail $file]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $copy
}

# NETLISTS
# A netlist that does not link or connect is not timed.
set before $failures
foreach level {nidd_vrf vrf_slice vrf_ctrl} {
  read_verilog $netlist($level)
}
set messages [quietly {link_design nidd_vrf}]
foreach line [split $messages \n] {
  if {[regexp {Warning|Error} $line]} {
    fail "link: $line"
  }
}
if {[llength [get_cells -quiet *]] == 0} {
  fail "nidd_vrf did not link"
  finish
}

set partitions {u_ctrl u_slice_0 u_slice_1 u_slice_2 u_slice_3}
set levels [concat top $partitions]
set missing 0
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  set expected [expr {$instance eq "u_ctrl" ? "vrf_ctrl" : "vrf_slice"}]
  if {![llength $cell] || [get_property $cell ref_name] ne $expected} {
    fail "the top has no $expected instance $instance"
    incr missing
  }
}
if {$missing} {
  finish
}

set unlinked 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_lib_cells -quiet -of_objects $cell] in {"" NULL}} {
    incr unlinked
    if {$unlinked <= 5} {
      fail "cell [get_full_name $cell] ([get_property $cell ref_name]) has no Liberty view"
    }
  }
}
if {$unlinked > 5} {
  fail "[expr {$unlinked - 5}] more cells have no Liberty view"
}

# PARTITION INPUTS
# Every input of a partition must be driven from outside it; a cut net shows here.
foreach instance $partitions {
  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
    set driven 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_driver] && ![string match $instance/* [get_full_name $other]]} {
        set driven 1
        break
      }
    }
    $pins finish
    if {!$driven} {
      fail "input [get_full_name $pin] has no driver"
    }
  }
}
if {$failures > $before} {
  finish
}

# PARASITICS
proc read_parasitics {} {
  set messages [quietly "read_spef $::spef(nidd_vrf)"]
  append messages [quietly "read_spef -path u_ctrl $::spef(vrf_ctrl)"]
  foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
    append messages [quietly "read_spef -path $slice $::spef(vrf_slice)"]
  }
  return $messages
}

if {$with_parasitics} {
  set messages [read_parasitics]
  set count 0
  foreach line [split $messages \n] {
    if {[regexp {Warning|Error} $line]} {
      incr count
      if {$count <= 5} {
        fail "parasitics: $line"
      }
    }
  }
  if {$count > 5} {
    fail "parasitics: [expr {$count - 5}] more messages"
  }

  # Ports and pins that drive no load, such as unused AXI address bits, have no
  # parasitics and are not counted.
  set text [quietly {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
      $text -> unannotated unannotated_list partial partial_list]} {
    fail "unparsed annotation report: [string range $text 0 200]"
  } else {
    set loaded 0
    foreach name [concat $unannotated_list $partial_list] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        incr loaded
        continue
      }
      set pins [$pin connected_pin_iterator]
      while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
          incr loaded
          break
        }
      }
      $pins finish
    }
    say "Parasitics: $unannotated unannotated and $partial partially annotated drivers, $loaded of them with loads"
    if {[llength [concat $unannotated_list $partial_list]] != $unannotated + $partial} {
      fail "unparsed annotation report: the listed drivers do not match the counts"
    }
    if {$loaded} {
      fail "$loaded loaded nets are not fully annotated"
    }
  }
}

# CONSTRAINTS
set ::env(TIMING_MODE) $mode
set ::clock_tree_built 1
set messages [quietly "source $sdc"]
foreach line [split $messages \n] {
  if {[regexp {Warning|Error} $line]} {
    fail "constraints: $line"
  }
}
if {![info exists outside]} {
  fail "the constraints did not finish"
  finish
}
set_propagated_clock [all_clocks]

# The constraints set port loads after the parasitics were read, and OpenSTA can time a
# later load wrongly until the parasitics are read again. Every level is read again, since
# reading the top alone cuts its nets off from the partitions' parts.
if {$with_parasitics} {
  read_parasitics
}

# UNCLOCKED REGISTERS
set text [quietly {check_setup -no_clock -verbose}]
if {[regexp {There (?:are|is) (\d+) unclocked register} $text -> count]} {
  fail "$count register clock pins have no clock"
}

# CLOCK ARRIVAL
# Arrival is the midpoint of the early and late arrival of the active edge at each
# clock pin. The macros' write clocks are taken early on purpose and kept apart.
proc level_of {name} {
  if {[regexp {^(u_ctrl|u_slice_\d)/} $name -> level]} {
    return $level
  }
  return top
}

proc statistics {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [llength $values] [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

say ""
say "CLOCK ARRIVAL AND INSERTION DELAY (ps, midpoint of early and late arrival)"
say [format "  %-6s %-12s %6s %8s %8s %8s" clock level pins min mean max]
foreach clock_name {clk axi_clk} {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {[string match ICG* $reference]} {
      continue
    }
    set edge [expr {[string match DFFL* $reference] ? "fall" : "rise"}]
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {$late eq "" || $early eq ""} {
      fail "no clock arrival at [get_full_name $pin]"
      continue
    }
    set group [level_of [get_full_name $pin]]
    if {$reference eq "fakeregfile_128x64"} {
      set group "$group [$pin port_name]"
    }
    dict lappend arrivals $group [expr {($late + $early) / 2}]
  }
  if {$clock_name eq "clk"} {
    foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {
      set pin [get_pins -of_objects $cell -filter "name == wclk"]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late eq "" || $early eq ""} {
        fail "no clock arrival at [get_full_name $pin]"
        continue
      }
      dict lappend arrivals "[level_of [get_full_name $pin]] wclk" [expr {($late + $early) / 2}]
    }
  }
  set registers {}
  foreach group [lsort [dict keys $arrivals]] {
    lassign [statistics [dict get $arrivals $group]] count low mean high
    say [format "  %-6s %-12s %6d %8.1f %8.1f %8.1f" $clock_name $group $count $low $mean $high]
    if {![string match "* wclk" $group]} {
      lappend registers {*}[dict get $arrivals $group]
    }
    if {$group eq "top"} {
      set top_mean($clock_name) $mean
    }
  }
  if {![llength $registers]} {
    fail "no register is clocked by $clock_name"
    continue
  }
  lassign [statistics $registers] count low mean high
  set skew [expr {$high - $low}]
  say [format "  %-6s %-12s %6d %8.1f %8.1f %8.1f   flat skew %.1f ps (limit 100)" \
    $clock_name "all levels" $count $low $mean $high $skew]
  if {$skew > 100} {
    fail "flat skew of $clock_name is [format %.1f $skew] ps, over 100 ps"
  }
  set all_mean($clock_name) $mean
}

# Flat, the constraints' mean arrival counts the partitions' registers too, whereas the
# top's own run sees only its own. The port delays then count from a different register.
set reference [lsearch -exact $outside -reference_pin]
if {$reference >= 0 && [info exists top_mean(clk)]} {
  set pin [lindex $outside [expr {$reference + 1}]]
  say [format "  port delays count from %s (level %s); mean clk arrival %.1f ps flat, %.1f ps at the top's registers" \
    [get_full_name $pin] [level_of [get_full_name $pin]] $all_mean(clk) $top_mean(clk)]
} else {
  say "  port delays count from the clock edge at clk (no reference pin)"
}

# WORST SLACK
say ""
say "WORST SLACK (ps)"
set setup_wns [picoseconds [sta::worst_slack_cmd max]]
set setup_tns [picoseconds [sta::total_negative_slack_cmd max]]
set hold_wns [picoseconds [sta::worst_slack_cmd min]]
set hold_tns [picoseconds [sta::total_negative_slack_cmd min]]
say "  setup WNS $setup_wns TNS $setup_tns"
say "  hold  WNS $hold_wns TNS $hold_tns"
if {$setup_wns < 0} {
  fail "setup slack is negative"
}
if {$hold_wns < 0} {
  fail "hold slack is negative"
}

set paths [open $paths_file w]
puts $paths [quietly {report_checks -path_delay max -format full -digits 1}]
puts $paths [quietly {report_checks -path_delay min -format full -digits 1}]

# PATHS BETWEEN LEVELS
foreach level $levels {
  set clock_pins($level) {}
  set data_pins($level) {}
}
foreach pin [all_registers -clock_pins] {
  lappend clock_pins([level_of [get_full_name $pin]]) $pin
}
foreach pin [all_registers -data_pins] {
  lappend data_pins([level_of [get_full_name $pin]]) $pin
}

proc worst_slack {side from to} {
  set worst ""
  foreach end [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1] {
    set slack [$end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$end pin]]]
    }
  }
  return $worst
}

say ""
say "REGISTER PATHS BETWEEN LEVELS (ps)"
say [format "  %-10s %-10s %8s %8s  %s" from to setup hold "worst setup endpoint"]
foreach from $levels {
  foreach to $levels {
    if {$from eq $to || [string match u_slice_* $from] && $to ne "top"} {
      continue
    }
    set setup [worst_slack max $clock_pins($from) $data_pins($to)]
    if {$setup eq ""} {
      continue
    }
    set hold [worst_slack min $clock_pins($from) $data_pins($to)]
    say [format "  %-10s %-10s %8s %8s  %s" $from $to [picoseconds [lindex $setup 0]] \
      [expr {$hold eq "" ? "-" : [picoseconds [lindex $hold 0]]}] [lindex $setup 1]]
  }
}

# BUDGETED PATHS
# Shares of the cross-boundary cycle before the 5% derate, which hold at the slow corner in
# functional mode. Flat delays carry the derate, so each is compared with its share times
# 1.05. A net that crosses a boundary counts to the level it enters.
set judged [expr {$mode eq "func" && $corner eq "slow"}]
set share(launch) 230
set share(top) 300
set share(register) 250
set share(macro) 250
set share(top_register) [expr {$share(top) + $share(register)}]
# Control's read outputs take 55 ps more, and the top's wires 70 ps less.
set share(grant_launch) 285
set share(grant_top) 230
set derate 1.05

# {launch latency, capture latency, slack, rows {arrival pin}} from one path of report_checks.
proc parse_path {text} {
  set launch ""
  set capture ""
  set slack ""
  set rows {}
  set section data
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> delay time]} {
      if {$section eq "data"} {
        set launch $delay
      } else {
        set capture $delay
      }
    } elseif {$section eq "data" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time pin]} {
      lappend rows [list $time $pin]
    } elseif {[regexp {data arrival time} $line]} {
      set section capture
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
      break
    }
  }
  if {$launch eq "" || $capture eq "" || $slack eq "" || [llength $rows] < 2} {
    return ""
  }
  return [list $launch $capture $slack $rows]
}

proc budgeted {label side through to receiving} {
  set text [quietly [list report_checks -path_delay $side -from $::clock_pins(u_ctrl) -through $through \
    -to $to -format full -digits 1]]
  puts $::paths "$label ($side)\n$text"
  if {[regexp {No paths found} $text]} {
    fail "$label: no path"
    return
  }
  set path [parse_path $text]
  if {$path eq ""} {
    fail "$label: unparsed path report"
    return
  }
  lassign $path launch capture slack rows

  # Segment ends: the last pin in control, the last pin before the receiving level, the endpoint.
  set start [lindex $rows 0 0]
  set launch_end $start
  set top_end ""
  foreach row $rows {
    lassign $row time pin
    set level [level_of $pin]
    if {$level eq "u_ctrl"} {
      set launch_end $time
      set top_end $time
    } elseif {$level eq "top" && $receiving ne "top"} {
      set top_end $time
    }
  }
  set end [lindex $rows end 0]
  set launching [expr {$launch_end - $start}]
  if {$receiving eq "top"} {
    set top [expr {$end - $launch_end}]
    set budget [list launch $launching top_register $top]
  } else {
    set top [expr {$top_end - $launch_end}]
    set budget [list launch $launching top $top $receiving [expr {$end - $top_end}]]
  }
  set words {}
  foreach {part time} $budget {
    if {$side eq "max" && $::judged} {
      set key $part
      if {[string match grant* $label] && [info exists ::share(grant_$part)]} {
        set key grant_$part
      }
      set limit [expr {$::share($key) * $::derate}]
      set over [expr {$time > $limit ? " OVER" : ""}]
      lappend words [format "%s %.1f/%.1f%s" $part $time $limit $over]
    } else {
      lappend words [format "%s %.1f" $part $time]
    }
  }
  say [format "  %-34s %-5s slack %7.1f  clock %.1f -> %.1f (difference %.1f)" $label \
    [dict get {max setup min hold} $side] $slack $launch $capture [expr {$launch - $capture}]]
  say "      [join $words {, }]"
  if {$side eq "min" && $::mode eq "func" && [string match *macro* $label] && $launching < 40} {
    say [format "      control holds the read address %.1f ps, less than the 40 ps promised" $launching]
  }
}

say ""
if {$judged} {
  say "GRANT AND DISPATCH-SELECT PATHS (ps; setup segments against share x 1.05, the verdict is on slack)"
} else {
  say "GRANT AND DISPATCH-SELECT PATHS (ps; the shares hold at the slow corner in func mode)"
}
set grant_pins [get_pins {u_ctrl/read_enable* u_ctrl/read_row*}]
set tag_pins [get_pins {u_ctrl/read_*}]
set select_pins [get_pins {u_ctrl/select_*}]
foreach instance {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
  set macro_pins {}
  set register_pins {}
  foreach pin $data_pins($instance) {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {$reference ne "fakeregfile_128x64"} {
      lappend register_pins $pin
    } elseif {[regexp {^(ren_in|raddr_in)} [$pin port_name]]} {
      lappend macro_pins $pin
    }
  }
  foreach side {max min} {
    budgeted "grant to $instance macros" $side $grant_pins $macro_pins macro
    budgeted "grant to $instance tag registers" $side $tag_pins $register_pins register
    budgeted "select to $instance registers" $side $select_pins $register_pins register
  }
}
foreach side {max min} {
  budgeted "select to the top dispatch station" $side $select_pins $data_pins(top) top
}

# SCAN INPUTS IN FUNC
# The top's constraints take the scan ports out of func timing. With that exception removed,
# every path from a scan input must end on the scan input of a flop whose scan enable is held
# at 0, where the flop takes its D input and the path carries nothing.
if {$mode eq "func"} {
  say ""
  say "SCAN INPUTS IN FUNC"
  unset_path_exceptions -from [get_ports scan_in*]
  set scan_ends [find_timing_paths -from [get_ports scan_in*] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  set held 0
  foreach end $scan_ends {
    set pin [$end pin]
    set enable [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/SE]
    if {[get_property $pin lib_pin_name] eq "SI" && [llength $enable] == 1
        && [sta::pin_sim_logic_value $enable] eq "0"} {
      incr held
    } else {
      fail "scan input path ends at [get_full_name $pin], not on a scan input held by scan_en = 0"
    }
  }
  say "  paths from scan_in: [llength $scan_ends], ending on scan inputs held by scan_en = 0: $held"
  if {[llength $scan_ends] == 0} {
    fail "no path from scan_in found, so the check did not run"
  }
}

close $paths
say "  full paths: $paths_file"

finish
