# ============================================================================
# lane_pins.tcl
# Pin sides and order of cpe_lane
# ============================================================================

source [file join [file dirname [info script]] pin_lists.tcl]

lassign [pin_lists::die] die_x0 die_y0 die_x1 die_y1
set width [expr {$die_x1 - $die_x0}]
set middle [expr {$die_x0 + $width / 2}]

# Data enters on the south edge between the SRAM stacks, with reset, test
# and events to the west of it
set lane_port [pin_lists::expand {in_data in_bytes in_header in_last in_valid in_ready}]
set control   [pin_lists::expand {rst_core_n scan_en test_mode scan_in scan_out stat_decode_error}]

pin_lists::constrain bottom [expr {$die_x0 + 0.25 * $width}] [expr {$die_x0 + 0.75 * $width}] $lane_port
pin_lists::constrain bottom [expr {$die_x0 + 0.05 * $width}] [expr {$die_x0 + 0.22 * $width}] $control

# The link leaves on the east half of the north edge. The clock and the
# credit stand just west of the middle, facing the top's row channel.
set link [pin_lists::expand {sel_valid sel_last sel_error sel_row sel_word}]

pin_lists::constrain top [expr {$middle + 0.02 * $width}] [expr {$die_x1 - 0.05 * $width}] $link
pin_lists::constrain top [expr {$middle - 0.06 * $width}] [expr {$middle - 0.02 * $width}] [pin_lists::expand {sel_credit clk_core}]
