# ============================================================================
# eco.tcl  Timing and clock slew repair on the routed database
# ============================================================================

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_procs.tcl
set out_dir $::env(STAGE_DIR)

read_routed $out_dir
setup_routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# The kit's delay cells serve hold repair, although the *xp* pattern above
# bars them. With them, the top's hold buffers fell from 4,195 to 2,571.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

set block [ord::get_db_block]
set log   [open $out_dir/eco_changes.txt w]
fconfigure $log -buffering line

# Register clock pins over the bound at any loaded corner, as
# {iterm corner slew}, worst corner of each pin only
set clock_slew_bound 55.0
proc slow_clock_pins {} {
  set found {}
  foreach entry [clock_tree_pins] {
    lassign $entry kind iterm
    if {$kind ne "register"} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst {}
    foreach corner $::corners {
      set slew [pin_slew $pin $corner]
      if {$slew > $::clock_slew_bound && ($worst eq "" || $slew > [lindex $worst 2])} {
        set worst [list $iterm $corner $slew]
      }
    }
    if {$worst ne ""} {
      lappend found $worst
    }
  }
  return $found
}

proc net_clock_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach corner $::corners {
      set worst [expr {max($worst, [pin_slew $pin $corner])}]
    }
  }
  return $worst
}

set before [timing_figures]
set markers_before ""
set handle [open $out_dir/route_summary.txt]
regexp -line {^router DRC markers\s+([0-9]+)} [read $handle] -> markers_before
close $handle
if {$markers_before eq ""} {
  error "eco: no router marker count in $out_dir/route_summary.txt"
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [net_pins]

# Each net keeps its extracted parasitics until the resizer changes it, and
# is then estimated from its incremental global route.
global_route -start_incremental
est::set_parasitics_src detailed_routing

# ---- Hold buffers on failing setup paths -----------------------------------
# A hold buffer is removed only where the pin's hold slack, less the buffer's
# slow delay, keeps the hold margin. remove_buffers stops with GRT-0703 on
# some nets whose global route the router cannot rebuild from their guides.
# The pass then ends, and the stop is written in the summary.
set hold_margin 10.0
set removed 0
set removal_stop ""
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0.0} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      if {[string first / [get_full_name $pin]] < 0} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [string match hold* [$inst getName]]} {
        lappend candidates [$inst getName]
      }
    }
  }
  foreach name [lsort -unique $candidates] {
    set output [get_pins -quiet $name/Y]
    if {$output eq "" || [get_property $output slack_max] >= 0.0} continue
    set edge  [get_timing_edges -from [get_pins $name/A] -to $output]
    set delay [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
    set hold  [get_property $output slack_min]
    if {$hold - $delay < $hold_margin} continue
    set count [llength [$block getInsts]]
    if {[catch {remove_buffers $name} message]} {
      if {$message ne "GRT-0703"} {
        error "eco: remove_buffers $name: $message"
      }
      set removal_stop "remove_buffers stopped with GRT-0703 at $name"
      puts $log $removal_stop
      if {[llength [$block getInsts]] == $count - 1} {
        incr removed
      }
      break
    }
    if {[llength [$block getInsts]] != $count - 1} {
      error "eco: remove_buffers $name changed the cell count by [expr {[llength [$block getInsts]] - $count}]"
    }
    puts $log [format "hold buffer %s removed, hold slack %.1f ps, slow delay %.1f ps" $name $hold $delay]
    incr removed
  }
}

