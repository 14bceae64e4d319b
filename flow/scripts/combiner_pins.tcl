# ============================================================================
# combiner_pins.tcl
# Pin sides and order of cpe_combiner
# ============================================================================

source [file join [file dirname [info script]] pin_lists.tcl]

lassign [pin_lists::die] die_x0 die_y0 die_x1 die_y1
set width  [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
set middle [expr {$die_x0 + $width / 2}]

# The four links enter on the south edge in lane order, lane 0 westmost,
# each with its credit. The clock stands between lanes 1 and 2.
set span [expr {$width / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set names [concat \
    [list "sel_valid\[$lane\]" "sel_last\[$lane\]" "sel_error\[$lane\]" "sel_credit\[$lane\]"] \
    [pin_lists::slice sel_row [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
    [pin_lists::slice sel_word [expr {64 * $lane}] [expr {64 * $lane + 63}]]]
  set from [expr {$die_x0 + $lane * $span + 0.04 * $span}]
  set to   [expr {$die_x0 + ($lane + 1) * $span - 0.04 * $span}]
  pin_lists::constrain bottom $from $to [pin_lists::expand $names]
}
pin_lists::constrain bottom [expr {$middle - 0.02 * $span}] [expr {$middle + 0.02 * $span}] [pin_lists::expand clk_core]

# Group records, reset, test and events enter on the south half of the west edge
set west [pin_lists::expand {grp_valid grp_ready grp_close grp_mode grp_lanes grp_flags grp_row grp_count
                             rst_core_n scan_en test_mode scan_in scan_out stat_packet_done stat_lane_error}]
pin_lists::constrain left [expr {$die_y0 + 0.05 * $height}] [expr {$die_y0 + 0.60 * $height}] $west

# Egress leaves on the east edge, egress_tdata[0] southmost
set egress [pin_lists::expand {egress_tdata egress_tkeep egress_tlast egress_tvalid egress_tready}]
pin_lists::constrain right [expr {$die_y0 + 0.03 * $height}] [expr {$die_y1 - 0.03 * $height}] $egress
