# ============================================================================
# outline.tcl
# Core and die outline from the target utilization
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Area to place
# ----------------------------------------------------------------------------

# Flops are counted at the size of their scan twins, which replace them
# right after the floorplan
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Placement puts a buffer on every signal port
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr port_count
  }
}
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set port_area   [expr {$port_count * [master_area $port_buffer]}]

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

set target     [expr {$::env(PARTITION_UTILIZATION) / 100.0}]
set aspect     $::env(PARTITION_ASPECT)
set margin     $::env(PARTITION_MARGIN)
set min_height 0.0
if {[info exists ::env(PARTITION_MIN_HEIGHT)]} {
  set min_height $::env(PARTITION_MIN_HEIGHT)
}

set tap        [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area   [master_area $tap]
set row_height 0.27
set grid       0.54

# Taps stand every 25 um in a row, with one at each end. Their count follows
# the outline, so the size is found by a few rounds.
set tap_count 0
for {set round 0} {$round < 5} {incr round} {
  set area   [expr {($cell_area + $port_area + $macro_area + $tap_count * $tap_area) / $target}]
  set height [expr {max(sqrt($area / $aspect), $min_height)}]
  set width  [expr {$area / $height}]
  set width  [expr {ceil($width / $grid) * $grid}]
  set height [expr {ceil($height / $grid) * $grid}]
  set rows   [expr {int($height / $row_height)}]
  set tap_count [expr {$rows * (2 + int($width / 25.0))}]
}

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
set die_x1  [expr {$core_x1 + $margin}]
set die_y1  [expr {$core_y1 + $margin}]

unset -nocomplain ::env(CORE_UTILIZATION)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 $die_x1 $die_y1]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set used [expr {$cell_area + $port_area + $macro_area + $tap_count * $tap_area}]
set lines [list \
  [format "cells        %9.1f um2  (%d flops at scan size)" $cell_area $flop_count] \
  [format "port buffers %9.1f um2  (%d ports)" $port_area $port_count] \
  [format "taps         %9.1f um2  (%d estimated)" [expr {$tap_count * $tap_area}] $tap_count] \
  [format "macros       %9.1f um2" $macro_area] \
  [format "core         %9.3f x %.3f um, utilization %.1f%%" $width $height [expr {100.0 * $used / ($width * $height)}]] \
  [format "die          %9.3f x %.3f um" $die_x1 $die_y1]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach line $lines {
  puts "outline: $line"
  puts $report $line
}
close $report
