# ============================================================================
# handoff_unconstrained.sdc  No output delay on data_out[1]
# ============================================================================

create_clock -name clk -period 938 [get_ports clk]

set_input_delay  375 -clock clk [get_ports {valid_in data_in[*]}]
set_output_delay 375 -clock clk [get_ports {ready_out data_out[0]}]
