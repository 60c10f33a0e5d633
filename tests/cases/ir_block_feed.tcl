# ============================================================================
# ir_block_feed.tcl  Where the IR solver feeds a block's current
# ============================================================================

# openroad -no_init -threads 2 -exit tests/cases/ir_block_feed.tcl
# KIT_DIR names the kit set-up (default build/kit), OUT_DIR the output folder.

set here    [file dirname [file normalize [info script]]]
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$here/../../build/kit"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : [pwd]}]
file mkdir $out_dir
source $kit_dir/kit.tcl

read_lef $kit_tech_lef
read_lef $here/ir_block_feed.lef

set db   [ord::get_db]
set tech [ord::get_db_tech]
set dbu  [$tech getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# ---- Sign-off layer resistances ----------------------------------------------
foreach {layer ohms} {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2  M4 0.487  V4 11.8
  M5 0.463  V5 11.8  M6 0.38   V6 8.2   M7 0.401  V7 8.2   M8 0.401  V8 6.3
  M9 0.401  V9 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

# ---- One case ----------------------------------------------------------------
# The block is 21.6 um square at (10.8, 10.8) and draws 3 mW, about
# the slices' power density. With sinks, 24 small sink instances on the
# block's VDD straps share the 3 mW.
set block_x     10.8
set block_y     10.8
set block_power 0.003
set volts       0.7

set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip ir_block_feed]
$block setDieArea  [odb::new_Rect 0 0 [dbu 43.2] [dbu 43.2]]
$block setCoreArea [odb::new_Rect [dbu 1.08] [dbu 1.08] [dbu 42.12] [dbu 42.12]]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD -pin_pattern {^VDD.*} -power
add_global_connection -net VSS -pin_pattern {^VSS.*} -ground

proc run_case {case master with_sinks} {
  global db tech block block_x block_y block_power volts out_dir

  set inst [odb::dbInst_create $block [$db findMaster $master] u_block]
  $inst setLocation [dbu $block_x] [dbu $block_y]
  $inst setPlacementStatus FIRM

  set sinks {}
  if {$with_sinks} {
    set sink_master [$db findMaster ir_feed_sink]
    foreach strap_x {3.54 9.54 15.54} {
      for {set row 0} {$row < 8} {incr row} {
        set sink [odb::dbInst_create $block $sink_master u_sink_[llength $sinks]]
        $sink setLocation [dbu [expr {$block_x + $strap_x}]] [dbu [expr {$block_y + 0.6 + ($row + 0.5) * 2.55 - 0.135}]]
        $sink setPlacementStatus FIRM
        lappend sinks $sink
      }
    }
  }

  # Grid over the block
  global_connect
  set_voltage_domain -power VDD -ground VSS
  define_pdn_grid -name core -pins M7
  add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
  add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
  add_pdn_connect -grid core -layers {M6 M7}
  define_pdn_grid -name block -macro -cells $master -grid_over_boundary
  add_pdn_connect -grid block -layers {M5 M6}
  pdngen

  # With sinks, the block's VDD straps become plain wires and its pin leaves
  # the net, as scripts/ir_spread.tcl does with each slice.
  if {$with_sinks} {
    set strap_wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    foreach shape [[$inst findITerm VDD] getGeometries] {
      lassign $shape layer rect
      odb::dbSBox_create $strap_wire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
    }
    [$inst findITerm VDD] disconnect
  }

  # Instance power
  set_pdnsim_net_voltage -net VDD -voltage $volts
  set_pdnsim_net_voltage -net VSS -voltage 0
  # The solver keeps an instance's power after the instance is destroyed, and a
  # new instance can take its place, so the block's power is always set.
  if {$with_sinks} {
    psm::set_inst_power $inst [sta::cmd_scene] 0.0
    foreach sink $sinks {
      psm::set_inst_power $sink [sta::cmd_scene] [expr {$block_power / [llength $sinks]}]
    }
  } else {
    psm::set_inst_power $inst [sta::cmd_scene] $block_power
  }

  # Grid pins become wires, and sources sit at both ends of every M7 strap
  set net  [$block findNet VDD]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set m7  [$tech findLayer M7]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m7} {
        continue
      }
      set center [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set half   [expr {[$shape getDX] / 2}]
      odb::dbBox_create $pin $m7 [expr {$center - $half}] [$shape yMin] [expr {$center + $half}] [expr {[$shape yMin] + 2 * $half}]
      odb::dbBox_create $pin $m7 [expr {$center - $half}] [expr {[$shape yMax] - 2 * $half}] [expr {$center + $half}] [$shape yMax]
    }
  }
  $pin setPlacementStatus FIRM

  set stem $out_dir/ir_block_feed_$case
  analyze_power_grid -net VDD -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv
  write_pg_spice -net VDD $stem.sp
  report_case $case $stem

  # Clear the case for the next
  pdngen -reset
  psm::clear_solvers
  foreach inst [$block getInsts] {
    odb::dbInst_destroy $inst
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach port [$net getBTerms] {
      odb::dbBTerm_destroy $port
    }
  }
}

# ---- Report ------------------------------------------------------------------
# Injection points and their links come from the solver's own netlist, and the
# current into the grid from the V5 cuts in the current file.
proc report_case {case stem} {
  global block_x block_y

  puts "ir_block_feed: case $case"
  set spice [open $stem.sp]
  set sources 0
  set links   0
  while {[gets $spice line] >= 0} {
    if {[regexp {^I\S*\s+(\S+)\s+0\s+DC\s+(\S+)} $line -> node amps]} {
      incr sources
      if {$sources <= 4} {
        puts [format "  source  %-34s %8.4f mA" $node [expr {$amps * 1e3}]]
      }
    } elseif {[regexp {^R\S*\s+(ITermNode\S+)\s+(\S+)\s+R=(\S+)} $line -> node other ohms]} {
      incr links
      if {$links <= 12} {
        puts [format "  link    %-34s %-24s %.3g ohm" $node $other $ohms]
      }
    }
  }
  close $spice
  puts "  $sources current sources, $links links from them"

  set current [open $stem.current.csv]
  gets $current
  array set row_amps {}
  set total 0.0
  while {[gets $current line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
    if {[lsort [list $layer0 $layer1]] ne {M5 M6}} {
      continue
    }
    set y [format %.2f [expr {$y0 - $block_y}]]
    set row_amps($y) [expr {[info exists row_amps($y)] ? $row_amps($y) + abs($amps) : abs($amps)}]
    set total [expr {$total + abs($amps)}]
  }
  close $current
  set voltage [open $stem.voltage.csv]
  gets $voltage
  set lowest $::volts
  while {[gets $voltage line] >= 0} {
    set lowest [expr {min($lowest, [lindex [split $line ,] 5])}]
  }
  close $voltage
  puts [format "  worst drop at an instance pin %.2f mV (%.2f%%)" [expr {($::volts - $lowest) * 1e3}] [expr {100.0 * ($::volts - $lowest) / $::volts}]]

  puts "  V5 row y (um in block)   mA into M6   share"
  foreach y [lsort -real [array names row_amps]] {
    puts [format "  %10.2f %22.4f %6.1f%%" $y [expr {$row_amps($y) * 1e3}] [expr {100.0 * $row_amps($y) / $total}]]
  }
}

# ---- Cases -------------------------------------------------------------------
run_case strap  ir_feed_strap  0
run_case pieces ir_feed_pieces 0
run_case split  ir_feed_split  0
run_case pins   ir_feed_pins   0
run_case sinks  ir_feed_strap  1
