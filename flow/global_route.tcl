# ============================================================================
# global_route.tcl  Global route, repair on routed parasitics, route gate
# ============================================================================

source [file dirname [info script]]/corners.tcl
set out_dir $::env(STAGE_DIR)

read_db $out_dir/cts.odb
setup_routing
set ::clock_tree_built 1
read_constraints $::env(SDC) func
require_constrained
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# The router stops on overflow, and its congestion report then holds one
# entry for each overflowing gcell edge.
set congestion $out_dir/grt_congestion.rpt
proc route_or_stop {args} {
  file delete $::congestion
  if {[catch {global_route {*}$args -congestion_report_file $::congestion -verbose} message]} {
    set count 0
    if {[file exists $::congestion]} {
      set handle [open $::congestion]
      set count [regexp -all -line {^violation type:} [read $handle]]
      close $handle
    }
    error "global_route: $message, $count congested gcell edges in $::congestion, detailed route not started"
  }
}

# ---- Global route ----------------------------------------------------------
route_or_stop -congestion_iterations 50

estimate_parasitics -global_routing
write_summary $out_dir/grt_before_repair.txt "at global route, before repair, global-route parasitics"

# ---- Repair on global-route parasitics -------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
route_or_stop -end_incremental
global_connect

estimate_parasitics -global_routing
write_db $out_dir/grt.odb

# ---- Reports ---------------------------------------------------------------
write_summary $out_dir/grt_summary.txt "at global route, after repair, global-route parasitics"
set handle [open $out_dir/grt_summary.txt a]
puts $handle [format "%-28s %10d" "overflow" 0]
close $handle
write_clock_report $out_dir/grt_clock.rpt "at global route"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/grt_hold.rpt

# ---- Gate to detailed route ------------------------------------------------
# Detailed route takes most of the run, so it starts only from a clean global
# route and nearly met timing. Setup gains some 20 ps from global to
# detailed route on this kit, which the setup bound allows for.
set setup_bound -20.0
set hold_bound  0.0
set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold  [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
if {$setup < $setup_bound || $hold < $hold_bound} {
  error [format "global_route: setup %.1f ps (bound %.1f), hold %.1f ps (bound %.1f), detailed route not started" \
    $setup $setup_bound $hold $hold_bound]
}
