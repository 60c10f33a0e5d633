# ============================================================================
# eco_vt_apply.tcl  Put the chosen threshold swaps into the routed database
# ============================================================================
# Reads route.odb afresh and the swap list that flow/eco_vt.tcl chose, swaps
# each cell's master for the same footprint at another threshold, and checks
# that every net keeps its wire. No resizer or router runs in this session,
# so no wire is marked or moved. Timing is read on the route's SPEF, which
# still describes every wire.

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_procs.tcl
set out_dir $::env(STAGE_DIR)

read_routed $out_dir
set block [ord::get_db_block]
set db    [ord::get_db]

proc wireless_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

set before   [timing_figures]
set unrouted [wireless_nets $block]
source $out_dir/eco_swaps.tcl

proc not_taken {reasons} {
  file copy -force $::out_dir/route.odb $::out_dir/eco.odb
  set handle [open $::out_dir/eco_summary.txt w]
  puts $handle "[$::block getName] threshold-swap ECO not taken"
  foreach reason $reasons {
    puts $handle "  $reason"
  }
  puts $handle ""
  puts $handle "eco.odb is a copy of route.odb"
  puts $handle "miss: threshold-swap ECO not taken"
  close $handle
  exit 0
}

if {!$eco_taken} {
  not_taken [linsert $eco_faults 0 "the repair made changes other than threshold swaps:"]
}

# ---- Swaps -----------------------------------------------------------------
set faults {}
foreach {name master} $eco_swaps {
  set inst   [$block findInst $name]
  set target [$db findMaster $master]
  if {$inst eq "NULL" || $target eq "NULL"} {
    lappend faults "$name or $master not found"
    continue
  }
  if {[footprint [[$inst getMaster] getName]] ne [footprint $master]} {
    lappend faults "$name: [[$inst getMaster] getName] and $master differ in footprint"
    continue
  }
  $inst swapMaster $target
}
set lost {}
foreach name [wireless_nets $block] {
  if {[lsearch -exact $unrouted $name] < 0} {
    lappend lost $name
  }
}
if {[llength $lost] > 0} {
  lappend faults "[llength $lost] nets lost their wires: [lrange $lost 0 9]"
}
if {[llength $faults] > 0} {
  not_taken $faults
}

write_db $out_dir/eco.odb

# ---- Reports ---------------------------------------------------------------
read_routed_spef $out_dir/route.spef
read_constraints_on_parasitics
set after [timing_figures]
write_summary $out_dir/eco_summary.txt "after threshold swaps on the routed database, routed parasitics"
write_eco_reports $out_dir
lappend eco_notes [format "%-28s %10d" "clock pins over 55.0 ps" [llength [clock_slew_violators]]]
lappend eco_notes [format "%-28s %10d" "nets without wire" [llength [wireless_nets $block]]]
lappend eco_notes "other changes                none (checked: instances, masters' footprints, pins, nets, places, wires)"
write_eco_summary $out_dir/eco_summary.txt route eco $before $after $eco_notes
