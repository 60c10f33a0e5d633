# ============================================================================
# handoff_sdc.tcl  Read one hand-off SDC on the final netlist
# ============================================================================

# ---- Design ------------------------------------------------------------------
# The kit's Liberty has timing groups on output pins (STA 1212), which the
# flow also passes over. It is suppressed for the reads only.
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
unsuppress_msg 1212
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# ---- Constraints ---------------------------------------------------------------
# An unmatched name is only a warning, which the calling script counts.
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  puts "Error: read_sdc: $message"
  exit 1
}

# ---- Clock gates held open ---------------------------------------------------
# A chip-level run of the shift SDC in OpenSTA must time through them too.
source [file join [file dirname [info script]] gate_enables.tcl]
set held_open [open_held_gates]
puts "handoff_sdc: [llength $held_open] ICG enable pins at 1 set to X"
foreach pin $held_open {
  puts "handoff_sdc: held open [get_full_name $pin]"
}

check_setup -verbose

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
puts "handoff_sdc: checked, clocks [join [lsort $clocks] {, }]"
