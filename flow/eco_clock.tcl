# ============================================================================
# eco_clock.tcl  Clock slew repair at register clock pins
# ============================================================================

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_procs.tcl
set out_dir $::env(STAGE_DIR)
set summary $out_dir/eco_summary.txt
set passes [expr {[info exists ::env(ECO_CLOCK_PASSES)] ? $::env(ECO_CLOCK_PASSES) : 10}]

file delete -force $out_dir/eco_clock.spef
read_db $out_dir/eco.odb
set ::clock_tree_built 1
read_routed_spef $out_dir/route.spef
read_constraints $::env(SDC) func
require_constrained
setup_routing

set violators [clock_slew_violators]
if {[llength $violators] == 0} {
  summary_lines [list "clock slew ECO: no register clock pin over 55 ps, not run"]
  exit 0
}
set before [timing_figures]

set markers_before [route_marker_count $out_dir eco_clock]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file copy -force $out_dir/eco.odb $out_dir/eco_before_clock.odb

proc not_taken {reason} {
  file copy -force $::out_dir/eco_before_clock.odb $::out_dir/eco.odb
  summary_lines [list "clock slew ECO not taken: $reason" "eco.odb is kept as the stage found it"]
  exit 0
}

set masters [cell_places $block]
set pins_before [net_pins]

# ---- Registers by net --------------------------------------------------------
set groups [dict create]
foreach name $violators {
  set split_at [string last / $name]
  set iterm [[$block findInst [string range $name 0 [expr {$split_at - 1}]]] findITerm [string range $name [expr {$split_at + 1}] end]]
  dict lappend groups [[$iterm getNet] getName] $iterm
}

# ---- New clock buffers -----------------------------------------------------------
global_route -start_incremental
est::set_parasitics_src detailed_routing

# A copy of the driver on its own feed keeps the registers at their depth in
# the tree. Where the feed starts far away, a buffer in series makes them one
# buffer later instead.
set copy_reach [expr {60.0 * $dbu}]
set index 0
set added {}
dict for {net_name loads} $groups {
  set net    [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "eco_clock: $net_name has no buffer as its driver, left as it is"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set load_x [expr {round($sum_x / [llength $loads])}]
  set load_y [expr {round($sum_y / [llength $loads])}]

  set input  $net
  set kind   "in series on"
  set feed   [[[$driver getInst] findITerm A] getNet]
  set feeder [expr {$feed eq "NULL" ? "NULL" : [$feed getFirstOutput]}]
  if {$feeder ne "NULL"} {
    lassign [$feeder getAvgXY] found feed_x feed_y
    if {abs($load_x - $feed_x) + abs($load_y - $feed_y) <= $copy_reach} {
      set input $feed
      set kind  "a copy of [[$driver getInst] getName] on"
    }
  }

  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] clkbuf_slew_$index]
  set output [odb::dbNet_create $block clknet_slew_$index]
  $output setSigType CLOCK
  $buffer setLocation $load_x $load_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lappend added [format "clkbuf_slew_%d: %s, %s %s, %d registers" $index \
    [[$buffer getMaster] getName] $kind [$input getName] [llength $loads]]
  incr index
}
if {$index == 0} {
  not_taken "no net of the [llength $violators] clock pins over 55 ps has a buffer as its driver"
}
foreach line $added {
  puts "eco_clock: $line"
}

# ---- Legalization and reroute ----------------------------------------------------
legalize_changed $masters

lassign [changed_nets $block $masters $pins_before] touched
destroy_wires [dict keys $touched]
lassign [route_changed $out_dir eco_clock $touched 0 $passes $markers_before] ripped markers

# ---- Figures on extracted parasitics ---------------------------------------------
extract_routed $out_dir/eco_clock_round.spef
read_constraints_on_parasitics
set after [timing_figures]
set violators_after [clock_slew_violators]

# The repair is kept only with fewer pins over 55 ps and no new miss. The
# hold ECO then starts from this extraction (eco_clock.spef).
foreach {check corner} {setup slow setup fast hold slow hold fast} {
  set key ${check}_$corner
  if {[dict get $after $key] < min(0.0, [dict get $before $key])} {
    not_taken [format "%s at the %s corner went from %.1f to %.1f ps" $check $corner [dict get $before $key] [dict get $after $key]]
  }
}
if {[llength $violators_after] >= [llength $violators]} {
  not_taken "clock pins over 55 ps went from [llength $violators] to [llength $violators_after]"
}
if {[dict get $after slew] > [dict get $before slew] || [dict get $after capacitance] > [dict get $before capacitance]} {
  not_taken [format "slew violations went from %d to %d, capacitance violations from %d to %d" \
    [dict get $before slew] [dict get $after slew] [dict get $before capacitance] [dict get $after capacitance]]
}
file rename -force $out_dir/eco_clock.odb $out_dir/eco.odb
file rename -force $out_dir/eco_clock_round.spef $out_dir/eco_clock.spef
write_eco_reports $out_dir

set lines [list "clock slew ECO, extracted parasitics"]
foreach line [eco_figure_lines before after $before $after] {
  lappend lines $line
}
lappend lines ""
lappend lines [format "%-28s %10d %10d" "clock pins over 55 ps" [llength $violators] [llength $violators_after]]
lappend lines [format "%-28s %10d" "nets routed again" [dict size $touched]]
lappend lines [format "%-28s %10d %10d" "router DRC markers" $markers_before $markers]
foreach line $added {
  lappend lines $line
}
foreach name $violators_after {
  lappend lines "clock pin still over 55 ps: $name"
}
foreach entry $ripped {
  lappend lines "wires of [lindex $entry 0] removed after DRT-1231"
}
summary_lines $lines
