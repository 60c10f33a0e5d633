# ============================================================================
# procs.tcl  Routing set-up and constraint checks shared by stages
# ============================================================================

# ---- Wire RC and routing layers --------------------------------------------
# Called once the design is linked. The slice routes to M5 and the top, which
# sets ROUTING_TOP_LAYER, to M7.
proc routing_top_layer {} {
  if {[info exists ::env(ROUTING_TOP_LAYER)]} {
    return $::env(ROUTING_TOP_LAYER)
  }
  return M5
}

proc setup_routing {{top_layer ""}} {
  if {$top_layer eq ""} {
    set top_layer [routing_top_layer]
  }
  source $::kit_rc
  # The platform's clock estimate is 51 ohm/um. The tree is estimated at M5's
  # 19 and routed on M4 and up, since M3's 36 ohm/um skewed it at global route.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

# ---- Port budgets in a session of several corners ------------------------
# Sign-off times each corner in a session of its own, where at_mean_arrival
# names the register nearest that corner's mean clock arrival. A stage session
# loads the slow and the fast corner at once, and at_mean_arrival then names
# the register that is nearest the mean over both; on r21's slice that
# register was 17.5 ps late at slow and 16.3 ps late at fast, so the stages
# saw the port paths that much better than sign-off did (output setup +5.4 ps
# against -13.5 ps, input hold +2.7 ps against -13.1 ps). The SDCs call this
# procedure, where it exists, to learn how late WORDS' reference register is
# against the mean: 'late' at the slowest loaded corner, for the -max
# budgets, and 'early' at the fastest, for the -min ones, in the session's
# time unit. Both are 0 before the tree and with one corner loaded, so a
# session of one corner, as sign-off's, times the SDC as written.
proc port_reference_offset {clock words} {
  set result [dict create late 0.0 early 0.0]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return $result
  }
  set pin [lindex $words [expr {$at + 1}]]
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] < 2} {
    return $result
  }
  if {![dict exists $pins $pin]} {
    error "port_reference_offset: the reference register of $clock has no clock arrival"
  }
  set times [dict get $pins $pin]
  set corners [lsort -real -stride 2 -index 1 $means]
  foreach {side corner} [list early [lindex $corners 0] late [lindex $corners end-1]] {
    if {![dict exists $times $corner]} {
      error "port_reference_offset: no arrival of the reference register of $clock at $corner"
    }
    dict set result $side [sta::time_sta_ui [expr {[dict get $times $corner] - [dict get $means $corner]}]]
  }
  return $result
}

# at_mean_arrival names its register on the clock arrivals of the moment the
# SDC is read. Every stage read it before its parasitics, so the tree's wires
# counted for nothing in that choice; on r21's final slice the register so
# named was 17.5 ps late at slow and 16.3 ps late at fast, and read after the
# SPEF, 0.1 and -0.7 ps. A stage reads the SDC again once its parasitics are
# in place, or reads it after them.
proc read_constraints_on_parasitics {} {
  read_constraints $::env(SDC) func
}

# ---- Constraint checks -----------------------------------------------------
# A name in the SDC that matches nothing is only a warning in OpenSTA, so the
# messages are caught and the stage stops on any of them.
proc read_constraints {sdc mode} {
  set ::SIGNOFF_MODE $mode
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "read_constraints: $message"
  }
  if {[regexp -line {^.*(not found|no valid objects).*$} $log line]} {
    error "read_constraints: $sdc ($mode) names nothing: $line"
  }
}

proc require_constrained {} {
  utl::redirectStringBegin
  check_setup -verbose
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {[string trim $log] ne ""} {
    error "require_constrained: check_setup reports problems"
  }
}

# ---- Macro clock pins on the register tree ---------------------------------
# Each macro gets a buffer of its own, of the same cell as the nearest leaf
# buffer of the free-running tree, placed beside that leaf and driven from
# the leaf's input net, so the macro sits at the flops' depth. Sharing the
# leaf net itself put up to three SRAMs 50 um off on one leaf, which came
# out 100 ps late with 180 ps of slew. A buffer at the macro's pin left the
# long wire on the leaf's input net instead, where it read 155 ps of slew at
# global route and clocked a north-row bank 80 ps late.
proc gated {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

proc hang_on_register_tree {macro_pins name {levels_up 0}} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0 || [gated $net]} continue
    lassign [$driver getAvgXY] found x y
    lappend leaves [list [$driver getInst] $x $y]
  }
  if {[llength $leaves] == 0} {
    error "hang_on_register_tree: no free-running leaf net found"
  }

  set dbu   [$block getDbUnitsPerMicron]
  set index 0
  foreach iterm $macro_pins {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance inf
    foreach leaf $leaves {
      lassign $leaf inst x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }

    # Fed from a net higher in the tree, the copy clocks its macro earlier
    # than the leaf's registers by about one buffer a level.
    set feed [[$best findITerm A] getNet]
    for {set level 0} {$level < $levels_up} {incr level} {
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} break
      set feed [[[$driver getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_${name}_$index]
    set net    [odb::dbNet_create $block clknet_${name}_$index]
    $net setSigType CLOCK
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "cts: %s/%s from %s, beside leaf %s %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$feed getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr index
  }
}

# ---- Far clock loads -------------------------------------------------------
# A load far from the buffer that drives it sits at the far end of a long
# wire shared with that buffer's other loads. Nearby far loads are moved
# together to a copy of their driver placed among them and fed from the
# driver's own input net, so they keep their depth in the tree. Loads are
# registers, SRAM clock pins and buffers that drive either, never a slice.
proc clock_sink {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set name   [$master getName]
  return [expr {[string match fakeram* $name] || [string match SDF* $name] || [string match DFF* $name]}]
}

proc drives_clock_sinks {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [clock_sink $iterm]} {
      return 1
    }
  }
  return 0
}

