# ============================================================================
# handoff_gated.sdc  Shift-like mode with the clock gate held open
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]

set_input_delay  3000 -clock clk [get_ports {enable data_in}]
set_output_delay 3000 -clock clk [get_ports data_out]
