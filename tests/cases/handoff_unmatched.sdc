# ============================================================================
# handoff_unmatched.sdc  Exception on a register the block does not hold
# ============================================================================

create_clock -name clk -period 938 [get_ports clk]

set_input_delay  375 -clock clk [get_ports {valid_in data_in[*]}]
set_output_delay 375 -clock clk [get_ports {ready_out data_out[*]}]

set_multicycle_path -setup 2 -to [get_pins data_reg2/D]