# Mean slow-corner arrival at the loads, taken at a buffer's output
proc sink_arrival {loads} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $loads {
    set inst   [$iterm getInst]
    set output [$inst findITerm Y]
    set sink   [expr {$output ne "NULL" ? $output : $iterm}]
    set pin    [sta::find_pin [$inst getName]/[[$sink getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + 1e12 * [dict get $arrival [lindex [dict keys $arrival] 0] slow]}]
  }
  return [expr {$sum / [llength $loads]}]
}

# Worst slew at the slow corner over the clock pins of a group of loads, in ps
proc sink_slew {loads} {
  sta::worst_slack_cmd max
  set scene [sta::find_scene slow]
  set worst 0.0
  foreach iterm $loads {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 3])}]
      }
    }
  }
  return $worst
}

# Extra wire, in database units, that a route from one point to another
# takes round the macros between them. A macro counts where it stands
# between the two points and spans both of their heights, and the route
# passes whichever of its ends has room before the core's edge.
proc macro_detour {x1 y1 x2 y2 boxes core_low core_high} {
  set detour 0
  foreach box $boxes {
    lassign $box low_x low_y high_x high_y
    if {$high_x <= min($x1, $x2) || $low_x >= max($x1, $x2)} continue
    if {min($y1, $y2) <= $low_y || max($y1, $y2) >= $high_y} continue
    set ends {}
    if {$core_high - $high_y > 1000} {
      lappend ends [expr {2 * $high_y - $y1 - $y2}]
    }
    if {$low_y - $core_low > 1000} {
      lappend ends [expr {$y1 + $y2 - 2 * $low_y}]
    }
    if {[llength $ends]} {
      set detour [expr {max($detour, [lindex [lsort -integer $ends] 0] - abs($y1 - $y2))}]
    }
  }
  return $detour
}

