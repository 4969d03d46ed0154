# ECO SESSION
# Sourced by eco.tcl and eco_route.tcl, with eco_database and eco_sdc set: reads the database,
# the level's parasitics and constraints, and the shared procedures. eco_route.tcl reads the
# constraints that eco.tcl wrote, which hold its port delays and the level's ECO constraints.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DESIGN
read_db $eco_database
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# PARASITICS AND CONSTRAINTS
# Every corner gets the level's extracted SPEF, since the kit has one set of extraction
# rules. The SPEF is read first, because the SDC takes port delays from the mean clock
# arrival at the registers of the built tree.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $eco_sdc
# A level may take paths out of this session's repair (the top's paths between clk and the
# divided clocks, which a two-corner session times wrongly); sign-off still times them.
if {$eco_sdc eq $::env(LEVEL_SDC) && [env_var_exists_and_non_empty ECO_CONSTRAINTS]} {
  source $::env(ECO_CONSTRAINTS)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

source [file join [file dirname [info script]] eco_procs.tcl]
