# ============================================================================
# eco_vt.tcl  Setup repair on the routed database by threshold swaps alone
# ============================================================================
# The kit's RVT, LVT and SLVT cells of one size differ only in their implant
# layers: outline, pins and obstructions are the same. A threshold swap
# therefore leaves every wire where it was, and the routed database needs no
# new route. The full ECO (eco.tcl) reroutes the whole slice, which took over
# an hour and left more router markers than the route (runs r12, r15), so the
# slice takes this one. Any change other than a threshold swap stops the
# stage.

source [file dirname [info script]]/corners.tcl
set out_dir $::env(STAGE_DIR)

read_db $out_dir/route.odb
setup_routing
set ::clock_tree_built 1
read_constraints $::env(SDC) func
require_constrained
foreach corner $::corners {
  read_spef -corner $corner $out_dir/route.spef
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# Every cell in the design may take its own footprint at another threshold,
# the *xp* sizes of synthesis and the kit's delay cells included.
set variants {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $master {} base]} {
    foreach flavour {R L SL} {
      lappend variants ${base}_ASAP7_75t_$flavour
    }
  }
}
set variant_cells [get_lib_cells -quiet [lsort -unique $variants]]
unset_dont_use $variant_cells

set block [ord::get_db_block]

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

# Each instance's master and each of its pins' nets, before the repair
proc netlist_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] $pins [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# A cell name without its threshold suffix
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

set before  [timing_figures]
set state   [netlist_state $block]
set wires   [llength [$block getNets]]

# ---- Repair ----------------------------------------------------------------
# Threshold swaps only: no sizing, buffering, cloning or pin swaps, since
# each of those moves a pin or a net. The resizer marks the nets of a
# swapped cell for the global router, which must be set up for that (the
# repair stops with a segmentation fault otherwise), and times them on its
# estimate during the repair. The route's parasitics are read again after.
global_route -start_incremental
est::set_parasitics_src detailed_routing

# The resizer's threshold move takes an equivalent cell, which may have
# another footprint: in a trial on the r16 slice six HB4xp67 delay cells
# became BUFx4 cells. Each such cell takes its own footprint at the new
# cell's threshold instead, and the repair runs again, at most three times.
set converted 0
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_size_down -skip_last_gasp
  set changed 0
  dict for {name entry} $state {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [lindex $entry 0]
    set new_master [[$inst getMaster] getName]
    if {$new_master eq $master || [footprint $new_master] eq [footprint $master]} continue
    regexp {_ASAP7_75t_(R|L|SL)$} $new_master -> flavour
    set target [[ord::get_db] findMaster [footprint $master]_ASAP7_75t_$flavour]
    if {$target eq "NULL"} {
      set target [[ord::get_db] findMaster $master]
    }
    $inst swapMaster $target
    incr changed
  }
  incr converted $changed
  if {$changed == 0} break
}

# ---- Slew by faster drivers -------------------------------------------------
# The driver of each pin over its slew limit at the slow corner, and of each
# register clock pin over 55 ps at either corner (the full ECO's bound, 5 ps
# inside the clocks check's 60 ps), takes the SLVT cell of its own footprint.
# A swap that leaves hold at the fast corner worse than before, and failing,
# is undone.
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

proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins [string map {\\ {}} $pin]
    }
  }
  if {[sta::max_slew_violation_count] > 0 && [llength $pins] == 0} {
    error "eco_vt: [sta::max_slew_violation_count] slew violations, none read from report_check_types"
  }
  return $pins
}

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

# The standard cell driving the net of a pin name, or NULL
proc pin_driver {block name} {
  set split_at [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split_at - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $name [expr {$split_at + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return NULL
}

proc swap_to_slvt {block names} {
  set swaps {}
  foreach name $names {
    set inst [pin_driver $block $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L)$} $master]} continue
    set target [[ord::get_db] findMaster [footprint $master]_ASAP7_75t_SL]
    if {$target eq "NULL"} continue
    if {[dict exists $swaps [$inst getName]]} continue
    dict set swaps [$inst getName] $master
    $inst swapMaster $target
  }
  return $swaps
}

