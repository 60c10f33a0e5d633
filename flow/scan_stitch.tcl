# ============================================================================
# scan_stitch.tcl  Stitch the scan flops into chains by location
# ============================================================================

# Flops are split into horizontal bands of equal count, one chain each, and
# visited row by row in alternating directions. SDFH drives QN only, so every
# hop inverts the shifted data. The chain list is written for the shift test.
set chain_count  4
set lane_height  5.0
set chain_file   $::env(STAGE_DIR)/scan_chains.txt

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
if {[llength $flops] < $chain_count} {
  error "scan_stitch: only [llength $flops] scan flops"
}
set flops [lsort -integer -index 1 $flops]

set handle [open $chain_file w]
puts $handle "# chain scan_in scan_out length; then one flop a line, scan_in side first"
set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # Serpentine order inside the band
  set lanes [dict create]
  foreach flop $band {
    dict lappend lanes [expr {int([lindex $flop 1] / ($lane_height * $dbu))}] $flop
  }
  set order {}
  set westward 0
  foreach lane [lsort -integer [dict keys $lanes]] {
    set row [lsort -integer -index 0 [dict get $lanes $lane]]
    if {$westward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set westward [expr {!$westward}]
  }

  # Connections
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      $output connect $previous
    }
    puts $handle [$inst getName]
  }

  # The RTL ties scan_out low, so the tie cell loses this load or goes.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads [lsearch -all -inline -not -exact [lmap iterm [$tied getITerms] {$iterm isOutputSignal}] 1]
    if {[llength $loads] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
}
close $handle
puts "scan_stitch: [llength $flops] flops in $chain_count chains"
