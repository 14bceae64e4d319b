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
  [format "setup slow   WNS %.1f ps, TNS %.1f ps" [sta::worst_slack_corner [sta::find_corner slow] max] [sta::total_negative_slack_corner_cmd [sta::find_corner slow] max]] \
  [format "hold fast    WNS %.1f ps" [sta::worst_slack_corner [sta::find_corner fast] min]]]

set report [open $::env(REPORTS_DIR)/placed_summary.txt w]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report

# ----------------------------------------------------------------------------
# Worst path
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/placed_worst_path.txt
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