proc move_far_clock_loads {far_um radius_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set far_distance [expr {$far_um * $dbu}]
  set group_radius [expr {$radius_um * $dbu}]
  # The slice routes to M5, so no wire crosses a macro sideways there. The
  # top crosses every macro on M6.
  set macro_boxes {}
  if {[routing_top_layer] eq "M5"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set core      [$block getCoreArea]
  set core_low  [$core yMin]
  set core_high [$core yMax]

  set far_groups {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set feed [[[$driver getInst] findITerm A] getNet]
    if {$feed eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set groups {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match clkload* [$inst getName]]} continue
      if {[string match BUF* [[$inst getMaster] getName]]} {
        if {![drives_clock_sinks [[$inst findITerm Y] getNet]]} continue
      } elseif {![clock_sink $iterm]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set detour [macro_detour $driver_x $driver_y $x $y $macro_boxes $core_low $core_high]
      if {abs($x - $driver_x) + abs($y - $driver_y) + $detour <= $far_distance} continue
      set joined 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] seed_x seed_y members
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_radius
            && [macro_detour $seed_x $seed_y $x $y $macro_boxes $core_low $core_high] == 0} {
          lset groups $index 2 [linsert $members end $iterm]
          if {$detour > 0} {
            lset groups $index 3 1
          }
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $x $y [list $iterm] [expr {$detour > 0}]]
      }
    }
    foreach group $groups {
      lappend far_groups [list [$driver getInst] $feed [lindex $group 2] [lindex $group 3]]
    }
  }

  # A move puts the long wire on the net one level up, which only pays
  # where that net starts near the driver, so a move that leaves its loads
  # less than min_gain_ps earlier at the slow corner is undone. The estimate
  # is a placement one. In r20's top a move that it put 5.6 ps earlier added
  # a repeater and a copy before the camera's AW skid registers, which cost
  # 64.9 ps at SS on the final database and put 84 port registers over the
  # skew limit. The five moves of r20's top gained 23.4, 17.0, 5.6, 1.2 and
  # 1.1 ps on the estimate. A move is also taken where the loads' clock
  # slew stands over 45 ps, 15 ps inside the clocks check's limit, and the
  # move lowers it by 5 ps or more without leaving the loads min_gain_ps
  # later. In r21's slice trial eight bank-data registers 35 to 55 um from
  # their leaf buffer were left in place, since the move made them 11.8 ps
  # later, and the estimate's 47.4 ps of slew at their clock pins became
  # over 55 ps after routing. Loads whose wire from the buffer must go round
  # a macro are moved on the same terms, since the estimate takes a straight
  # wire. In r21 two registers clocked from the next pin channel, across a
  # bank, had 35.2 ps of slew on the estimate and 63.8 ps at sign-off, and
  # in r22 four had 66.3 ps. From r22's placement, with these moves, no
  # register clock pin stood over 54 ps at TT after routing; routed setup
  # read -29.2 ps against r22's -11.8 ps, and the ECO met it (runs/r22,
  # section 6).
  set min_gain_ps 15.0
  set index 0
  foreach group $far_groups {
    lassign $group driver feed loads rounds_macro
    set before  [sink_arrival $loads]
    set slew_before [sink_slew $loads]
    set old_net [[lindex $loads 0] getNet]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    # The copy stands among its loads. Where they lie more than far_um from
    # the buffer that feeds it, repeaters at most far_um apart lead to it,
    # since an 84 um input wire left one copy's registers 48 ps behind the
    # mean after routing, and a copy held at far_um left a 125 um wire to
    # its loads with 150 ps of slew.
    set load_x [expr {$sum_x / [llength $loads]}]
    set load_y [expr {$sum_y / [llength $loads]}]
    set feeder [$feed getFirstOutput]
    set reach  0.0
    if {$feeder ne "NULL"} {
      lassign [$feeder getAvgXY] found feed_x feed_y
      set reach [expr {abs($load_x - $feed_x) + abs($load_y - $feed_y)}]
    }
    set segments [expr {max(1, int(ceil($reach / $far_distance)))}]
    set added {}
    set input $feed
    for {set step 1} {$step <= $segments} {incr step} {
      set name [expr {$step == $segments ? "far_$index" : "far_${index}_repeater_$step"}]
      set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_$name]
      set net    [odb::dbNet_create $block clknet_$name]
      $net setSigType CLOCK
      if {$step == $segments} {
        $buffer setLocation [expr {round($load_x)}] [expr {round($load_y)}]
      } else {
        $buffer setLocation [expr {round($feed_x + ($load_x - $feed_x) * $step / $segments)}] \
          [expr {round($feed_y + ($load_y - $feed_y) * $step / $segments)}]
      }
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      lappend added $buffer $net
      set input $net
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    estimate_parasitics -placement
    set after [sink_arrival $loads]
    set slew_after [sink_slew $loads]
    set gains [expr {$after < $before - $min_gain_ps}]
    set mends [expr {$slew_before > 45.0 && $slew_after < $slew_before - 5.0 && $after < $before + $min_gain_ps}]
    set unseen [expr {$rounds_macro && $after < $before + $min_gain_ps}]
    if {$gains || $mends || $unseen} {
      set verdict "moved to clkbuf_far_$index through [expr {$segments - 1}] repeaters"
      incr index
    } else {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $old_net
      }
      foreach {buffer net} $added {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      estimate_parasitics -placement
      set verdict "left in place"
    }
    puts [format "cts: %d far loads of %s %s, %.1f to %.1f ps, slew %.1f to %.1f ps" \
      [llength $loads] [$driver getName] $verdict $before $after $slew_before $slew_after]
  }
}

# ---- Clock parasitics from the global route --------------------------------
# Writes the current estimate of each corner as a SPEF of the clock nets
# alone, so that hold can be repaired on placement parasitics for data nets
# and on the route's own parasitics for the tree. The estimate names its
# files NAME_CORNER.spef.
proc read_clock_spef {prefix} {
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets [string map {\\ {}} [$net getName]]
    }
  }
  set clock_nets [lsort $clock_nets]
  estimate_parasitics -global_routing -spef_file ${prefix}_all.spef
  estimate_parasitics -placement
  foreach corner $::corners {
    set whole ${prefix}_all_$corner.spef
    set spef  ${prefix}_$corner.spef
    set input  [open $whole]
    set output [open $spef w]
    set names  [dict create]
    set keep   1
    set kept   0
    while {[gets $input line] >= 0} {
      if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
        dict set names "*$index" [string map {\\ {}} $name]
      }
      if {[regexp {^\*D_NET (\S+)} $line -> key]} {
        set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
        set keep [expr {[lsearch -exact -sorted $clock_nets [string map {\\ {}} $name]] >= 0}]
        incr kept $keep
      }
      if {$keep} {
        puts $output $line
      }
    }
    close $input
    close $output
    if {$kept == 0} {
      error "read_clock_spef: no clock net found in $whole"
    }
    read_spef -corner $corner $spef
    puts "read_clock_spef: $kept clock nets of [llength $clock_nets] from $spef"
  }
}
