# ============================================================================
# cpe_combiner_shift.sdc
# cpe_combiner scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set clk_period 10000
create_clock -name clk_core -period $clk_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds every scan flop on its scan input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# The shift clock leaves every port 40% of its period outside
set shift_delay 4000

# Scan chains
set_input_delay  {*}$outside -max $shift_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $shift_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Links, group records, egress, events and reset
set data_inputs [get_ports {sel_valid[*] sel_last[*] sel_word[*] sel_row[*] sel_error[*] grp_valid grp_close grp_row[*] grp_count[*] grp_lanes[*] grp_mode grp_flags[*] egress_tready rst_core_n}]
set data_outputs [get_ports {sel_credit[*] grp_ready egress_tdata[*] egress_tkeep[*] egress_tlast egress_tvalid stat_*}]
set_input_delay  {*}$outside -max $shift_delay $data_inputs
set_input_delay  {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $shift_delay $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
