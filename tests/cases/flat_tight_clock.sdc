# ============================================================================
# flat_tight_clock.sdc  Top constraints with clk tightened to 600 ps
# ============================================================================

source constraints/bayberry_slc.sdc

# Redefining clk keeps its uncertainty and port delays, but not propagation
create_clock -name clk -period 600 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}
