# ============================================================================
# scan_stitch.tcl  Stitch the scan flops into chains by location
# ============================================================================

# The flops of each clock are split into horizontal bands of equal count, one
# chain each, and visited row by row in alternating directions, one clock
# gate's flops at a time. SDFH drives QN only, so every hop inverts the
# shifted data. The chain list is written for the shift test.

# ---- Settings --------------------------------------------------------------
# A caller may set these before sourcing. scan_chain_clocks names the clock
# port of each chain (* takes any clock), and scan_block_outputs maps a
# hardened instance to the scan_out index of its first chain.
if {![info exists scan_chain_clocks]} {
  set scan_chain_clocks {* * * *}
}
if {![info exists scan_first_chain]} {
  set scan_first_chain 0
}
if {![info exists scan_block_outputs]} {
  set scan_block_outputs {}
}
if {![info exists scan_chain_file]} {
  set scan_chain_file $::env(STAGE_DIR)/scan_chains.txt
}
set lane_height 5.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Clock of a flop -------------------------------------------------------
# Clock gates are followed through their CLK pin, buffers and inverters
# through their single input, up to the clock port.
proc clock_port {iterm} {
  for {set hop 0} {$hop < 64} {incr hop} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set inputs {}
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

# ---- Scan outputs ----------------------------------------------------------
# The RTL ties scan_out low, so the tie cell and its buffer lose this load,
# and each goes once it drives nothing.
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

proc connect_scan_out {port net} {
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  if {$tied ne "NULL" && $tied ne $net} {
    remove_unloaded $tied
  }
}

proc port_net {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$port getName]_net"]
    $port connect $net
  }
  return $net
}

# ---- Flops by clock ----------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst [clock_port [$inst findITerm CLK]]]
  }
}

set handle [open $scan_chain_file w]
puts $handle "# chain scan_in scan_out length; then one flop a line, scan_in side first"
puts $handle "# a hardened block's chain gives its instance in place of the length"

set total 0
foreach clock [lsort -unique $scan_chain_clocks] {
  set chains [lsearch -all -exact $scan_chain_clocks $clock]
  set members {}
  set others  {}
  foreach flop $flops {
    if {[string match $clock [lindex $flop 3]]} {
      lappend members $flop
    } else {
      lappend others $flop
    }
  }
  set flops $others
  if {[llength $members] < [llength $chains]} {
    error "scan_stitch: only [llength $members] scan flops on clock $clock"
  }
  set members   [lsort -integer -index 1 $members]
  set per_chain [expr {int(ceil(double([llength $members]) / [llength $chains]))}]
  incr total [llength $members]

  for {set slot 0} {$slot < [llength $chains]} {incr slot} {
    set chain [expr {$scan_first_chain + [lindex $chains $slot]}]
    set band  [lrange $members [expr {$slot * $per_chain}] [expr {($slot + 1) * $per_chain - 1}]]

    # Flops behind one clock gate are chained together, in serpentine order,
    # and the gates are visited by their mean height. A hop between two gated
    # branches sees their skew as a hold miss, and interleaved entries of one
    # buffer took some 500 hold buffers when chained by location alone.
    set branches [dict create]
    foreach flop $band {
      dict lappend branches [[[lindex $flop 2] findITerm CLK] getNet] $flop
    }
    set visits {}
    dict for {net members_of_branch} $branches {
      set sum 0
      foreach flop $members_of_branch {
        incr sum [lindex $flop 1]
      }
      lappend visits [list [expr {$sum / [llength $members_of_branch]}] $members_of_branch]
    }
    set order {}
    set westward 0
    foreach visit [lsort -integer -index 0 $visits] {
      set lanes [dict create]
      foreach flop [lindex $visit 1] {
        dict lappend lanes [expr {int([lindex $flop 1] / ($lane_height * $dbu))}] $flop
      }
      foreach lane [lsort -integer [dict keys $lanes]] {
        set row [lsort -integer -index 0 [dict get $lanes $lane]]
        if {$westward} {
          set row [lreverse $row]
        }
        lappend order {*}$row
        set westward [expr {!$westward}]
      }
    }

    # Connections
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [port_net $block $scan_in]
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
    connect_scan_out $scan_out $previous
  }
}
if {[llength $flops] > 0} {
  error "scan_stitch: [llength $flops] scan flops on no chain's clock, such as [[lindex $flops 0 2] getName]"
}

# ---- Chains of hardened blocks -----------------------------------------------
# The block's scan inputs are wired in the RTL, its outputs only here.
dict for {name first} $scan_block_outputs {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan_stitch: no instance $name"
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set chain    [expr {$first + $bit}]
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set inside   [$inst findITerm "scan_in\[$bit\]"]
    if {[$scan_in getNet] eq "NULL" || [$scan_in getNet] ne [$inside getNet]} {
      error "scan_stitch: scan_in\[$chain\] does not reach $name/scan_in\[$bit\]"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan_out_$bit"]
      $iterm connect $net
    }
    connect_scan_out [$block findBTerm "scan_out\[$chain\]"] $net
    puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] $name"
  }
}
close $handle
puts "scan_stitch: $total flops in [llength $scan_chain_clocks] chains"
