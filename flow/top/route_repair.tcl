# ============================================================================
# route_repair.tcl  One round of reroute of the nets that the detailed router
#                   left in violation, after the top's detailed route
# ============================================================================

# r25's top ended its 20 router passes with 5 shorts at one spot among the
# header FIFO's clock gates and buffers, and the count had stopped falling.
# Taking the wires off the 8 nets named in those markers and running the
# router again on that database cleared them in 12 passes (44 minutes at 4
# threads). The route stage therefore runs up to three rounds of this
# script, ROUTE_REPAIR_ROUND 1 to 3, each in a session of its own, while
# markers remain. A round reads the router's report, takes the wires off
# every signal net that a marker names, updates the global route of those
# nets and runs the router again.
#
# In r26 two markers, a clock net against a VDD rail and a net against an
# SRAM's obstruction, came back in two rounds on those two nets alone. So a
# round also takes the wires off every signal net of up to 12 pins of the
# standard cells within a window round each marker, 0.75 um beyond it per
# round. In r27 such rounds took the markers from 2 to 1, then to 2 and 3,
# so a round's result is kept only if it has fewer markers than the
# database it started from. Where a marker names a macro, the standard
# cells with a pin on its nets within 3 um of it move 3 um further from
# that macro's edge first: in r26 the wire buffer that drives net1953
# across u_ram_beat0 stood 2.3 um from its west edge, and the net's wire
# met the SRAM's obstruction there through every round. Power nets keep
# their wires, since the grid is fixed. route_repair_finish.tcl writes the
# parasitics and reports again once a round has been kept.

source [file dirname [info script]]/../corners.tcl
set out_dir $::env(STAGE_DIR)
set report  $out_dir/route_drc.rpt
set round   $::env(ROUTE_REPAIR_ROUND)
set passes  [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 20}]

# Markers of the router's report: the count, the signal nets named, each
# marker's box and the instances named. A line that this parser does not
# read stops the stage.
proc read_markers {report} {
  if {![file exists $report]} {
    error "route_repair: no router report $report"
  }
  set handle [open $report r]
  set nets [dict create]
  set markers {}
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match "violation type:*" $line]} {
      lappend markers [dict create nets {} insts {} box {}]
    } elseif {[string match "srcs:*" $line]} {
      set marker [lindex $markers end]
      foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {[regexp {^net:(.+)$} $source -> net] && $net ni {VDD VSS}} {
          dict set nets $net 1
          dict lappend marker nets $net
        } elseif {[regexp {^inst:(.+)$} $source -> inst]} {
          dict lappend marker insts $inst
        }
      }
      lset markers end $marker
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set marker [lindex $markers end]
      dict set marker box [list $x0 $y0 $x1 $y1]
      lset markers end $marker
    } elseif {![string match "comment*" $line]} {
      close $handle
      error "route_repair: unread line in $report: $line"
    }
  }
  close $handle
  return [list $markers [dict keys $nets]]
}

lassign [read_markers $report] markers nets
set before [llength $markers]
if {$before == 0} {
  puts "route_repair: round $round, no router marker, nothing to repair"
  exit 0
}

read_db $out_dir/route.odb
setup_routing
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Cells off a macro's edge ----------------------------------------------
# Each standard cell with a pin on a net of a marker that names a macro, and
# within 3 um of that marker, moves 3 um away from the macro's nearest edge.
# The placement is then legalized, and every cell that moved has the wires
# taken off its nets below.
proc cells_off_macros {markers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {3 * $dbu}]
  set moved {}
  foreach marker $markers {
    set macro ""
    foreach name [dict get $marker insts] {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set macro $inst
      }
    }
    if {$macro eq "" || [dict get $marker box] eq ""} continue
    lassign [dict get $marker box] x0 y0 x1 y1
    set mx [expr {($x0 + $x1) / 2 * $dbu}]
    set my [expr {($y0 + $y1) / 2 * $dbu}]
    set box [$macro getBBox]
    # The nearest edge of the macro gives the direction
    set sides [list \
      [list [expr {abs($mx - [$box xMin])}] -1 0] [list [expr {abs($mx - [$box xMax])}] 1 0] \
      [list [expr {abs($my - [$box yMin])}] 0 -1] [list [expr {abs($my - [$box yMax])}] 0 1]]
    lassign [lindex [lsort -real -index 0 $sides] 0] distance dx dy
    foreach name [dict get $marker nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || $inst in $moved} continue
        lassign [$iterm getAvgXY] found px py
        if {abs($px - $mx) > $step || abs($py - $my) > $step} continue
        lassign [$inst getLocation] ix iy
        $inst setLocation [expr {$ix + $dx * $step}] [expr {$iy + $dy * $step}]
        lappend moved $inst
        puts [format "route_repair: %s moved 3 um off %s" [$inst getName] [$macro getName]]
      }
    }
  }
  return $moved
}

set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations $inst [$inst getLocation]
}
set moved [cells_off_macros $markers]
if {[llength $moved]} {
  detailed_placement
}
set displaced {}
foreach inst [$block getInsts] {
  if {[dict exists $locations $inst] && [dict get $locations $inst] ne [$inst getLocation]} {
    lappend displaced $inst
  }
}

# ---- Nets to reroute -----------------------------------------------------------
# Signal nets of the standard cells that reach into a window of HALF um
# round any marker. Macros and their nets, and nets of more than 12 pins,
# keep their wires: in a first trial on r26's route the window held 558
# nets, most of them an SRAM's, and the router's first pass made over 1,200
# markers.
proc small_signal_nets {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] <= 12} {
      lappend found [$net getName]
    }
  }
  return $found
}

proc window_nets {markers half} {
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
    foreach marker $markers {
      if {[dict get $marker box] eq ""} continue
      lassign [dict get $marker box] mx0 my0 mx1 my1
      if {$x1 < $mx0 - $half || $x0 > $mx1 + $half || $y1 < $my0 - $half || $y0 > $my1 + $half} continue
      foreach name [small_signal_nets $inst] {
        dict set found $name 1
      }
      break
    }
  }
  return [dict keys $found]
}

set reroute [dict create]
foreach name $nets {
  dict set reroute $name 1
}
foreach name [window_nets $markers [expr {0.75 * $round}]] {
  dict set reroute $name 1
}
foreach inst $displaced {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] 1
    }
  }
}

# ---- Reroute -------------------------------------------------------------------
global_route -start_incremental
set cleared 0
foreach name [dict keys $reroute] {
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
puts "route_repair: round $round, $before markers, [llength $displaced] cells moved, wires taken off $cleared of [dict size $reroute] nets"
detailed_route \
  -output_drc     $out_dir/route_drc_round.rpt \
  -droute_end_iter $passes \
  -verbose        1
set after [drt::detailed_route_num_drvs]
if {[llength [lindex [read_markers $out_dir/route_drc_round.rpt] 0]] != $after} {
  error "route_repair: the router counts $after markers and its report another number"
}

# ---- Keep the round only if it gained ------------------------------------------
set handle [open $out_dir/route_repair.txt a]
if {$after < $before} {
  global_connect
  write_db $out_dir/route.odb
  file rename -force $out_dir/route_drc_round.rpt $report
  puts $handle "repair round $round\t$before markers, [dict size $reroute] nets, $after after, kept"
  puts "route_repair: round $round kept, $before to $after markers"
} else {
  file delete $out_dir/route_drc_round.rpt
  puts $handle "repair round $round\t$before markers, [dict size $reroute] nets, $after after, dropped"
  puts "route_repair: round $round dropped, $before to $after markers"
}
close $handle
