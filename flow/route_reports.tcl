# ============================================================================
# route_reports.tcl  Antenna check, database and reports after a detailed
#                    route, shared by the route stage and the top's repair
# ============================================================================

# The ASAP7 technology LEF states no antenna rules and the kit has no diode
# cell, so the check can only confirm that nothing is found. A violation
# stops the stage. LINES are added to the summary after the marker and pass
# counts, each a label and a value.
proc finish_route {out_dir stage title markers passes lines} {
  check_antennas -report_file $out_dir/route_antenna.rpt
  set antenna_nets [ant::antenna_violation_count]
  if {$antenna_nets > 0} {
    error "$stage: $antenna_nets nets break antenna rules"
  }

  global_connect
  write_db $out_dir/route.odb

  set ::clock_tree_built 1
  extract_routed $out_dir/route.spef
  read_constraints $::env(SDC) func
  require_constrained
  write_summary $out_dir/route_summary.txt "$title, extracted parasitics"
  set handle [open $out_dir/route_summary.txt a]
  puts $handle [format "%-28s %10d" "router DRC markers" $markers]
  puts $handle [format "%-28s %10d" "router passes (limit)" $passes]
  foreach {label value} $lines {
    puts $handle [format "%-28s %10s" $label $value]
  }
  puts $handle [format "%-28s %10d" "antenna violations" $antenna_nets]
  close $handle
  write_clock_report $out_dir/route_clock.rpt $title
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/route_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/route_hold.rpt
}
