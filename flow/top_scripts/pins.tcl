# ============================================================================
# pins.tcl
# cpe_top pins by edge, egress following the combiner
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::pin_length 0.204
set pin_length $::pin_length

# Track grids of the pin layers, as {pitch offset}
set ::tracks {M4 {0.048 0.012} M5 {0.048 0.012} M6 {0.064 0.016}}

proc on_track {value layer} {
  lassign [dict get $::tracks $layer] pitch offset
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc bus_bits {name} {
  return [lsort -dictionary [lmap port [get_ports $name] {get_name $port}]]
}

# Pins spread evenly along a straight stretch of the outline, in list order
proc spread_pins {names edge layer from to} {
  set pin_length $::pin_length
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [on_track [expr {$from + ($index + 0.5) * $step}] $layer]
    switch $edge {
      west  { set location [list [expr {$pin_length / 2}] $along]
              set size [list $pin_length 0.024] }
      south { set location [list $along [expr {$pin_length / 2}]]
              set size [list 0.024 $pin_length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Stretches of the west edge, around the row channel
set lane_box  [[[$block findInst u_lane1] getBBox] yMax]
set upper_box [[[$block findInst u_lane0] getBBox] yMin]
set channel_low  [expr {$lane_box / double($units)}]
set channel_high [expr {$upper_box / double($units)}]

# ============================================================================
# West edge: ingress, then the core clock and reset at the row channel
# ============================================================================

set ingress [concat [bus_bits ingress_tdata*] [bus_bits ingress_tkeep*] \
  ingress_tlast ingress_tvalid ingress_tready]
set south_share [expr {($channel_low - 4.0) / ($channel_low - 4.0 + $height - 4.0 - $channel_high)}]
set split [expr {round([llength $ingress] * $south_share)}]
spread_pins [lrange $ingress 0 [expr {$split - 1}]] west M4 4.0 [expr {$channel_low - 1.0}]
spread_pins [lrange $ingress $split end] west M4 [expr {$channel_high + 1.0}] [expr {$height - 4.0}]

set channel_mid [expr {($channel_low + $channel_high) / 2}]
spread_pins {clk_core rst_core_n} west M4 [expr {$channel_mid - 1.0}] [expr {$channel_mid + 1.0}]

# ============================================================================
# South edge: register port, its clock and reset, then test pins
# ============================================================================

set register [concat clk_reg rst_reg_n reg_req reg_write [bus_bits reg_addr*] [bus_bits reg_wdata*] \
  reg_ack reg_error reg_irq [bus_bits reg_rdata*]]
set test [concat scan_en test_mode [bus_bits scan_in*] [bus_bits scan_out*]]
spread_pins $register south M5 2.0 40.0
spread_pins $test south M5 40.0 60.0

# ============================================================================
# Notch edge: egress, level with the combiner's own pins
# ============================================================================

# Each egress pin faces the combiner pin of the same name, so the egress
# wires cross the notch gap straight and keep the combiner's order.
set combiner [$block findInst u_combiner]
set order [open $::env(REPORTS_DIR)/egress_pin_order.txt w]
set egress [concat [bus_bits egress_tdata*] [bus_bits egress_tkeep*] egress_tlast egress_tvalid egress_tready]
set placed {}
foreach name $egress {
  set iterm [$combiner findITerm $name]
  if {$iterm == "NULL"} {
    utl::error FLW 703 "u_combiner has no pin $name"
  }
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set layer M4
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set name_of [[$shape getTechLayer] getName]
      if {$name_of in {M4 M6}} {
        set layer $name_of
      }
    }
  }
  set y [on_track $y $layer]
  if {[dict exists $placed $layer,$y]} {
    utl::error FLW 704 "$name and [dict get $placed $layer,$y] meet on one $layer track at y $y"
  }
  dict set placed $layer,$y $name
  place_pin -pin_name $name -layer $layer -location [list [expr {$notch_x - $pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024]
  lappend rows [list $y $name $layer]
}
foreach row [lsort -real -index 0 $rows] {
  puts $order [format "%9.3f  %-4s %s" [lindex $row 0] [lindex $row 2] [lindex $row 1]]
}
close $order

# Every port must now be placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 705 "pin [$bterm getName] has no place"
  }
}
