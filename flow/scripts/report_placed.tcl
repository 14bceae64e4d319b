# ============================================================================
# report_placed.tcl
# Cell counts, utilization and slow-corner timing after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------------

set counts [dict create logic 0 scan 0 taps 0 macros 0]
set area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } elseif {[string match SDFH* $name]} {
    dict incr counts scan
  } else {
    dict incr counts logic
  }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cells     [expr {[dict get $counts logic] + [dict get $counts scan]}]

set summary [list \
  [format "cells        %d (%d scan flops), %d taps, %d macros" $cells [dict get $counts scan] [dict get $counts taps] [dict get $counts macros]] \
  [format "core         %.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] \
  [format "utilization  %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $area / $core_area}]] \
  [format "flow SDC     setup slow WNS %.1f ps, TNS %.1f ps, hold fast WNS %.1f ps" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]]

report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/placed_worst_path_flow.txt

# ----------------------------------------------------------------------------
# Functional mode as sign-off reads it
# ----------------------------------------------------------------------------

source $::env(FUNC_SDC)
lappend summary [format "func SDC     setup slow WNS %.1f ps, TNS %.1f ps, hold fast WNS %.1f ps" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]

report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/placed_worst_path_func.txt

# Port paths, against the partition's share of the period
proc port_path {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps slack (%s to %s)" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
lappend summary "input ports  [port_path -from [all_inputs]]"
lappend summary "output ports [port_path -to [all_outputs]]"
lappend summary "registers    [port_path -from [all_registers -clock_pins] -to [all_registers -data_pins]]"

report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -corner slow \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/placed_worst_register_path.txt

set report [open $::env(REPORTS_DIR)/placed_summary.txt w]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report
