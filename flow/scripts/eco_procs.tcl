# ============================================================================
# eco_procs.tcl
# Procedures of the repair round on a routed database
# ============================================================================

# Sourced by flow/scripts/eco.tcl and flow/scripts/eco_route.tcl, after the
# design is loaded and the globals block and corners are set.

# Timing and electrical figures of the loaded parasitics, one row a corner
proc eco_figures {label} {
  global corners
  set rows {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold  [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    tee -quiet -variable report \
      "report_check_types -max_slew -violators -scenes $corner"
    set slews [llength [regexp -all -inline {VIOLATED} $report]]
    tee -quiet -variable report \
      "report_check_types -max_capacitance -violators -scenes $corner"
    set caps [llength [regexp -all -inline {VIOLATED} $report]]
    lappend rows [list $label $corner $setup $hold $slews $caps]
  }
  return $rows
}

# Master, location and orientation of every cell but fill
proc eco_cells {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Cells added, resized and removed between two snapshots
proc eco_changes {before after} {
  set changes [dict create added 0 resized 0 removed 0]
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      dict incr changes added
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $cell 0]} {
      dict incr changes resized
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      dict incr changes removed
    }
  }
  return $changes
}

# Pins of every signal net, as one sorted list a net
proc eco_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Removes a net's wire so that the router draws it again
proc eco_unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Signal nets with two pins or more and no wire
proc eco_open_nets {} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# Detailed route with the flow's arguments. Returns 1 when the route ran to
# its end. A pin that the router finds no access point for (DRT-1231) sits
# on a net that kept its old wire: that net is unrouted, and 0 is returned,
# so that the route goes on in a session of its own. A second call in the
# same session did not work: on the top (runs/seventh_pass.rst 3) it read
# no libraries, did no pin access and reported the first call's last count
# (797 violations) in each of its iterations, each done in no time, while a
# new session on the same database read none.
proc eco_detailed_route {arguments} {
  global block
  set log $::env(LOG_DIR)/6_0_eco_drt.log
  utl::teeFileBegin $log
  set failed [catch {log_cmd detailed_route {*}$arguments} message]
  utl::teeFileEnd
  if {!$failed} {
    return 1
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![string match *DRT-1231* $message] || $pins eq {}} {
    utl::error FLW 991 "eco: detailed_route failed: $message"
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 992 "eco: DRT-1231 names $pin, which is on no net"
    }
    eco_unroute [$iterm getNet]
    utl::info FLW 993 "eco: $pin had no access point, [[$iterm getNet] getName] unrouted"
  }
  return 0
}

# The detailed route's arguments, as the flow's own stage gives them
proc eco_route_arguments {} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend arguments -verbose 1
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set arguments $::env(DETAILED_ROUTE_ARGS)
  }
  return [concat \
    [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/maze.log] \
    $arguments]
}

# Detailed route, fill, supplies, the summary's routed figures and the
# summary. STATE holds the session's figures, cell changes and count of
# nets routed again. Returns 0 where the route stopped on a pin without
# access point: the database and STATE are then written for
# flow/scripts/eco_route.tcl, which calls this again in a new session.
proc eco_route_finish {state} {
  global block corners
  set_propagated_clock [all_clocks]
  set arguments [eco_route_arguments]
  if {![eco_detailed_route $arguments]} {
    write_db $::env(RESULTS_DIR)/6_0_eco_route.odb
    set channel [open $::env(RESULTS_DIR)/6_0_eco_state.tcl w]
    puts $channel [list set eco_state $state]
    close $channel
    utl::info FLW 755 "eco: the detailed route goes on in a session of its own"
    return 0
  }

  # ASAP7 has no antenna rules, so the repair finds nothing; a repair that
  # changed the design would need a second detailed route in this session
  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT)
      && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    if {[repair_antennas]} {
      utl::error FLW 756 "eco: the antenna repair changed the design, which this round cannot route again"
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

  if {![design_is_routed]} {
    write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
    utl::error FLW 995 "eco: the design has unrouted nets after detailed route"
  }
  set markers 0
  if {[file exists $::env(REPORTS_DIR)/6_0_eco_drc.rpt]} {
    set channel [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
    set markers [llength [regexp -all -inline {violation type} [read $channel]]]
    close $channel
  }
  if {$markers > 0} {
    write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
    utl::error FLW 996 "eco: detailed route left $markers violations"
  }

  # Fill and supplies
  if {[env_var_exists_and_non_empty FILL_CELLS]} {
    log_cmd filler_placement $::env(FILL_CELLS)
    set illegal [check_placement -verbose]
    if {$illegal > 0} {
      utl::error FLW 997 "eco: $illegal cells placed illegally after fill"
    }
  }
  global_connect
  if {$::env(USE_FILL)} {
    density_fill -rules $::env(FILL_CONFIG)
  }

  write_db $::env(RESULTS_DIR)/6_1_fill.odb

  # Extracted parasitics of the new routing, for the summary only. The
  # database is written first, because extraction drops the router's patches
  # from the wires.
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/6_0_eco.spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner $corners {
    read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco.spef
  }
  dict lappend state figures {*}[eco_figures routed]
  eco_summary $state
  return 1
}

# The round's constraints and its summary report
proc eco_summary {state} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  set lines [list "ECO summary of $::env(DESIGN_NAME)" \
    [format "%-9s %-6s %10s %10s %6s %6s" stage corner "setup ps" "hold ps" slews caps]]
  foreach row [dict get $state figures] {
    lappend lines [format "%-9s %-6s %10.1f %10.1f %6d %6d" {*}$row]
  }
  dict for {what count} [dict get $state changes] {
    lappend lines [format "%-26s %6d" "cells $what" $count]
  }
  lappend lines [format "%-26s %6d" "nets routed again" [dict get $state open_nets]]
  set channel [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
  puts $channel [join $lines \n]
  close $channel
  puts \n[join $lines \n]
}
