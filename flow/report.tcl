# ============================================================================
# report.tcl  Placed timing, mask path, congestion map, pictures
# ============================================================================

source [file dirname [info script]]/session.tcl
set out_dir $::env(STAGE_DIR)

read_db $out_dir/place.odb
setup_routing
read_constraints $::env(SDC) func
require_constrained
estimate_parasitics -placement

# ---- Timing at the slow corner ---------------------------------------------
set summary [open $out_dir/report_summary.txt w]
puts $summary "slc_slice placed, slow corner (SS 0.63 V 100 C), func mode, ideal clock, placement parasitics"
puts $summary [format "%-28s %10.1f ps" "setup WNS"  [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "%-28s %10.1f ps" "setup TNS"  [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "%-28s %10.1f ps" "hold WNS"   [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $summary [format "%-28s %10d"    "setup violating endpoints" [sta::endpoint_violation_count max]]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/timing_hold.rpt

# ---- Violations by unit ----------------------------------------------------
# Endpoints that miss setup, counted by the units at both ends of their
# worst path, show where the logic is too deep.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return ports
  }
  return [lindex [split $name ./] 0]
}
set pairs [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  dict lappend pairs $key [get_property $path slack]
}
set handle [open $out_dir/timing_units.rpt w]
puts $handle [format "%-44s %9s %10s" "start unit -> end unit" endpoints "worst ps"]
foreach key [lsort [dict keys $pairs]] {
  set slacks [dict get $pairs $key]
  puts $handle [format "%-44s %9d %10.1f" $key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $handle

# ---- Mask read path --------------------------------------------------------
# The mask macro's read data runs through the stage 2 merge and full test.
set mask {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28" && [string match "*mask*" [$inst getName]]} {
    lappend mask [$inst getName]
  }
}
if {[llength $mask] != 1} {
  error "report: expected one mask macro, found [llength $mask]"
}
set mask_pins [get_pins "[lindex $mask 0]/rd_out*"]
report_checks -from $mask_pins -path_delay max -group_path_count 3 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/timing_mask_path.rpt
set mask_path [lindex [find_timing_paths -from $mask_pins -path_delay max] 0]
puts $summary [format "%-28s %10.1f ps  (%s)" "mask read path slack" [expr {1e12 * [$mask_path slack]}] [get_full_name [$mask_path pin]]]

# ---- Cells -----------------------------------------------------------------
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 macros 0 taps 0 RVT 0 LVT 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match "TAPCELL*" $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match "SDFH*" $name]} { dict incr counts scan_flops }
  if {[string match "DFF*" $name] || [string match "SDF*" $name]} { dict incr counts flops }
  if {[string match "ICG*" $name]} { dict incr counts clock_gates }
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
  }
}
dict for {key value} $counts {
  puts $summary [format "%-28s %10d" $key $value]
}
puts $summary [format "%-28s %10.1f %%" "SLVT share" [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
utl::redirectStringBegin
report_design_area
puts $summary [string trim [utl::redirectStringEnd]]

# ---- Congestion at first placement -----------------------------------------
# The map is filled by the router only when the viewer already runs, so a
# first picture of the placement is taken before routing.
save_image -resolution 0.1 $out_dir/layout.png
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose
save_image -resolution 0.1 \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Nets/Signal} false} \
  $out_dir/congestion.png
gui::dump_heatmap Routing $out_dir/congestion.csv

set gcells 0
set full   0
set worst  0.0
set handle [open $out_dir/congestion.csv]
gets $handle
while {[gets $handle line] >= 0} {
  set usage [lindex [split $line ,] 4]
  incr gcells
  if {$usage > 100.0} { incr full }
  set worst [expr {max($worst, $usage)}]
}
close $handle
puts $summary [format "%-28s %10.1f %%" "worst gcell usage" $worst]
puts $summary [format "%-28s %10d of %d" "gcells over capacity" $full $gcells]
close $summary
