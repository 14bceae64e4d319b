# ============================================================================
# cpe_lane_func.sdc
# cpe_lane functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set clk_period 943.4
create_clock -name clk_core -period $clk_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift and test bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it is derated by 10% at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Every port is registered on both sides. The top keeps 56% of the period
# for its channel wire, and scan ports keep the top's 40%.
set channel_delay [expr {0.56 * $clk_period}]
set scan_delay    [expr {0.40 * $clk_period}]

# Lane port
set lane_inputs [get_ports {in_data[*] in_valid in_header in_last in_bytes[*]}]
set_input_delay  {*}$outside -max $channel_delay $lane_inputs
set_input_delay  {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $channel_delay [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Selection link
set link_outputs [get_ports {sel_valid sel_last sel_word[*] sel_row[*] sel_error}]
set_output_delay {*}$outside -max $channel_delay $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
set_input_delay  {*}$outside -max $channel_delay [get_ports sel_credit]
set_input_delay  {*}$outside -min 0 [get_ports sel_credit]

# Events
set_output_delay {*}$outside -max $channel_delay [get_ports stat_*]
set_output_delay {*}$outside -min 0 [get_ports stat_*]

# Reset and test
set control_inputs [get_ports {rst_core_n scan_en test_mode}]
set_input_delay {*}$outside -max $channel_delay $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Scan chains
set_input_delay  {*}$outside -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
