# ============================================================================
# slice_views.tcl  Abstract and slow timing model of the slice
# ============================================================================

# One corner is loaded per session. With several, the fast view would get
# the slow clock-to-output and hide hold misses at the top.
source [file dirname [info script]]/../session.tcl
set views_dir $::env(SLICE_VIEWS_DIR)
file mkdir $views_dir

read_db $::env(SLICE_DB)
write_abstract_lef -bloat_occupied_layers $views_dir/slc_slice.lef

# ---- Timing model ------------------------------------------------------------
# The slice's own SDC sets no driving cell on clk, which write_timing_model
# would otherwise count into every arc.
set ::env(SIGNOFF_MODE) func
set ::env(SLICE_VIEWS)  1
read_sdc $::env(SLICE_SDC)
source $::kit_rc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_timing_model -library_name slc_slice_slow -cell_name slc_slice $views_dir/slc_slice_slow.lib
