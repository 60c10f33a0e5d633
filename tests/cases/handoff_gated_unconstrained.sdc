# ============================================================================
# handoff_gated_unconstrained.sdc  Gate held open, no output delay
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]

set_input_delay  3000 -clock clk [get_ports {enable data_in}]
