# ============================================================================
# setup.tcl  Kit, slice view and wire RC of the top flow
# ============================================================================

# Kit Liberty at the slow corner, as the slice flow reads it
source [file dirname [info script]]/../session.tcl
read_liberty $::env(SLICE_LIB)

set top_dir $::env(TOP_DIR)
file mkdir $top_dir/reports

# ---- Wire RC and routing layers ----------------------------------------------
# Called once the design is linked. M8 and M9 carry power alone.
proc set_top_rc {} {
  setup_routing M7
}
