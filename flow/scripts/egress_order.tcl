# ============================================================================
# egress_order.tcl
# Writes the egress pin order of the east edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set placed {}
foreach bterm [$block getBTerms] {
  if {[string match egress_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend placed [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$box xMax] / double($dbu)}] [$bterm getName]]
  }
}

set path [file join $::env(RESULTS_DIR) egress_pin_order.txt]
set file [open $path w]
puts $file [format "%-5s  %-18s  %9s  %9s" order pin x_um y_um]
set order 0
foreach item [lsort -integer -index 0 $placed] {
  lassign $item y x name
  puts $file [format "%-5d  %-18s  %9.3f  %9.3f" $order $name $x [expr {$y / double($dbu)}]]
  incr order
}
close $file
utl::info FLW 951 "egress_order: $order pins, south to north, in $path"
