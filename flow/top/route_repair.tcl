# ============================================================================
# route_repair.tcl  Reroute of the nets that the detailed router left in
#                   violation, after the top's detailed route
# ============================================================================

# r25's top ended its 20 router passes with 5 shorts at one spot among the
# header FIFO's clock gates and buffers, and the count had stopped falling.
# Taking the wires off the 8 nets named in those markers and running the
# router again on that database cleared them in 12 passes (44 minutes at 4
# threads). This stage does the same: it reads the router's report, and while
# markers remain, for up to ROUTE_REPAIR_ROUNDS rounds (3 unless set), it
# takes the wires off every signal net named in a marker, updates the global
# route of those nets and runs the router again. In r26 two markers, a clock
# net against a VDD rail and a net against an SRAM's obstruction, came back
# in two rounds on those two nets alone, so the wires also come off every
# signal net of up to 12 pins of the cells within a window round each
# marker, 0.75 um beyond it in the first round, 1.5 um in the second and
# 2.25 um in the third, which gives the router room to move. Power nets keep their wires, since the grid is fixed. With no
# marker in the report the stage changes nothing. The database, parasitics
# and reports of the route stage are written again after a repair.

source [file dirname [info script]]/../corners.tcl
set out_dir $::env(STAGE_DIR)
set report  $out_dir/route_drc.rpt

# Signal nets named in the router's markers, and the marker count. A marker
# line that this parser does not read stops the stage.
proc marker_nets {report} {
  if {![file exists $report]} {
    error "route_repair: no router report $report"
  }
  set handle [open $report r]
  set nets [dict create]
  set markers 0
  set ::marker_boxes {}
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[string match "srcs:*" $line]} {
      foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {[regexp {^net:(.+)$} $source -> net] && $net ni {VDD VSS}} {
          dict set nets $net 1
        }
      }
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend ::marker_boxes [list $x0 $y0 $x1 $y1]
    } elseif {![string match "comment*" $line]} {
      close $handle
      error "route_repair: unread line in $report: $line"
    }
  }
  close $handle
  return [list $markers [dict keys $nets]]
}

lassign [marker_nets $report] markers nets
if {$markers == 0} {
  puts "route_repair: no router marker, nothing to repair"
  exit 0
}

read_db $out_dir/route.odb
setup_routing
set block  [ord::get_db_block]
set rounds [expr {[info exists ::env(ROUTE_REPAIR_ROUNDS)] ? $::env(ROUTE_REPAIR_ROUNDS) : 3}]

# Signal nets of the cells that reach into a window of HALF um round any
# marker box. Macros and their nets, and nets of more than 12 pins, keep
# their wires: in a first trial on r26's route the window held 558 nets,
# most of them an SRAM's, and the router's first pass made over 1,200
# markers.
set window_net_pins 12
proc window_nets {boxes half} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    foreach marker $boxes {
      lassign $marker mx0 my0 mx1 my1
      if {$x1 < $mx0 - $half || $x0 > $mx1 + $half || $y1 < $my0 - $half || $y0 > $my1 + $half} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
            && [llength [$net getITerms]] <= $::window_net_pins} {
          dict set found [$net getName] 1
        }
      }
      break
    }
  }
  return [dict keys $found]
}
set passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 20}]
set history {}
for {set round 1} {$round <= $rounds && $markers > 0} {incr round} {
  if {![llength $nets]} {
    puts "route_repair: $markers markers name no signal net, no repair"
    break
  }
  foreach name [window_nets $::marker_boxes [expr {0.75 * $round}]] {
    if {$name ni $nets} {
      lappend nets $name
    }
  }
  global_route -start_incremental
  set cleared 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_repair: net $name of a marker is not in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  global_route -end_incremental
  puts "route_repair: round $round, $markers markers, wires taken off $cleared of [llength $nets] nets"
  detailed_route \
    -output_drc     $report \
    -droute_end_iter $passes \
    -verbose        1
  set after [drt::detailed_route_num_drvs]
  lappend history [list $round $markers [llength $nets] $after]
  lassign [marker_nets $report] markers nets
  if {$markers != $after} {
    error "route_repair: the router counts $after markers and its report $markers"
  }
}

# ---- Antennas, database and reports, as the route stage writes them ----------
source [file dirname [info script]]/../route_reports.tcl
set lines {}
foreach entry $history {
  lassign $entry round before count after
  lappend lines "repair round $round" "$before markers, $count nets, $after after"
}
finish_route $out_dir route_repair "after detailed route and repair" $markers $passes $lines
