# ============================================================================
# combiner_macros.tcl
# Places the four lane buffers of cpe_combiner
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Lane buffers by the lane index in their names
set indexed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> lane]} {
      utl::error FLW 931 "combiner_macros: no lane index in [$inst getName]"
    }
    lappend indexed [list $lane $inst]
  }
}
if {[llength $indexed] != 4} {
  utl::error FLW 932 "combiner_macros: [llength $indexed] fakeregfile_128x64, 4 expected"
}

set master [[lindex $indexed 0 1] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# A row along the north edge, lane 0 westmost as the links enter. Each
# buffer's pins face west into a channel of its own, and the strip east of
# the last one is as wide as a channel and serves the egress logic.
set channel [expr {($core_x1 - $core_x0 - 4 * $width) / 5}]
set y [expr {$core_y1 - $height}]

foreach pair [lsort -integer -index 0 $indexed] {
  lassign $pair lane buffer
  set x [expr {$core_x0 + $channel + $lane * ($width + $channel)}]
  place_macro -macro_name [$buffer getName] -location [list $x $y] -orientation R0

  # place_macro puts the pins on track, which may lift the macro past the
  # core edge. It is then moved down by a track at a time.
  set lower $y
  while {[[$buffer getBBox] yMax] > [$core yMax]} {
    set lower [expr {$lower - 0.048}]
    $buffer setPlacementStatus PLACED
    place_macro -macro_name [$buffer getName] -location [list $x $lower] -orientation R0 -allow_overlap
  }
  $buffer setPlacementStatus FIRM
}