# ---- Register clock pin slew -----------------------------------------------
# The leaf buffer is upsized within its own threshold flavour. Where even the
# largest buffer leaves a pin over the bound, the wire to the pin is the
# cause, so the leaf keeps its cell and the pin gets a buffer of its own
# after the timing repair.
set clock_pins_before [slow_clock_pins]
set mended 0
set far_pins {}
foreach entry $clock_pins_before {
  lassign $entry iterm corner slew
  set net      [$iterm getNet]
  set register [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {[$net getFirstOutput] eq "NULL"} {
    puts $log [format "clock pin %s  %.1f ps at %s, driven from a port, left as it is" $register $slew $corner]
    continue
  }
  set leaf   [[$net getFirstOutput] getInst]
  set master [[$leaf getMaster] getName]
  puts $log [format "clock pin %s  %.1f ps at %s, driven by %s (%s)" $register $slew $corner [$leaf getName] $master]
  if {[net_clock_slew $net] <= $clock_slew_bound} {
    puts $log "  met after an earlier change on the same leaf"
    continue
  }
  if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    puts $log "  not a buffer, left as it is"
    continue
  }

  set ladder [dict create]
  foreach cell [get_lib_cells -quiet *BUFx*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {[regexp {^BUFx([0-9]+)f?_} $name -> size] && $size > $drive} {
      dict set ladder $name $size
    }
  }
  set met 0
  foreach {cell size} [lsort -integer -index 1 -stride 2 $ladder] {
    replace_cell [get_cells [$leaf getName]] $cell
    set worst [net_clock_slew $net]
    puts $log [format "  %s upsized to %s, worst sink slew %.1f ps" [$leaf getName] $cell $worst]
    if {$worst <= $clock_slew_bound} {
      set met 1
      incr mended
      break
    }
  }
  if {!$met} {
    replace_cell [get_cells [$leaf getName]] $master
    puts $log "  $master restored, pin left for a buffer of its own"
    lappend far_pins $iterm
  }
}

# ---- Setup at the slow corner ----------------------------------------------
# Only sizing, pin swaps and Vt swaps are used. Moves that add buffers, and
# repair_design, stop with RSZ-0074 on this database, because the global
# router cannot rebuild a tree for some nets from their routed guides.
set setup_moves "sizeup,swap,vt_swap"
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence $setup_moves

# ---- Hold at both corners --------------------------------------------------
# Slew and capacitance violations, which repair_design would mend, are
# counted in the summary instead.
repair_timing -hold -hold_margin $hold_margin

# ---- Far register clock pins -----------------------------------------------
# Each pin gets a buffer of its leaf's cell beside the register, fed from the
# leaf's input net, so the register keeps its depth in the tree. The split is
# made in the database after the repair, because the resizer stops with
# GRT-0703 on a net edited there. The new nets are timed once extracted.
set split 0
foreach iterm $far_pins {
  set leaf   [[[$iterm getNet] getFirstOutput] getInst]
  set feed   [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_eco_$split]
  set branch [odb::dbNet_create $block clknet_eco_$split]
  $branch setSigType CLOCK
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $branch
  $iterm disconnect
  $iterm connect $branch
  puts $log [format "clock pin %s/%s moved from %s to clkbuf_eco_%d, fed from %s" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf getName] $split [$feed getName]]
  incr split
}

# ---- Legalization ----------------------------------------------------------
legalize_changed $masters

# ---- Changed cells and nets ------------------------------------------------
set changed   [dict create new 0 resized 0 moved 0 removed 0]
set touched   [dict create]
set instances [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set instances $name 1
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $masters $name]} {
    dict incr changed new
  } elseif {[lindex [dict get $masters $name] 0] ne [lindex $now 0]} {
    dict incr changed resized
  } elseif {[dict get $masters $name] ne $now} {
    dict incr changed moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name entry} $masters {
  if {![dict exists $instances $name]} {
    dict incr changed removed
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
# The resizer has already dropped the wires of the nets that it edited, so
# the count left unrouted is the one that tells the router's load.
set rerouted [destroy_wires [dict keys $touched]]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts $log "[dict size $touched] nets changed, wires removed from $rerouted of them, $unrouted nets left unrouted"

# ---- Route ------------------------------------------------------------------
# The incremental global route of the r13 and r14 tops ended with three
# overflowing edges, which the detailed router can take. A route that
# leaves more than ECO_OVERFLOW_LIMIT edges over capacity is not taken, and
# fill starts from the routed database.
set overflow_limit [expr {[info exists ::env(ECO_OVERFLOW_LIMIT)] ? $::env(ECO_OVERFLOW_LIMIT) : 20}]
# The incremental route writes no congestion report, so the overflow is
# read from the total of its congestion table.
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
set output [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $output -> overflow]} {
  error "eco: no congestion table in the incremental global route's output"
}
puts $log "incremental global route: overflow $overflow (limit $overflow_limit)"
if {$overflow > $overflow_limit} {
  file copy -force $out_dir/route.odb $out_dir/eco.odb
  set handle [open $out_dir/eco_summary.txt w]
  puts $handle "[[ord::get_db_block] getName] ECO not taken"
  puts $handle "global route of the [dict size $touched] changed nets left $overflow overflowing gcell edges"
  puts $handle "(limit $overflow_limit), see the congestion table in the stage log"
  puts $handle ""
  puts $handle "eco.odb is a copy of route.odb"
  close $handle
  puts $log "global route left $overflow overflowing edges, ECO not taken, eco.odb is a copy of route.odb"
  close $log
  exit 0
}

# The router's first passes route every net again, so the route stage's ten
# passes are run to bring the markers back to that stage's count, unless
# ECO_ROUTE_PASSES says otherwise.
set passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 10}]
set ripped {}
foreach entry [reroute_changed $out_dir/eco_drc.rpt $passes] {
  lassign $entry name size
  lappend ripped "$name ($size pins)"
  puts $log "detailed route: DRT-1231 on $name ($size pins), wires removed"
}
set markers [drt::detailed_route_num_drvs]

