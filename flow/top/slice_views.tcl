# ============================================================================
# slice_views.tcl  Abstract and timing model of the slice, one corner
# ============================================================================

# One corner is loaded per session. With several, the fast view would get
# the slow clock-to-output and hide hold misses at the top.
source $::env(KIT_DIR)/kit.tcl
source [file dirname [info script]]/../view_checks.tcl
set ::view_generator "flow/top/slice_views.tcl (make slice-views)"
set_thread_count $::env(THREADS)
set views_dir $::env(SLICE_VIEWS_DIR)
file mkdir $views_dir

array set role {SS slow TT typical FF fast}
set corner $::env(SLICE_CORNER)
if {![info exists role($corner)]} {
  error "slice_views: unknown corner $corner"
}

# ---- Liberty ---------------------------------------------------------------
# Standard cells are read first, so that ps and fF are the session's units.
# The SRAM views are typical only and serve every corner.
suppress_message STA 1212
foreach flavour {RVT LVT SLVT} {
  foreach lib $kit_lib($corner,$flavour) {
    read_liberty $lib
  }
}
foreach name [lsort [array names kit_macro]] {
  read_liberty [lindex $kit_macro($name) 1]
}

read_db $::env(SLICE_DB)
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/slc_slice.lef
  mark_generated $views_dir/slc_slice.lef
}

# ---- Timing model ------------------------------------------------------------
# The slice's own SDC sets no driving cell on clk, which write_timing_model
# would otherwise count into every arc.
set ::env(SIGNOFF_MODE) func
set ::env(SLICE_VIEWS)  1
source $::kit_rc
set_wire_rc -clock -layer M5

# A routed slice comes with its tree and extracted parasitics, a slice with
# a tree but no wires yet with placement estimates, and a placed one with an
# ideal clock as well.
if {[info exists ::env(SLICE_PROPAGATED)] && $::env(SLICE_PROPAGATED) ne ""} {
  set ::clock_tree_built 1
}

without_input_drivers {
  read_sdc $::env(SLICE_SDC)
}

if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
  read_spef $::env(SLICE_SPEF)
} else {
  estimate_parasitics -placement
}
set_input_transition [lindex $view_check_slews 1] [all_inputs -no_clocks]
set model $views_dir/slc_slice_$role($corner).lib
write_timing_model -library_name slc_slice_$role($corner) -cell_name slc_slice $model.model

# ---- Check arcs --------------------------------------------------------------
# Timed with the SDC's derates and tabled over the input slew (view_checks.tcl)
table_check_arcs $model "slice_views: $corner"
