# ============================================================================
# handoff_sdc_plain.sdc
# A hand-off SDC with its budgets as figures
# ============================================================================

set_units -time ps -capacitance fF
create_clock -name clk_core -period 943.4 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_timing_derate -early -cell_delay 0.9 [get_lib_cells */fakeram_256x64]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_case_analysis 0 [get_pins {u_decoder.item_data[33]$_DFF_P_/SE}]

# Budgets from u_decoder.item_data[33]$_DFF_P_/CLK
set_input_delay -clock clk_core -max 745.8228 [get_ports {in_data[*] in_valid}]
set_input_delay -clock clk_core -min 182.979 [get_ports {in_data[*] in_valid}]
set_output_delay -clock clk_core -min -182.979 \
  [get_ports in_ready]
set_propagated_clock [get_clocks clk_core]
set_operating_conditions -analysis_type on_chip_variation
