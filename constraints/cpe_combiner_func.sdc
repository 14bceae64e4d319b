# ============================================================================
# cpe_combiner_func.sdc
# cpe_combiner functional mode constraints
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

# The register file has a typical view only, so it is derated by 10% at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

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

# Selection links
set link_inputs [get_ports {sel_valid[*] sel_last[*] sel_word[*] sel_row[*] sel_error[*]}]
set_input_delay  {*}$outside -max $channel_delay $link_inputs
set_input_delay  {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $channel_delay [get_ports {sel_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sel_credit[*]}]

# Group records
set group_inputs [get_ports {grp_valid grp_close grp_row[*] grp_count[*] grp_lanes[*] grp_mode grp_flags[*]}]
set_input_delay  {*}$outside -max $channel_delay $group_inputs
set_input_delay  {*}$outside -min 0 $group_inputs
set_output_delay {*}$outside -max $channel_delay [get_ports grp_ready]
set_output_delay {*}$outside -min 0 [get_ports grp_ready]

# Egress drives the top's own ports, and their 470 ps fit inside this budget
set egress_outputs [get_ports {egress_tdata[*] egress_tkeep[*] egress_tlast egress_tvalid}]
set_output_delay {*}$outside -max $channel_delay $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay  {*}$outside -max $channel_delay [get_ports egress_tready]
set_input_delay  {*}$outside -min 0 [get_ports egress_tready]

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
