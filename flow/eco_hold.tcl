# ============================================================================
# eco_hold.tcl  Hold repair by delay cells after the threshold swaps
# ============================================================================

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_procs.tcl
set out_dir $::env(STAGE_DIR)
set summary $out_dir/eco_summary.txt
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10.0}]
set round       [expr {[info exists ::env(ECO_HOLD_ROUND)] ? $::env(ECO_HOLD_ROUND) : 1}]
set passes      [expr {[info exists ::env(ECO_HOLD_PASSES)] ? $::env(ECO_HOLD_PASSES) : 10}]

# Round 2 starts from round 1's extraction, since rerouted wires can come
# out several ps faster than their estimate.
read_db $out_dir/eco.odb
set ::clock_tree_built 1
if {$round > 1 && [file exists $out_dir/eco_hold.spef]} {
  read_routed_spef $out_dir/eco_hold.spef
} elseif {[file exists $out_dir/eco_clock.spef]} {
  file delete -force $out_dir/eco_hold.spef
  read_routed_spef $out_dir/eco_clock.spef
} else {
  file delete -force $out_dir/eco_hold.spef
  read_routed_spef $out_dir/route.spef
}
read_constraints $::env(SDC) func
require_constrained
setup_routing

set before [timing_figures]
if {[dict get $before hold_fast] >= 0.0 && [dict get $before hold_slow] >= 0.0} {
  summary_lines [list "hold ECO round $round: hold met at both corners, not run"]
  exit 0
}

set markers_before [route_marker_count $out_dir eco_hold]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

set block [ord::get_db_block]
file copy -force $out_dir/eco.odb $out_dir/eco_before_hold.odb

proc not_taken {reason} {
  file copy -force $::out_dir/eco_before_hold.odb $::out_dir/eco.odb
  summary_lines [list "hold ECO round $::round not taken: $reason" "eco.odb is kept as the round found it"]
  exit 0
}

set masters [cell_places $block]
set pins_before [net_pins]
set cells_before [llength [$block getInsts]]

# ---- Repair ------------------------------------------------------------------
# Each net keeps its extracted parasitics until the resizer changes it, and
# is then estimated from its incremental global route.
global_route -start_incremental
est::set_parasitics_src detailed_routing
repair_timing -hold -hold_margin $hold_margin -verbose

# ---- Delay cells on long wires ---------------------------------------------------
# The resizer places a delay cell beside its driver, where a weak cell can
# break the slew limit on a long wire once extracted. A new cell with one
# load whose slew there is over ECO_HOLD_SLEW_BOUND (80% of the limit) moves
# to that load, and the repair runs again, since a moved cell adds less delay
# than the resizer counted.
set slew_bound [expr {[info exists ::env(ECO_HOLD_SLEW_BOUND)] ? $::env(ECO_HOLD_SLEW_BOUND) : 256.0}]
proc move_to_loads {masters bound} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $masters [$inst getName]] || [dict exists $::beside [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] > 0} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq "" || [pin_slew $pin slow] <= $bound} continue
    lassign [$load getAvgXY] found x y
    if {!$found} continue
    $inst setLocation $x $y
    dict set ::beside [$inst getName] 1
    incr moved
  }
  return $moved
}

set beside [dict create]
move_to_loads $masters $slew_bound
repair_timing -hold -hold_margin $hold_margin -verbose
move_to_loads $masters $slew_bound
set added [expr {[llength [$block getInsts]] - $cells_before}]

# ---- Legalization ------------------------------------------------------------
legalize_changed $masters

# ---- Nets to route again -------------------------------------------------------
lassign [changed_nets $block $masters $pins_before] touched moved
destroy_wires [dict keys $touched]
puts "eco_hold: $added cells added, $moved cells resized or moved, [dict size $touched] nets to route again"

# A few overflowing edges are left to the detailed router, as in the full
# ECO (flow/eco.tcl).
set overflow_limit [expr {[info exists ::env(ECO_OVERFLOW_LIMIT)] ? $::env(ECO_OVERFLOW_LIMIT) : 20}]
lassign [route_changed $out_dir eco_hold $touched $overflow_limit $passes $markers_before] ripped markers

# ---- Figures on extracted parasitics ---------------------------------------------
extract_routed $out_dir/eco_hold_round.spef
read_constraints_on_parasitics
set after [timing_figures]
set hold_before [expr {min([dict get $before hold_fast], [dict get $before hold_slow])}]
set hold_after  [expr {min([dict get $after hold_fast], [dict get $after hold_slow])}]
set setup_before [expr {min([dict get $before setup_slow], [dict get $before setup_fast])}]
set setup_after  [expr {min([dict get $after setup_slow], [dict get $after setup_fast])}]
if {$hold_after <= $hold_before || $setup_after < min(0.0, $setup_before)
    || [dict get $after slew] > [dict get $before slew] || [dict get $after capacitance] > [dict get $before capacitance]} {
  not_taken [format "hold went from %.1f to %.1f ps, setup from %.1f to %.1f ps, slew violations from %d to %d, capacitance violations from %d to %d" \
    $hold_before $hold_after $setup_before $setup_after [dict get $before slew] [dict get $after slew] \
    [dict get $before capacitance] [dict get $after capacitance]]
}
file rename -force $out_dir/eco_hold.odb $out_dir/eco.odb
file rename -force $out_dir/eco_hold_round.spef $out_dir/eco_hold.spef
write_eco_reports $out_dir

set lines [list "hold ECO round $round, extracted parasitics"]
foreach line [eco_figure_lines before after $before $after] {
  lappend lines $line
}
lappend lines ""
lappend lines [format "%-28s %10d" "cells added" $added]
lappend lines [format "%-28s %10d" "cells resized or moved" $moved]
lappend lines [format "%-28s %10d" "cells moved to their load" [dict size $beside]]
lappend lines [format "%-28s %10d" "nets routed again" [dict size $touched]]
lappend lines [format "%-28s %10d %10d" "router DRC markers" $markers_before $markers]
foreach entry $ripped {
  lappend lines "wires of [lindex $entry 0] removed after DRT-1231"
}
set misses {}
foreach corner {slow fast} {
  foreach check {setup hold} {
    if {[dict get $after ${check}_$corner] < 0.0} {
      lappend misses [format "%s %.1f ps at the %s corner" $check [dict get $after ${check}_$corner] $corner]
    }
  }
}
lappend lines ""
if {[llength $misses] == 0} {
  lappend lines "misses after hold round $round: none"
}
foreach miss $misses {
  lappend lines "miss after hold round $round: $miss"
}
summary_lines $lines
