# ============================================================================
# repair.tcl  Setup repair of the placed top at the slow corner
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_db $top_dir/3_place.odb
read_sdc $::env(TOP_SDC)
set_top_rc
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}]

estimate_parasitics -placement
report_worst_slack -max
report_tns

# ---- Setup repair ------------------------------------------------------------
# Clocks are still ideal here, so hold is left to the stage after the tree.
repair_timing -setup -setup_margin 10 -repair_tns 100

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $top_dir/4_repair.odb