# ---- Antennas --------------------------------------------------------------
check_antennas -report_file $out_dir/eco_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
if {$antenna_nets > 0} {
  error "eco: $antenna_nets nets break antenna rules"
}

global_connect
write_db $out_dir/eco.odb

# ---- Reports ---------------------------------------------------------------
extract_routed $out_dir/eco.spef
read_constraints_on_parasitics
set after [timing_figures]
set clock_pins_after [slow_clock_pins]
write_summary $out_dir/eco_summary.txt "after the ECO, extracted parasitics"
write_eco_reports $out_dir

set handle [open $out_dir/eco_summary.txt a]
foreach line [eco_figure_lines route eco $before $after] {
  puts $handle $line
}
puts $handle [format "%-28s %10d %10d" "router DRC markers" $markers_before $markers]
puts $handle [format "%-28s %10d %10d" "clock pins over $clock_slew_bound ps" [llength $clock_pins_before] [llength $clock_pins_after]]
puts $handle ""
dict for {key value} $changed {
  puts $handle [format "%-28s %10d" "cells $key" $value]
}
puts $handle [format "%-28s %10d" "hold buffers removed" $removed]
if {$removal_stop ne ""} {
  puts $handle $removal_stop
}
puts $handle [format "%-28s %10d" "clock leaves upsized" $mended]
puts $handle [format "%-28s %10d" "clock buffers added" $split]
puts $handle [format "%-28s %10d" "nets rerouted" [dict size $touched]]
puts $handle [format "%-28s %10d" "router passes" $passes]
foreach net $ripped {
  puts $handle "wires of $net removed after DRT-1231"
}

# ---- Misses ----------------------------------------------------------------
set misses {}
foreach corner {slow fast} {
  if {[dict get $after setup_$corner] < 0.0} {
    lappend misses [format "setup WNS %.1f ps at the %s corner" [dict get $after setup_$corner] $corner]
  }
  if {[dict get $after hold_$corner] < 0.0} {
    lappend misses [format "hold %.1f ps at the %s corner" [dict get $after hold_$corner] $corner]
  }
}
foreach entry $clock_pins_after {
  lassign $entry iterm corner slew
  lappend misses [format "clock pin %s/%s %.1f ps at %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew $corner]
}
foreach key {slew capacitance} {
  if {[dict get $after $key] > 0} {
    lappend misses "[dict get $after $key] max $key violations"
  }
}
if {$markers > $markers_before} {
  lappend misses "router DRC markers rose from $markers_before to $markers"
}
if {$markers > 0} {
  lappend misses "$markers router DRC markers in $out_dir/eco_drc.rpt"
}
puts $handle ""
if {[llength $misses] == 0} {
  puts $handle "misses: none"
}
foreach miss $misses {
  puts $handle "miss: $miss"
}

# An ECO whose reroute leaves more router markers than the routed database
# had is not taken. On the slice the reroute of every net left some 9,200
# markers against 2,596, so fill starts from the routed database instead.
if {$markers > $markers_before} {
  file copy -force $out_dir/route.odb $out_dir/eco.odb
  puts $handle ""
  puts $handle "eco.odb is a copy of route.odb: the figures above are those of the discarded ECO"
}
close $handle
close $log
