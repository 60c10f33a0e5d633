# ============================================================================
# cts.tcl  Clock tree, post-tree timing repair and legalization
# ============================================================================

source [file dirname [info script]]/corners.tcl
set out_dir $::env(STAGE_DIR)

read_db $out_dir/place.odb
setup_routing
read_constraints $::env(SDC) func
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# ---- SRAM clock pins -------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the flops. Their clock pins are taken off the net here and hung
# on the register tree once it is built.
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
if {[llength $macro_pins] != 21} {
  error "cts: expected 21 SRAM clock pins on clk, found [llength $macro_pins]"
}
foreach iterm $macro_pins {
  $iterm disconnect
}

# ---- Tree ------------------------------------------------------------------
# Clock buffers are LVT, so that the tree's delay varies less between the
# corners. No non-default rule is applied, since repair_timing after the
# tree stops on ODB-0445 with one.
clock_tree_synthesis \
  -buf_list              {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf              BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -apply_ndr             none \
  -repair_clock_nets

# ---- SRAM clock pins on the register tree ----------------------------------
# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# net that feeds the nearest leaf buffer of the free-running tree and of the
# same cell as that leaf, so the SRAM sits at the flops' depth. Sharing the
# leaf net itself put up to three SRAMs 50 um off on one leaf, which came
# out 100 ps late with 180 ps of slew.
proc gated {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0 || [gated $net]} continue
  lassign [$driver getAvgXY] found x y
  lappend leaves [list [$driver getInst] $x $y]
}
if {[llength $leaves] == 0} {
  error "cts: no free-running leaf net found"
}

set dbu   [$block getDbUnitsPerMicron]
set index 0
foreach iterm $macro_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf inst x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }

  set feed   [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$index]
  set net    [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "cts: %s/clk from %s, beside leaf %s %.1f um away" [[$iterm getInst] getName] \
    [$feed getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}

# The SRAM buffers stand on their pins until legalized.
detailed_placement

# ---- Constraints on the built tree -----------------------------------------
# The SDC is read again, so that the port budgets take the mean register
# arrival as their reference.
set ::clock_tree_built 1
read_constraints $::env(SDC) func
require_constrained
estimate_parasitics -placement
write_summary $out_dir/cts_before_repair.txt "after the tree, before repair, placement parasitics"

# ---- Timing repair ---------------------------------------------------------
# Hold is repaired with 10 ps to spare, since hold inside the slice reads a
# few ps worse when timed flat in the top.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10

# ---- Detailed placement ----------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/cts_grid_$net.rpt
}

write_db $out_dir/cts.odb

# ---- Reports ---------------------------------------------------------------
estimate_parasitics -placement
write_summary $out_dir/cts_summary.txt "after the tree and repair, placement parasitics"
write_clock_report $out_dir/cts_clock.rpt "after the tree and repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/cts_hold.rpt
