# ============================================================================
# handoff_sdc_compare.tcl
# Port slacks of a level with project or hand-off SDC
# ============================================================================

# COMPARE_SIDE is project (openroad, the final database and the project's
# constraints as sign-off reads them) or handoff (sta, the hand-off's
# netlist, SPEF and SDC)
set side   $::env(COMPARE_SIDE)
set level  $::env(COMPARE_LEVEL)
set mode   $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set spef   $::env(COMPARE_SPEF)
set sdc    $::env(COMPARE_SDC)
set out    $::env(COMPARE_OUT)
if {$side ni {project handoff}} {
  error "handoff_sdc_compare: side $side is neither project nor handoff"
}

sta::set_thread_count 1
file mkdir $out
set result [open $out/result.txt w]

proc record {args} {
  puts $::result [join $args]
  flush $::result
}

proc figure {value} {
  if {$value in {INF -INF} || abs($value) > 1e20} {
    return none
  }
  return [format %.4f $value]
}

record session $side $level $mode $corner

# ============================================================================
# Design and constraints
# ============================================================================

suppress_msg 1212
foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}

if {$side eq "project"} {
  read_db $::env(COMPARE_ODB)
  read_spef $spef

  # As sign-off's session: the tree is built, the clocks are propagated
  # after the constraints, on chip variation, and the SPEF is read again.
  # The SDCs set no latency on a pin and no load on a supply port, so
  # sign-off's guards for those are left out.
  set ::clock_tree_built 1
  set role [dict get {SS slow TT typical FF fast} $corner]
  foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
  }
  set here [pwd]
  cd $::env(COMPARE_ROOT)
  source $sdc
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef

  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    record reference $clock $label
  }
} else {
  read_verilog $::env(COMPARE_NETLIST)
  if {![link_design $level]} {
    error "handoff_sdc_compare: $level does not link"
  }
  read_spef $spef
  read_sdc $sdc
}

write_sdc -no_timestamp -digits 4 $out/constraints_as_read.sdc

# ============================================================================
# Worst port paths
# ============================================================================

# Port to register ends anywhere but at an output port, which includes the
# partitions' timing checks at the top; register to port starts anywhere
# but at an input port
proc worst {kind delay} {
  if {$kind eq "in_reg"} {
    set where [list -from [all_inputs -no_clocks]]
  } else {
    set where [list -to [all_outputs]]
  }
  set ends [find_timing_paths {*}$where -path_delay $delay -group_path_count 100 \
              -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set start [[[$end path] start_path] pin]
    set finish [$end pin]
    if {$kind eq "in_reg" ? ![$finish is_top_level_port] : ![$start is_top_level_port]} {
      return [list [figure [sta::time_sta_ui [$end slack]]] [get_full_name $start] [get_full_name $finish]]
    }
  }
  error "handoff_sdc_compare: no constrained $kind path for $delay"
}

foreach kind {in_reg reg_out} {
  foreach {check delay} {setup max hold min} {
    record worst $kind $check {*}[worst $kind $delay]
  }
}

# ============================================================================
# Every port
# ============================================================================

foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  record port [get_full_name $port] [figure [get_property $port slack_max]] [figure [get_property $port slack_min]]
}

record status done
close $result
