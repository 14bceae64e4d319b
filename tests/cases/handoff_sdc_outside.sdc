# ============================================================================
# handoff_sdc_outside.sdc
# A hand-off SDC that still leans on the sign-off installation
# ============================================================================

set_units -time ps -capacitance fF
create_clock -name clk_core -period 943.4 [get_ports clk_core]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 528.304 [get_ports in_valid]
set_output_delay -clock clk_core -reference_pin [get_pins {u_decoder.item_data[33]$_DFF_P_/CLK}] -max 528.304 [get_ports in_ready]
read_sdc constraints/cpe_lane_func.sdc
