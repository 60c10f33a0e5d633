# ============================================================================
# write_netlist.tcl  Netlist for gate simulation from a placed database
# ============================================================================

read_db $::env(DB)

# Taps, fillers and decaps have no signal pins and no model
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "write_netlist: [llength $physical] physical cell types left out: $physical"
