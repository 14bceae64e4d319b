# ============================================================================
# eco.tcl
# One repair round on a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set corners $::env(CORNERS)

source [file join [file dirname [info script]] eco_procs.tcl]

# ----------------------------------------------------------------------------
# Parasitics of the routed database
# ----------------------------------------------------------------------------

remove_fillers

# Nets that the repair changes are estimated from the incremental global
# route, so that estimate is made first. The routed SPEF then replaces it on
# every net, one corner at a time. ECO_PARASITICS=placement estimates them
# from placement instead: on the result of the top's first round, whose
# route went on in a second session, the resizer stopped with RSZ-0074 (a
# net's global route reached one of its two pins).
global_route -start_incremental
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
set spef $::env(RESULTS_DIR)/6_0_base.spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

set figures [eco_figures base]
set cells_before [eco_cells]
set nets_before  [eco_nets]

# A level's own step ahead of the repair (flow/LEVEL/eco_pre_repair.tcl,
# which flow/eco.sh names). Its new cells and nets are placed and routed
# with the repair's. It edits the netlist through the resizer's commands:
# a direct database edit leaves the estimator's parasitics invalid, and the
# repair then stops with EST-0104.
if {[env_var_exists_and_non_empty ECO_PRE_REPAIR_TCL]} {
  source $::env(ECO_PRE_REPAIR_TCL)
  lappend figures {*}[eco_figures "own step"]
}

# Shift-mode hold misses that eco_shift_hold.tcl found in a session of its
# own. Only those whose endpoint meets the hold margin here, or has no hold
# check here (the reset ports), are left to the shift step below: the
# functional repair mends the others, which share their paths.
set shift_misses {}
set channel [open $::env(RESULTS_DIR)/6_0_shift_hold.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line name slack
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 761 "eco: shift-mode endpoint $name is not in the netlist"
  }
  set paths [find_timing_paths -to $pin -path_delay min]
  if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $::env(HOLD_SLACK_MARGIN)} {
    lappend shift_misses [list $pin $slack]
  }
}
close $channel
utl::info FLW 763 "eco: [llength $shift_misses] shift-mode hold misses beyond the functional repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# ECO_DESIGN_REPAIR=0 in a level's round arguments leaves out the slew and
# capacitance repair, as ECO_SETUP_REPAIR=0 and ECO_HOLD_REPAIR=0 below leave
# out the others: a round that only moves clock arrivals and swaps cells
# then changes no other net.
if {![info exists ::env(ECO_DESIGN_REPAIR)] || $::env(ECO_DESIGN_REPAIR)} {
  repair_design_helper
} else {
  utl::info FLW 759 "eco: slew and capacitance repair left out (ECO_DESIGN_REPAIR=0)"
}
# A level can leave out the setup repair (ECO_SETUP_REPAIR=0 in its
# flow/LEVEL/eco_args): on the routed top it stopped in the incremental
# global route with GRT-0228 (an edge usage of 65535) after 30 iterations.
if {![info exists ::env(ECO_SETUP_REPAIR)] || $::env(ECO_SETUP_REPAIR)} {
  repair_timing_helper -setup
} else {
  utl::info FLW 998 "eco: setup repair left out (ECO_SETUP_REPAIR=0)"
}
# Likewise ECO_HOLD_REPAIR=0 leaves out the hold repair: on the routed top
# its 339 hold buffers in the strip left 2,197 shorts that 64 iterations of
# the detailed router did not clear.
# ECO_HOLD_SETUP_MARGIN, where a level sets it, is the setup margin that the
# hold repair keeps in place of SETUP_SLACK_MARGIN: on run 16's routed top
# the hold repair left egress_tready into u_combiner at +2.1 ps at FF (-7.0
# ps in sign-off), since a buffer there would have taken its setup slack of
# 58.7 ps under the round's setup margin of 40 ps.
if {![info exists ::env(ECO_HOLD_REPAIR)] || $::env(ECO_HOLD_REPAIR)} {
  if {[env_var_exists_and_non_empty ECO_HOLD_SETUP_MARGIN]} {
    set setup_margin $::env(SETUP_SLACK_MARGIN)
    set ::env(SETUP_SLACK_MARGIN) $::env(ECO_HOLD_SETUP_MARGIN)
    repair_timing_helper -hold
    set ::env(SETUP_SLACK_MARGIN) $setup_margin
  } else {
    repair_timing_helper -hold
  }
} else {
  utl::info FLW 999 "eco: hold repair left out (ECO_HOLD_REPAIR=0)"
}

# Shift-mode hold: each endpoint gets delay buffers ahead of its pin, about
# 10 ps each at the fast corner, and func setup is repaired again
set shift_buffers 0
set units [$block getDbUnitsPerMicron]
foreach miss $shift_misses {
  lassign $miss pin slack
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  set count [expr {int(ceil(($::env(HOLD_SLACK_MARGIN) - $slack) / 10.0))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
      -buffer_name eco_shift_hold -net_name eco_shift_hold_net
    incr shift_buffers
  }
}
utl::info FLW 762 "eco: $shift_buffers buffers for shift-mode hold"
if {$shift_buffers && (![info exists ::env(ECO_SETUP_REPAIR)] || $::env(ECO_SETUP_REPAIR))} {
  repair_timing_helper -setup
}

lappend figures {*}[eco_figures repaired]
set changes [eco_changes $cells_before [eco_cells]]

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------

set open_nets 0
if {[dict get $changes added] + [dict get $changes resized] + [dict get $changes removed] > 0} {
  set cells_repaired [eco_cells]

  # Unchanged cells are held, so that only new and resized ones move
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [dict get $cells_repaired $name]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  log_cmd detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set illegal [check_placement -verbose]
  if {$illegal > 0} {
    utl::error FLW 994 "eco: $illegal cells placed illegally after legalization"
  }

  # Nets whose pins changed or moved lose their wires. The resizer has
  # already removed those of the nets that it rebuilt.
  set cells_after [eco_cells]
  set moved {}
  dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
      dict set moved $name 1
    }
  }
  dict for {name pins} [eco_nets] {
    set touched [expr {![dict exists $nets_before $name]
                       || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
      if {[dict exists $moved [lindex [split $pin /] 0]]} {
        set touched 1
        break
      }
    }
    if {$touched} {
      eco_unroute [$block findNet $name]
    }
  }
  set open_nets [eco_open_nets]

  set route_args [list -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt]
  if {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)} {
    lappend route_args -allow_congestion
  }
  log_cmd global_route -end_incremental {*}$route_args

  # Detailed route, fill and the summary; a route that stops on a pin
  # without access point goes on in a session of its own (eco_route.tcl)
  eco_route_finish [dict create figures $figures changes $changes open_nets $open_nets]
} else {
  # Nothing to repair: the database goes on as it was read, fill and all
  file copy -force $::env(RESULTS_DIR)/6_0_base.odb $::env(RESULTS_DIR)/6_1_fill.odb
  eco_summary [dict create figures $figures changes $changes open_nets 0]
}
