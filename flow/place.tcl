# ============================================================================
# place.tcl  Timing-driven placement, scan stitching and repair
# ============================================================================

source [file dirname [info script]]/session.tcl
set out_dir $::env(STAGE_DIR)

read_db $out_dir/floorplan.odb
setup_routing
read_constraints $::env(SDC) func

# Wide nets are split in repair. The slice's 64- to 112-load nets left 127
# pins over the slew limit and 224 ps of wire on its worst path once routed.
if {[info exists ::env(MAX_FANOUT)]} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}

# ---- Global placement ------------------------------------------------------
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# The banks block M1 to M4, so every bus crosses the street on M2 and M4
# alone. Cells are spread to 45% to leave M2 for pin access there, since at
# 60% the street and the channel mouths overflowed on M2.
global_placement -timing_driven -routability_driven -density 0.45

# ---- Scan chains -----------------------------------------------------------
source [file dirname [info script]]/scan_stitch.tcl
require_constrained

# ---- Port buffers and repair -----------------------------------------------
# buffer_ports passes over inputs under case analysis, and repair_design over
# constant nets, so scan_en is released while both run. Its 4,700 scan-enable
# pins then get a buffer tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup

# ---- Detailed placement ----------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ---- Supplies --------------------------------------------------------------
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/place_grid_$net.rpt
}

write_db $out_dir/place.odb
