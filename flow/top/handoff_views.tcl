# ============================================================================
# handoff_views.tcl  Abstract, timing model and SDC of the top
# ============================================================================

# One corner is loaded per session. With several, the fast view would get
# the slow clock-to-output and hide hold misses in the chip.
source $::env(KIT_DIR)/kit.tcl
source [file dirname [info script]]/../procs.tcl
source [file dirname [info script]]/../view_checks.tcl
set ::view_generator "flow/top/handoff_views.tcl (make handoff-views)"
set_thread_count $::env(THREADS)
set views_dir $::env(HANDOFF_DIR)
file mkdir $views_dir

array set role {SS slow TT typical FF fast}
set corner $::env(HANDOFF_CORNER)
if {![info exists role($corner)]} {
  error "handoff_views: unknown corner $corner"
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
foreach name $::env(HANDOFF_MACROS) {
  read_liberty [lindex $kit_macro($name) 1]
}
read_liberty $::env(SLICE_VIEWS_DIR)/slc_slice_$role($corner).lib

read_db $::env(TOP_DB)

# HANDOFF_MODE func or shift writes that mode's SDC, and model the timing
# model, which is timed in func.
set part func
if {[info exists ::env(HANDOFF_MODE)]} {
  set part $::env(HANDOFF_MODE)
}
if {$part ni {func shift model}} {
  error "handoff_views: unknown HANDOFF_MODE $part"
}
set mode [expr {$part eq "model" ? "func" : $part}]

# A block without a timing view would drop out of the model unnoticed
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
    error "handoff_views: no Liberty view of [$master getName] ([$inst getName])"
  }
}

if {$corner eq "SS" && $part eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/bayberry_slc.lef
  mark_generated $views_dir/bayberry_slc.lef
}

# ---- Parasitics and constraints --------------------------------------------
# The SPEF is read ahead of the SDC, so that the register which the port
# budgets take as the mean clock arrival is chosen on extracted wires.
read_spef $::env(TOP_SPEF)

set ::clock_tree_built  1
set ::env(SIGNOFF_MODE) $mode
if {$part eq "model"} {
  # The model's check arcs are tabled over the input slew (view_checks.tcl),
  # which a driving cell on the data inputs would fix, so the drivers are
  # held back in this session. The func session writes the SDC with them.
  without_input_drivers {
    read_constraints $::env(HANDOFF_SDC) $mode
  }
} else {
  read_constraints $::env(HANDOFF_SDC) $mode
}

# Only the model's mode stops here. The shift SDC is written as it stands,
# and check-handoff judges it with the other views.
if {$mode eq "func"} {
  require_constrained
}

# ---- Clock port drivers ----------------------------------------------------
# write_timing_model counts a clock port's driving cell into every arc, so
# the session stops while the SDC leaves one on a clock source.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set handle [file tempfile applied .sdc]
close $handle
write_sdc -no_timestamp $applied
set handle [open $applied]
set lines [split [read $handle] \n]
close $handle
file delete $applied

set driven {}
foreach line $lines {
  if {![string match set_driving_cell* $line]} continue
  if {![regexp {\[get_ports \{(.+)\}\]$} $line -> names]} {
    error "handoff_views: unread line of the applied SDC: $line"
  }
  foreach name $names {
    if {$name in $clock_ports} {
      lappend driven $name
    }
  }
}
if {[llength $driven]} {
  error "handoff_views: $::env(HANDOFF_SDC) sets a driving cell on clock port [join $driven {, }]"
}
puts "handoff_views: no driving cell on clock ports [join $clock_ports {, }]"

# The constraints as applied go with the views, since the SDC in the
# repository reads the sign-off tool's helper procedures.
if {$part ne "model"} {
  if {$corner eq "SS"} {
    write_sdc -no_timestamp $views_dir/bayberry_slc_$mode.sdc
    mark_generated $views_dir/bayberry_slc_$mode.sdc
  }
  exit
}

# ---- Timing model ----------------------------------------------------------
# Check arcs timed with the SDC's derates and tabled over the input slew
# (view_checks.tcl)
set_input_transition [lindex $view_check_slews 1] [all_inputs -no_clocks]
set model $views_dir/bayberry_slc_$role($corner).lib
write_timing_model -library_name bayberry_slc_$role($corner) -cell_name bayberry_slc $model.model
table_check_arcs $model "handoff_views: $corner"
