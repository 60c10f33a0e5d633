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
# With ENA or SE at a constant 1 (scan_en in shift), OpenSTA keeps only the
# ICG's conditional falling arc, and the registers behind it go untimed.
# Such pins are set to X, as flat timing does, which enables every CLK to
# GCLK arc. A chip-level run of this SDC in OpenSTA needs the same.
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
