# ============================================================================
# eco_procs.tcl  Procedures of the ECO sessions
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

# Detailed placement of new and resized cells alone: every cell that keeps
# its master in MASTERS (name to master and location) is locked meanwhile
proc legalize_changed {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# ---- Reroute of the changed nets ----------------------------------------------
# Each signal net with its pins, for finding the nets whose pins an edit
# changed
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}

# The detailed route after an edit. The router can stop with DRT-1231 on a
# pin that has lost its access point, also on nets that were not touched
# (on the slice, a scan enable pin). Those nets lose their wires too and the
# router runs again, at most three times. Returns each such net with its
# pin count.
proc reroute_changed {report passes} {
  set block [ord::get_db_block]
  set ripped {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $report -droute_end_iter $passes -verbose 1
    } message]
    set output [utl::teeStringEnd]
    set errors [regexp -all -inline -line {^\[ERROR .*$} $output]
    if {!$failed && [llength $errors] == 0} {
      return $ripped
    }
    set lines [regexp -all -inline -line {^.*DRT-1231.*$} $output]
    if {[llength $lines] == 0 || [llength $lines] < [llength $errors] || $attempt == 3} {
      error "detailed_route: $message [join $errors]"
    }
    set nets {}
    foreach term [regexp -all -inline {[^\s()]+/[^\s()]+} [join $lines " "]] {
      set split_at [string last / $term]
      set inst [$block findInst [string range $term 0 [expr {$split_at - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $term [expr {$split_at + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    if {[llength $nets] == 0} {
      error "detailed_route stopped on DRT-1231 with no pin found in: [join $lines]"
    }
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      lappend ripped [list $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
    }
    destroy_wires [lsort -unique $nets]
  }
}

# ---- Steps of the clock and hold repairs ----------------------------------------
proc summary_lines {lines} {
  set handle [open $::summary a]
  puts $handle ""
  foreach line $lines {
    puts $handle $line
  }
  close $handle
}

proc route_marker_count {out_dir step} {
  set markers ""
  set handle [open $out_dir/route_summary.txt]
  regexp -line {^router DRC markers\s+([0-9]+)} [read $handle] -> markers
  close $handle
  if {$markers eq ""} {
    error "$step: no router marker count in $out_dir/route_summary.txt"
  }
  return $markers
}

# Each cell's master and location
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# The nets of every new, resized or moved cell and every net whose pins
# changed, with the count of old cells resized or moved
proc changed_nets {block masters pins_before} {
  set touched [dict create]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $masters $name] && [dict get $masters $name] eq $now} continue
    if {[dict exists $masters $name]} {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  return [list $touched $moved]
}

# Global and detailed route of the changed nets, whose wires are gone, then
# the antenna check and the database STEP.odb. Each refusal goes to the
# calling script's not_taken. Returns the nets that lost their wires after
# DRT-1231 and the router's marker count.
proc route_changed {out_dir step touched overflow_limit passes markers_before} {
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose
  set output [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $output -> overflow]} {
    error "$step: no congestion table in the incremental global route's output"
  }
  if {$overflow > $overflow_limit} {
    not_taken "the incremental global route of [dict size $touched] nets left $overflow overflowing gcell edges (limit $overflow_limit)"
  }

  set ripped [reroute_changed $out_dir/${step}_drc.rpt $passes]
  set markers [drt::detailed_route_num_drvs]
  if {$markers > $markers_before} {
    not_taken "the router left $markers markers against the route's $markers_before ($out_dir/${step}_drc.rpt)"
  }

  check_antennas -report_file $out_dir/${step}_antenna.rpt
  set antenna_nets [ant::antenna_violation_count]
  if {$antenna_nets > 0} {
    not_taken "$antenna_nets nets break antenna rules ($out_dir/${step}_antenna.rpt)"
  }

  global_connect
  write_db $out_dir/$step.odb
  return [list $ripped $markers]
}
