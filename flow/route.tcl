# ============================================================================
# route.tcl  Detailed route and antenna check
# ============================================================================

source [file dirname [info script]]/corners.tcl
set out_dir $::env(STAGE_DIR)

read_db $out_dir/grt.odb
setup_routing

# ---- Detailed route --------------------------------------------------------
# The guides come from the database written at global route, and the layers
# from setup_routing. Stopped after ten passes, the r14 top still halved its
# markers each pass (1,284, 998, 504), and five more took it to 139. Once
# under some 2,000 markers a pass takes one to three minutes, so the router
# runs up to ROUTE_PASSES passes (20 unless set) and stops early at zero.
# Each pass's count is in the stage log (DRT-0199).
set passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 20}]
detailed_route \
  -output_drc           $out_dir/route_drc.rpt \
  -droute_end_iter      $passes \
  -verbose              1
set markers [drt::detailed_route_num_drvs]

# ---- Antennas --------------------------------------------------------------
# The ASAP7 technology LEF states no antenna rules and the kit has no diode
# cell, so the check can only confirm that nothing is found. A violation
# stops the stage.
check_antennas -report_file $out_dir/route_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets break antenna rules"
}

global_connect
write_db $out_dir/route.odb

# ---- Reports ---------------------------------------------------------------
set ::clock_tree_built 1
extract_routed $out_dir/route.spef
read_constraints $::env(SDC) func
require_constrained
write_summary $out_dir/route_summary.txt "after detailed route, extracted parasitics"
set handle [open $out_dir/route_summary.txt a]
puts $handle [format "%-28s %10d" "router DRC markers" $markers]
puts $handle [format "%-28s %10d" "router passes (limit)" $passes]
puts $handle [format "%-28s %10d" "antenna violations" $antenna_nets]
close $handle
write_clock_report $out_dir/route_clock.rpt "after detailed route"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/route_hold.rpt
