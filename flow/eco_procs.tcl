# ============================================================================
# eco_procs.tcl  Procedures of the threshold-swap ECO's two sessions
# ============================================================================

# The routed database and its SPEF at every corner, in func mode
proc read_routed {out_dir} {
  read_db $out_dir/route.odb
  set ::clock_tree_built 1
  read_routed_spef $out_dir/route.spef
  read_constraints $::env(SDC) func
  require_constrained
}

proc read_routed_spef {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# The ECO's worst setup and hold paths
proc write_eco_reports {out_dir} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/eco_setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $out_dir/eco_hold.rpt
}

proc timing_figures {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [dict create \
    setup_slow      [expr {1e12 * min(0.0, [sta::worst_slack_scene $slow max])}] \
    setup_fast      [expr {1e12 * min(0.0, [sta::worst_slack_scene $fast max])}] \
    setup_tns       [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    setup_endpoints [sta::endpoint_violation_count max] \
    hold_slow       [expr {1e12 * [sta::worst_slack_scene $slow min]}] \
    hold_fast       [expr {1e12 * [sta::worst_slack_scene $fast min]}] \
    hold_tns        [expr {1e12 * [sta::total_negative_slack_cmd min]}] \
    hold_endpoints  [sta::endpoint_violation_count min] \
    slew            [sta::max_slew_violation_count] \
    capacitance     [sta::max_capacitance_violation_count]]
}

# A cell name without its threshold suffix
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

# Largest slew at a pin over both edges, in ps
proc pin_slew {pin corner} {
  set scene [sta::find_scene $corner]
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 3])}]
    }
  }
  return $slew
}

# Register clock pins over 55 ps at either corner
proc clock_slew_violators {} {
  set pins {}
  foreach entry [clock_tree_pins] {
    lassign $entry kind iterm
    if {$kind ne "register"} continue
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    foreach corner $::corners {
      if {[pin_slew $pin $corner] > 55.0} {
        lappend pins $name
        break
      }
    }
  }
  return $pins
}

# The figures of the routed and the repaired database, side by side
proc eco_figure_lines {from to before after} {
  set lines [list "" [format "%-28s %10s %10s" "" $from $to]]
  foreach {key label unit} {
    setup_slow      "slow setup WNS"            ps
    setup_fast      "fast setup WNS"            ps
    setup_tns       "setup TNS (all corners)"   ps
    setup_endpoints "setup violating endpoints" ""
    hold_slow       "slow hold worst slack"     ps
    hold_fast       "fast hold worst slack"     ps
    hold_tns        "hold TNS (all corners)"    ps
    hold_endpoints  "hold violating endpoints"  ""
    slew            "max slew violations"       ""
    capacitance     "max cap violations"        ""
  } {
    set value [expr {$unit eq "" ? "%10d %10d" : "%10.1f %10.1f $unit"}]
    lappend lines [format "%-28s $value" $label [dict get $before $key] [dict get $after $key]]
  }
  return $lines
}

# Those figures with the notes and misses, as the threshold-swap stage's
# summary
proc write_eco_summary {file from to before after notes} {
  set handle [open $file a]
  foreach line [eco_figure_lines $from $to $before $after] {
    puts $handle $line
  }
  puts $handle ""
  foreach note $notes {
    puts $handle $note
  }
  set misses {}
  foreach corner {slow fast} {
    foreach check {setup hold} {
      if {[dict get $after ${check}_$corner] < 0.0} {
        lappend misses [format "%s %.1f ps at the %s corner" $check [dict get $after ${check}_$corner] $corner]
      }
    }
  }
  puts $handle ""
  if {[llength $misses] == 0} {
    puts $handle "misses: none"
  }
  foreach miss $misses {
    puts $handle "miss: $miss"
  }
  close $handle
}
