# ============================================================================
# lane_macros.tcl
# Places the bitmap SRAMs of cpe_lane
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Bitmap copies in name order
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend named [list [$inst getName] $inst]
  }
}
# One copy for each code looked up a cycle, three to six
set count [llength $named]
if {$count < 3 || $count > 6} {
  utl::error FLW 921 "lane_macros: $count fakeram_256x64, 3 to 6 expected"
}
set srams {}
foreach pair [lsort -dictionary -index 0 $named] {
  lappend srams [lindex $pair 1]
}

set master [[lindex $srams 0] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Two stacks, centred in height, the west one taking the odd copy. The west
# stack is mirrored and the east one is not, so that every pin edge faces
# the logic in the middle.
set west_count [expr {($count + 1) / 2}]
set row_height 0.27
set stack_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $west_count * $height) / 2 / $row_height) * $row_height}]

set sites {}
for {set index 0} {$index < $count} {incr index} {
  if {$index < $west_count} {
    lappend sites [list $core_x0 [expr {$stack_y + $index * $height}] MY]
  } else {
    set level [expr {$index - $west_count}]
    lappend sites [list [expr {$core_x1 - $width}] [expr {$stack_y + $level * $height}] R0]
  }
}

foreach sram $srams site $sites {
  lassign $site x y orient
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orient

  # place_macro puts the pins on track, which may push the east stack past
  # the core edge. It is then moved west by a track at a time.
  while {[[$sram getBBox] xMax] > [$core xMax]} {
    set x [expr {$x - 0.036}]
    $sram setPlacementStatus PLACED
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orient -allow_overlap
  }
  $sram setPlacementStatus FIRM
}
