# ============================================================================
# gate_enables.tcl  Clock gate enables held open by case analysis
# ============================================================================

# With ENA or SE at a constant 1, OpenSTA keeps only the ICG's conditional
# falling arc, and the registers behind it go untimed. Such pins are set to
# X, which enables every CLK to GCLK arc. The pins are returned.
proc open_held_gates {} {
  set held_open {}
  set iterator [sta::leaf_instance_iterator]
  while {[$iterator has_next]} {
    set inst [$iterator next]
    if {![string match ICG* [[$inst liberty_cell] name]]} continue
    foreach port {ENA SE} {
      set pin [$inst find_pin $port]
      if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held_open $pin
      }
    }
  }
  $iterator finish

  if {[llength $held_open]} {
    suppress_msg 1521
    set_logic_dc $held_open
  }
  return $held_open
}
