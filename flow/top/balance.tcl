# ============================================================================
# balance.tcl  Slice trunk against the top's register tree
# ============================================================================

# The slice view's max_clock_tree_path is its insertion delay at the slow
# corner, from its clk pin to its registers.
proc insertion_delay {lib} {
  set handle [open $lib]
  set found 0
  while {[gets $handle line] >= 0} {
    if {[string match "*max_clock_tree_path*" $line]} {
      set found 1
    } elseif {$found && [regexp {values\("([0-9.]+)"\)} $line -> delay]} {
      close $handle
      return $delay
    }
  }
  close $handle
  error "balance: no max_clock_tree_path in $lib"
}

proc pin_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {1e12 * [dict get $arrival clk slow]}]
}

proc register_mean {} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend times [expr {1e12 * [dict get $corners slow]}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc slice_mean {pins insertion} {
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [pin_arrival $iterm] + $insertion}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc slice_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "slc_slice"} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# ---- Delay stages ----------------------------------------------------------
# A stage is one BUFx4 put in between the clock port and the first buffer of
# one side, so that a side's stages form a chain beside the trunk root.
proc delay_stage {block loads name location} {
  set buffer [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] BUFx4_ASAP7_75t_L] clkbuf_$name]
  set net    [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  set feed [[lindex $loads 0] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  return [list [$buffer findITerm A]]
}

# The stage next to the port of one side (delay_registers or delay_slices),
# or NULL when that side has none.
proc head_stage {block side} {
  set head NULL
  set port_net [[$block findBTerm clk] getNet]
  foreach iterm [$port_net getITerms] {
    if {[string match clkbuf_delay_${side}_* [[$iterm getInst] getName]]} {
      set head [$iterm getInst]
    }
  }
  return $head
}

proc remove_stage {block buffer} {
  set feed [[$buffer findITerm A] getNet]
  set net  [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# ---- Rebalance ---------------------------------------------------------------
# Takes one stage off the late side, or adds one to the early side, until the
# slices' registers and the top's register mean are within the tolerance or
# the sign of the gap turns. The estimate command refreshes parasitics after
# each change.
proc rebalance {block insertion tolerance estimate} {
  set slice_pins [slice_clock_pins $block]
  set trunk_root [$block findInst clkbuf_slice_root]
  set location   [$trunk_root getLocation]
  set gap        [expr {[slice_mean $slice_pins $insertion] - [register_mean]}]
  set first_gap  $gap
  set changes    {}
  for {set step 0} {$step < 6 && abs($gap) > $tolerance} {incr step} {
    set late  [expr {$gap > 0 ? "slices" : "registers"}]
    set early [expr {$gap > 0 ? "registers" : "slices"}]
    set head  [head_stage $block $late]
    if {$head ne "NULL"} {
      lappend changes "-[$head getName]"
      remove_stage $block $head
    } else {
      set port_net [[$block findBTerm clk] getNet]
      set loads {}
      foreach iterm [$port_net getITerms] {
        set is_slice_side [expr {[$iterm getInst] eq $trunk_root || [string match clkbuf_delay_slices_* [[$iterm getInst] getName]]}]
        if {$is_slice_side == ($early eq "slices") && [$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set name delay_${early}_rebalance_$step
      delay_stage $block $loads $name $location
      lappend changes "+clkbuf_$name"
    }
    uplevel #0 $estimate
    set last_gap $gap
    set gap [expr {[slice_mean $slice_pins $insertion] - [register_mean]}]
    if {$gap * $last_gap < 0} {
      break
    }
  }
  puts [format "balance: slices minus registers %.1f ps, then %.1f ps after %s" \
    $first_gap $gap [expr {[llength $changes] ? [join $changes] : "no change"}]]
  return $changes
}
