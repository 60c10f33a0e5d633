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
check_setup -verbose

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
puts "handoff_sdc: checked, clocks [join [lsort $clocks] {, }]"
