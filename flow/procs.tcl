# ============================================================================
# procs.tcl  Routing set-up and constraint checks shared by stages
# ============================================================================

# ---- Wire RC and routing layers --------------------------------------------
# Called once the design is linked.
proc setup_routing {} {
  source $::kit_rc
  # The platform's clock estimate is 51 ohm/um, while the tree runs on M5 at 19.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M5 -clock M3-M5
}

# ---- Constraint checks -----------------------------------------------------
# A name in the SDC that matches nothing is only a warning in OpenSTA, so the
# messages are caught and the stage stops on any of them.
proc read_constraints {sdc mode} {
  set ::SIGNOFF_MODE $mode
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "read_constraints: $message"
  }
  if {[regexp -line {^.*(not found|no valid objects).*$} $log line]} {
    error "read_constraints: $sdc ($mode) names nothing: $line"
  }
}

proc require_constrained {} {
  utl::redirectStringBegin
  check_setup -verbose
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {[string trim $log] ne ""} {
    error "require_constrained: check_setup reports problems"
  }
}
