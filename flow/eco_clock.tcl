# ============================================================================
# eco_clock.tcl  Clock slew repair at register pins on the routed database
# ============================================================================
# Runs after flow/eco_vt_apply.tcl on its eco.odb. A threshold swap cannot
# mend a register clock pin whose wire is the cause. In r31's top
# u_camera.wr_valid[2] hung 100 um from the repeater wire7161, beside a leaf
# buffer, and read 87.2 ps at SS (84.0 ps at TT in sign-off against 60 ps),
# and eight registers at the far side of one leaf of the header gate of
# entry 13, routed on M2 and M3, read 58 to 68 ps.
#
# The registers over 55 ps on one net get a clock buffer of the driver's
# cell among them. Where the driver's own feed starts within 60 um, the new
# buffer is a copy of the driver on that feed, so that its registers keep
# their depth in the tree. Elsewhere it is a buffer in series on the net,
# placed at the registers, which makes them later by one buffer.
#
# The new cells are legalized with every other cell locked, the changed nets
# are routed again, and the repair is taken only if fewer clock pins stand
# over 55 ps on extracted parasitics, the router leaves no more markers than
# the route stage did, no net breaks an antenna rule, and setup and hold stay
# met where they were met. Otherwise eco.odb stays as it was and the summary
# says why. The extracted parasitics go to eco_clock.spef for the hold ECO.

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_procs.tcl
set out_dir $::env(STAGE_DIR)
set summary $out_dir/eco_summary.txt
set passes [expr {[info exists ::env(ECO_CLOCK_PASSES)] ? $::env(ECO_CLOCK_PASSES) : 10}]

proc summary_lines {lines} {
  set handle [open $::summary a]
  puts $handle ""
  foreach line $lines {
    puts $handle $line
  }
  close $handle
}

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

set markers_before ""
set handle [open $out_dir/route_summary.txt]
regexp -line {^router DRC markers\s+([0-9]+)} [read $handle] -> markers_before
close $handle
if {$markers_before eq ""} {
  error "eco_clock: no router marker count in $out_dir/route_summary.txt"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file copy -force $out_dir/eco.odb $out_dir/eco_before_clock.odb

proc not_taken {reason} {
  file copy -force $::out_dir/eco_before_clock.odb $::out_dir/eco.odb
  summary_lines [list "clock slew ECO not taken: $reason" "eco.odb is kept as the stage found it"]
  exit 0
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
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

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]
      && [dict get $masters $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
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
destroy_wires [dict keys $touched]

utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
set output [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $output -> overflow]} {
  error "eco_clock: no congestion table in the incremental global route's output"
}
if {$overflow > 0} {
  not_taken "the incremental global route of [dict size $touched] nets left $overflow overflowing gcell edges"
}

set ripped [reroute_changed $out_dir/eco_clock_drc.rpt $passes]
set markers [drt::detailed_route_num_drvs]
if {$markers > $markers_before} {
  not_taken "the router left $markers markers against the route's $markers_before ($out_dir/eco_clock_drc.rpt)"
}

check_antennas -report_file $out_dir/eco_clock_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
if {$antenna_nets > 0} {
  not_taken "$antenna_nets nets break antenna rules ($out_dir/eco_clock_antenna.rpt)"
}

global_connect
write_db $out_dir/eco_clock.odb

# ---- Figures on extracted parasitics ---------------------------------------------
extract_routed $out_dir/eco_clock_round.spef
read_constraints_on_parasitics
set after [timing_figures]
set violators_after [clock_slew_violators]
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
