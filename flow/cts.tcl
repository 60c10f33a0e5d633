# ============================================================================
# cts.tcl  Clock tree, post-tree timing repair and legalization
# ============================================================================

source [file dirname [info script]]/corners.tcl
set out_dir $::env(STAGE_DIR)

read_db $out_dir/place.odb
setup_routing
read_constraints $::env(SDC) func

# Wide nets are split in repair. The slice's 64- to 112-load nets left 127
# pins over the slew limit and 224 ps of wire on its worst path once routed.
if {[info exists ::env(MAX_FANOUT)]} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# The kit's delay cells serve hold repair, although the *xp* pattern above
# bars them. With them, the top's hold buffers fell from 4,195 to 2,571.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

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
hang_on_register_tree $macro_pins sram

# The SRAM buffers stand on their leaves until legalized.
detailed_placement

# ---- Constraints on the built tree -----------------------------------------
# The SDC is read again, so that the port budgets take the mean register
# arrival as their reference.
set ::clock_tree_built 1
read_constraints $::env(SDC) func
require_constrained
estimate_parasitics -placement

# ---- Far clock loads -------------------------------------------------------
# Loads at the far end of one leaf's long wire clocked the pending rows' port
# registers and two data banks some 100 ps after the register median.
move_far_clock_loads 40 20
detailed_placement
estimate_parasitics -placement
read_constraints_on_parasitics
write_summary $out_dir/cts_before_repair.txt "after the tree, before repair, placement parasitics"

# ---- Timing repair ---------------------------------------------------------
# Hold is repaired with 10 ps to spare, since hold inside the slice reads a
# few ps worse when timed flat in the top. Hold buffers keep 40 ps of setup
# slack on the paths they delay, because routing adds some 40 ps to the
# bank-select paths, and buffers put ahead of a fanout shared with the return
# multiplexer cost those paths 100 ps after routing.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 40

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
