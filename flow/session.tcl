# ============================================================================
# session.tcl  Liberty, wire RC and layers for an OpenROAD stage
# ============================================================================

source $::env(KIT_DIR)/kit.tcl
set_thread_count $::env(THREADS)

# ---- Liberty, slow corner --------------------------------------------------
suppress_message STA 1212
# Standard cells are read first, so that ps and fF are the session's units.
foreach flavour {RVT LVT SLVT} {
  foreach lib $kit_lib(SS,$flavour) {
    read_liberty $lib
  }
}
foreach name [lsort [array names kit_macro]] {
  read_liberty [lindex $kit_macro($name) 1]
}

source [file dirname [info script]]/procs.tcl
