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

# Columns of two, centred in height. The west column is mirrored, so its
# pins face east, and every other column is not, so its pins face west. The
# logic between the west column and the next one serves two columns of pins
# and the logic east of the middle serves one, so a middle column stands two
# thirds of the way across the free width. A lane is then short and wide,
# which keeps the top's rows low.
set columns    [expr {($count + 1) / 2}]
set row_height 0.27
set track      0.054
# The lowest output pin (rd_out[0], M4) lies 48 nm above the SRAM's edge,
# too close to the obstruction of an SRAM abutted below it. The two of a
# column stand a row apart.
set stack_gap  $row_height
set stack_y    [expr {$core_y0 + floor(($core_y1 - $core_y0 - 2 * $height - $stack_gap) / 2 / $row_height) * $row_height}]
set free       [expr {$core_x1 - $core_x0 - $columns * $width}]

set column_x [list $core_x0]
for {set column 1} {$column < $columns - 1} {incr column} {
  set share [expr {1.0 - double($columns - 1 - $column) / ($columns - 1) / 1.5}]
  set x [expr {$core_x0 + $column * $width + $share * $free}]
  lappend column_x [expr {floor($x / $track) * $track}]
}
lappend column_x [expr {$core_x1 - $width}]

set sites {}
for {set index 0} {$index < $count} {incr index} {
  set column [expr {$index / 2}]
  set level  [expr {$index % 2}]
  set orient [expr {$column == 0 ? "MY" : "R0"}]
  lappend sites [list [lindex $column_x $column] [expr {$stack_y + $level * ($height + $stack_gap)}] $orient]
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
