# ============================================================================
# finish.tcl  Fill cells, final views, picture and signed-off timing
# ============================================================================

source [file dirname [info script]]/corners.tcl
set out_dir $::env(STAGE_DIR)

read_db $out_dir/eco.odb
setup_routing

# ---- Fill ------------------------------------------------------------------
# Plain fillers only, since decap cells placed after routing can break the
# spacing to the wires. Each threshold flavour needs fillers of its own
# implant (DPL-0050 with RVT fillers alone).
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/final_grid_$net.rpt
}

# ---- Final views -----------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db      $out_dir/final.odb
write_def     $out_dir/final.def
write_verilog $out_dir/final.v

# ---- Picture ---------------------------------------------------------------
save_image -resolution 0.1 $out_dir/routed.png

# ---- Timing on extracted parasitics ----------------------------------------
set ::clock_tree_built 1
extract_routed $out_dir/final.spef
read_constraints $::env(SDC) func
require_constrained
write_summary $out_dir/final_summary.txt "final, extracted parasitics"
write_clock_report $out_dir/final_clock.rpt "final"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $out_dir/final_hold.rpt
