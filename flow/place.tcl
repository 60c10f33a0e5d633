# ============================================================================
# place.tcl  Timing-driven placement, scan stitching and repair
# ============================================================================

source [file dirname [info script]]/session.tcl
set out_dir $::env(STAGE_DIR)

read_db $out_dir/floorplan.odb
setup_routing
read_constraints $::env(SDC) func

# Wide nets are split in repair. The slice's 64- to 112-load nets left 127
# pins over the slew limit and 224 ps of wire on its worst path once routed.
if {[info exists ::env(MAX_FANOUT)]} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}

# ---- Global placement ------------------------------------------------------
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# The banks block M1 to M4, so every bus crosses the street on M2 and M4
# alone. Cells are spread to 45% to leave M2 for pin access there, since at
# 60% the street and the channel mouths overflowed on M2.
# Pin channels hold their banks' own logic. In r19 the south row's first
# channel held 939 cells, among them 157 of the return buffer's data
# registers and 53 of the eviction's high-beat registers, and the next
# channel 217 of the pending table's registers and 1,250 gates. Every net
# of such a cell leaves through the channel's mouth. There, 299 M3 and 222
# M5 wires crossed the first channel's row edge (77% and 89% of its
# tracks) for the 154 pins of its two banks, and 180 of the slice's 208
# router markers stood at the first two mouths. The global placer holds
# each channel to 25% of its area. The boxes are removed before detailed
# placement, whose row check fails on the end caps beside them.
set channel_density 25
set earlier_blockages [[ord::get_db_block] getBlockages]
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set box [$inst getBBox]
    lappend banks [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
foreach row [lsort -unique -real [lmap bank $banks {lindex $bank 1}]] {
  set members [lsort -real -index 0 [lmap bank $banks {expr {[lindex $bank 1] == $row ? $bank : [continue]}}]]
  for {set i 1} {$i < [llength $members]} {incr i} {
    set left  [lindex $members [expr {$i - 1}] 2]
    set right [lindex $members $i 0]
    if {$right - $left < 1.0} continue
    create_blockage -region [list $left [lindex $members $i 1] $right [lindex $members $i 3]] -max_density $channel_density
  }
}
set channel_boxes [lmap blockage [[ord::get_db_block] getBlockages] {
  expr {[lsearch -exact $earlier_blockages $blockage] < 0 ? $blockage : [continue]}
}]
if {[llength $channel_boxes] != 8} {
  error "place: [llength $channel_boxes] pin channel boxes, expected 8"
}

# The east channel of each bank row opens into the gap between that row and
# the column of tag and mask macros, where its bank pins meet the fill
# register and tag logic. In r30 the placement held 40% there and global
# route overflowed on 53 gcell edges at the north gap, capacity-0 edges at
# the bank's corner among them. Each gap, from 4 um west of the channel to
# the column, is held to the channels' density.
set column_west  1e9
set column_south 1e9
set column_north -1e9
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} continue
  set box [$inst getBBox]
  set column_west  [expr {min($column_west, [ord::dbu_to_microns [$box xMin]])}]
  set column_south [expr {min($column_south, [ord::dbu_to_microns [$box yMin]])}]
  set column_north [expr {max($column_north, [ord::dbu_to_microns [$box yMax]])}]
}
set mouth_boxes {}
foreach row [lsort -unique -real [lmap bank $banks {lindex $bank 1}]] {
  set members [lmap bank $banks {expr {[lindex $bank 1] == $row ? $bank : [continue]}}]
  set channel_west [tcl::mathfunc::max {*}[lmap bank $members {
    expr {[lindex $bank 2] < $column_west ? [lindex $bank 2] : [continue]}
  }]]
  set row_south [lindex [lindex $members 0] 1]
  set row_north [lindex [lindex $members 0] 3]
  if {$row_south >= $column_north} {
    set gap [list $column_north $row_south]
  } else {
    set gap [list $row_north $column_south]
  }
  set before [[ord::get_db_block] getBlockages]
  create_blockage -region [list [expr {$channel_west - 4.0}] [lindex $gap 0] $column_west [lindex $gap 1]] \
    -max_density $channel_density
  lappend mouth_boxes {*}[lmap blockage [[ord::get_db_block] getBlockages] {
    expr {[lsearch -exact $before $blockage] < 0 ? $blockage : [continue]}
  }]
}
if {[llength $mouth_boxes] != 2} {
  error "place: [llength $mouth_boxes] channel mouth boxes, expected 2"
}

global_placement -timing_driven -routability_driven -density 0.45
foreach blockage [concat $channel_boxes $mouth_boxes] {
  odb::dbBlockage_destroy $blockage
}

# ---- Scan chains -----------------------------------------------------------
source [file dirname [info script]]/scan_stitch.tcl
require_constrained

# ---- Port buffers and repair -----------------------------------------------
# buffer_ports passes over inputs under case analysis, and repair_design over
# constant nets, so scan_en is released while both run. Its 4,700 scan-enable
# pins then get a buffer tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup

# ---- Detailed placement ----------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ---- Supplies --------------------------------------------------------------
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/place_grid_$net.rpt
}

write_db $out_dir/place.odb
