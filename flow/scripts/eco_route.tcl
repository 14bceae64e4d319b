# ============================================================================
# eco_route.tcl
# The repair round's detailed route, continued in a session of its own
# ============================================================================

# flow/scripts/eco.tcl ends its session where the detailed route stopped on
# a pin without access point (DRT-1231): it unrouted that pin's net and wrote
# the database (6_0_eco_route.odb, which flow/eco.sh renames to
# 6_0_eco_route_in.odb) and its summary so far (6_0_eco_state.tcl). This
# session reads both and routes on, with the router's own state built anew.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_route_in.odb 6_0_base.sdc

set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set corners $::env(CORNERS)
source [file join [file dirname [info script]] eco_procs.tcl]
source $::env(RESULTS_DIR)/6_0_eco_state.tcl

eco_route_finish $eco_state
