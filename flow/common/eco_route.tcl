# ECO STAGE, ROUTE SESSIONS
# Each session reads the database that the session before left, runs at most one routing
# pass, and either finishes the stage or leaves its database for the next session, since a
# second detailed route in one session ended exactly as the first (see eco.tcl, HAND-OVER).
# A pass is chosen from the state that the last session wrote:
# - violations left, first two passes: the nets at the violations, and those of every cell
#   within two sites of one, are routed again (LEFT VIOLATIONS in eco_procs.tcl);
# - violations left, later passes: every signal wire is destroyed, and the block is routed
#   again on its kept guides, around the clock nets' wires (reroute_all_wires in eco_procs.tcl);
# - no violations, antenna violations: repair_antennas, then a route, since rerouted nets can
#   break the antenna rules again.
# eco.mk runs at most five such sessions and fails the stage if the last one did not finish.
set eco_database $::env(RESULTS_DIR)/eco_routed.odb
set eco_sdc $::env(RESULTS_DIR)/eco_routed.sdc
source [file join [file dirname [info script]] eco_session.tcl]
set changed {}

set stream [open $results/eco_route_state]
set state [string trim [read $stream]]
close $stream
if {![regexp {^violations (\d+) pass (\d+)$} $state -> violations pass]} {
  error "Unreadable ECO route state: $state"
}
incr pass
puts "ECO route pass $pass, starting with $violations violations"

set routed 0
if {$violations > 0} {
  file copy -force $reports/eco_route_drc.rpt $reports/eco_route_drc_pass$pass.rpt
  if {$pass <= 2} {
    set nets [violation_nets $reports/eco_route_drc.rpt]
    puts "Route ended with $violations violations: [dict size $nets] nets at them routed again"
    dict for {name net} $nets {
      reroute $net
    }
    global_route_retry
  } else {
    puts "Route ended with $violations violations again: the whole block is routed again"
    reroute_all_wires
  }
  route_details
  set routed 1
} elseif {[check_antennas]} {
  repair_antennas
  route_details
  set routed 1
}
if {$routed} {
  set violations [drt::detailed_route_num_drvs]
  puts "ECO route violations after pass $pass: $violations"
  if {$violations > 0 || [check_antennas]} {
    write_db $results/eco_routed.odb
    set stream [open $results/eco_route_state w]
    puts $stream "violations $violations pass $pass"
    close $stream
    puts "ECO route pass $pass left the route unfinished"
    exit 0
  }
}

# ANTENNAS
check_antennas -report_file $reports/eco_antennas.log
puts "ECO route violations 0"

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed -verbose]} {
  error "The design has unrouted nets after the ECO."
}

# RESULTS
# The database and the DEF are written ahead of the extraction, which drops the router's
# patches. The GDS is streamed from the DEF.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
write_sdc -no_timestamp $results/6_final.sdc

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final.spef
}
report_figures "routed and extracted"

set stream [open $results/eco_route_state w]
puts $stream "finished pass $pass"
close $stream
