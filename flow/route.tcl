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

# ---- Antennas, database and reports ------------------------------------------
source [file dirname [info script]]/route_reports.tcl
finish_route $out_dir route "after detailed route" $markers $passes {}