proc undo_swaps {block swaps} {
  dict for {name master} $swaps {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
}

proc fast_hold {} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
}

set hold_before [fast_hold]
set slew_swaps  {}
set clock_swaps {}
foreach {kind finder} {slew slew_violators clock clock_slew_violators} {
  set swaps [swap_to_slvt $block [$finder]]
  set hold [fast_hold]
  if {$hold < 0.0 && $hold < $hold_before} {
    undo_swaps $block $swaps
    set swaps [dict create undone [format "%.1f ps" $hold]]
  }
  set ${kind}_swaps $swaps
}

# ---- Check that only thresholds changed -------------------------------------
set swapped 0
set faults {}
set after_state [netlist_state $block]
if {[dict size $after_state] != [dict size $state]} {
  lappend faults "instances went from [dict size $state] to [dict size $after_state]"
}
if {[llength [$block getNets]] != $wires} {
  lappend faults "nets went from $wires to [llength [$block getNets]]"
}
dict for {name entry} $state {
  if {![dict exists $after_state $name]} {
    lappend faults "$name removed"
    continue
  }
  lassign $entry master pins location orient
  lassign [dict get $after_state $name] new_master new_pins new_location new_orient
  if {$new_pins ne $pins || $new_location ne $location || $new_orient ne $orient} {
    lappend faults "$name: pins, place or orientation changed"
  }
  if {$new_master ne $master} {
    if {[footprint $new_master] ne [footprint $master]} {
      lappend faults "$name: $master became $new_master"
    } else {
      incr swapped
    }
  }
}
# Such a repair is not taken: fill starts from the routed database, and the
# summary says why.
if {[llength $faults] > 0} {
  file copy -force $out_dir/route.odb $out_dir/eco.odb
  set handle [open $out_dir/eco_summary.txt w]
  puts $handle "[$block getName] threshold-swap ECO not taken"
  puts $handle "the repair made changes other than threshold swaps:"
  foreach fault [lrange $faults 0 19] {
    puts $handle "  $fault"
  }
  puts $handle ""
  puts $handle "eco.odb is a copy of route.odb"
  puts $handle "miss: threshold-swap ECO not taken"
  close $handle
  exit 0
}

write_db $out_dir/eco.odb

# ---- Reports ---------------------------------------------------------------
# The wires are those of the route, so the route's parasitics stand.
foreach corner $::corners {
  read_spef -corner $corner $out_dir/route.spef
}
set after [timing_figures]
write_summary $out_dir/eco_summary.txt "after threshold swaps on the routed database, routed parasitics"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $out_dir/eco_hold.rpt

set handle [open $out_dir/eco_summary.txt a]
puts $handle ""
puts $handle [format "%-28s %10s %10s" "" "route" "eco"]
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
  puts $handle [format "%-28s $value" $label [dict get $before $key] [dict get $after $key]]
}
puts $handle ""
puts $handle [format "%-28s %10d" "threshold swaps" $swapped]
puts $handle [format "%-28s %10d" "footprints restored" $converted]
foreach {kind label} {slew_swaps "slew drivers to SLVT" clock_swaps "clock drivers to SLVT"} {
  set swaps [set $kind]
  if {[dict exists $swaps undone]} {
    puts $handle [format "%-28s %10s" $label "undone, fast hold [dict get $swaps undone]"]
  } else {
    puts $handle [format "%-28s %10d" $label [dict size $swaps]]
  }
}
set clock_pins_after [llength [clock_slew_violators]]
puts $handle [format "%-28s %10d" "clock pins over 55.0 ps" $clock_pins_after]
puts $handle "other changes                none (checked: instances, masters' footprints, pins, nets, places)"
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
