# ============================================================================
# eco_vt.tcl  Setup repair on the routed database by threshold swaps alone
# ============================================================================
# The kit's RVT, LVT and SLVT cells of one size differ only in their implant
# layers: outline, pins and obstructions are the same. A threshold swap
# therefore leaves every wire where it was, and the routed database needs no
# new route. The full ECO (eco.tcl) reroutes the whole slice, which took over
# an hour and left more router markers than the route (runs r12, r15), so the
# slice takes this one. This session chooses the swaps and writes them to
# eco_swaps.tcl; flow/eco_vt_apply.tcl puts them into the routed database.

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_procs.tcl
set out_dir $::env(STAGE_DIR)

read_routed $out_dir
setup_routing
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

set before  [timing_figures]
set state   [netlist_state $block]
set wires   [llength [$block getNets]]

# ---- Threshold steps ---------------------------------------------------------
# The same footprint one threshold slower (step -1) or faster (step 1), in
# the order RVT, LVT, SLVT, or "" at either end
proc step_flavour {master step} {
  set order {R L SL}
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return ${base}_ASAP7_75t_[lindex $order $index]
}

proc slower_flavour {master} {
  return [step_flavour $master -1]
}

# ---- Slice trunk against the top's registers ---------------------------------
# The top balances its slices' trunk against its register tree on a trial
# global route (flow/top/cts.tcl), on estimated parasitics. Extracted, the
# trunk's long wires carry less. In r20, clknet_slice_centre (110 um of M4)
# had 21.3 fF at global route and 13.0 fF routed, and the slices were
# clocked 22.6 ps before the top's register mean at the slow corner, where
# the global route had them 15.8 ps after. The cells from the trunk root to
# each slice's clock pin take another threshold, one swap at a time, for as
# long as a swap brings the worst slice's gap to the register mean closer
# to zero. A design without slices skips the step.
set trunk_swaps {}
set trunk_gap_before ""
set trunk_gap_after  ""
source [file dirname [info script]]/top/balance.tcl
set slice_pins [slice_clock_pins $block]
if {[llength $slice_pins] > 0} {
  set insertion [insertion_delay $::env(SLICE_VIEWS_DIR)/slc_slice_slow.lib]
  set trunk_root [$block findInst clkbuf_slice_root]
  if {$trunk_root eq "NULL"} {
    error "eco_vt: slices but no clkbuf_slice_root"
  }
  # Every buffer on the clock path from the trunk root to a slice's clk pin
  set trunk {}
  foreach iterm $slice_pins {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 12} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      lappend trunk $inst
      if {$inst eq $trunk_root} break
      set net [[$inst findITerm A] getNet]
    }
    if {[lindex $trunk end] ne $trunk_root} {
      error "eco_vt: [[$iterm getInst] getName]/clk does not reach clkbuf_slice_root"
    }
  }
  set trunk [lsort -unique $trunk]
  proc worst_trunk_gap {pins insertion} {
    set mean  [register_mean]
    set worst 0.0
    foreach iterm $pins {
      set gap [expr {[pin_arrival $iterm] + $insertion - $mean}]
      if {abs($gap) > abs($worst)} {
        set worst $gap
      }
    }
    return $worst
  }
  set gap [worst_trunk_gap $slice_pins $insertion]
  set trunk_gap_before $gap
  for {set step 0} {$step < 16} {incr step} {
    set best_gap  $gap
    set best_inst ""
    set best_master ""
    foreach inst $trunk {
      set master [[$inst getMaster] getName]
      set target [step_flavour $master [expr {$gap < 0 ? -1 : 1}]]
      if {$target eq "" || [[ord::get_db] findMaster $target] eq "NULL"} continue
      $inst swapMaster [[ord::get_db] findMaster $target]
      set trial [worst_trunk_gap $slice_pins $insertion]
      $inst swapMaster [[ord::get_db] findMaster $master]
      if {abs($trial) < abs($best_gap) - 0.5} {
        set best_gap    $trial
        set best_inst   $inst
        set best_master $target
      }
    }
    if {$best_inst eq ""} break
    dict set trunk_swaps [$best_inst getName] $best_master
    $best_inst swapMaster [[ord::get_db] findMaster $best_master]
    set gap $best_gap
  }
  set trunk_gap_after $gap
  puts [format "eco_vt: worst slice gap to the register mean %.1f ps, then %.1f ps after %d trunk swaps" \
    $trunk_gap_before $trunk_gap_after [dict size $trunk_swaps]]
}

proc setup_worst {} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
}

# ---- Port registers near the mean clock arrival ------------------------------
# Sign-off holds each register on a port path within 5% of the period of the
# mean clock arrival of all registers, at every corner (46.9 ps at 938 ps).
# r30's slice missed that at SS by 0.5 ps: 16 write FIFO input registers on
# three LVT leaf buffers were clocked 47.4 ps after the mean. Where a port
# register is more than PORT_SKEW_BOUND (the limit less 4 ps) from the mean,
# its leaf buffer, or one of the two buffers above it, takes the next faster
# threshold if the register is late, or the next slower one if it is early.
# A swap is kept if the port registers' total distance beyond the bound
# falls, the worst distance does not grow, and setup at the slow corner
# stays within 10 ps of min(0, its value before the step). The step runs
# ahead of the setup repair, which then speeds up the input paths into the
# registers clocked earlier. In a trial after the repair, one leaf's swap
# broke setup there and the worst distance stayed at 46.7 ps. Hold is
# repaired by the steps below. The port registers are those in the fan-out
# of the data inputs and in the fan-in of the outputs. The scan ports are
# left out, since sign-off holds scan_en by case analysis.
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  # The database keeps bus brackets escaped, so each register is found
  # through the timer's cell rather than by its name.
  set insts [dict create]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                       [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && $inst ne ""} {
      dict set insts [$inst getName] $inst
    }
  }
  set pins {}
  foreach inst [dict values $insts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match SDF* $master]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The port registers' signed distances from the register mean, in ps, as
# {iterm corner distance} for the worst corner of each register
proc port_distances {pins} {
  sta::worst_slack_cmd max
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set means [dict create]
  foreach corner $::corners {
    set times {}
    dict for {pin corners} $registers {
      lappend times [expr {1e12 * [dict get $corners $corner]}]
    }
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set found {}
  foreach iterm $pins {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set worst ""
    foreach corner $::corners {
      if {![dict exists $arrival clk $corner]} continue
      set distance [expr {1e12 * [dict get $arrival clk $corner] - [dict get $means $corner]}]
      if {$worst eq "" || abs($distance) > abs([lindex $worst 2])} {
        set worst [list $iterm $corner $distance]
      }
    }
    if {$worst ne ""} {
      lappend found $worst
    }
  }
  return $found
}

proc port_excess {pins bound} {
  set worst 0.0
  set excess 0.0
  foreach entry [port_distances $pins] {
    set distance [expr {abs([lindex $entry 2])}]
    set worst [expr {max($worst, $distance)}]
    set excess [expr {$excess + max(0.0, $distance - $bound)}]
  }
  return [list $worst $excess]
}

# True if no port register is further from the mean than the bound, or
# than the worst distance after the port register step
proc port_within {pins bound} {
  if {[llength $pins] == 0} {
    return 1
  }
  return [expr {[lindex [port_excess $pins $bound] 0] <= max($bound, $::port_after) + 0.05}]
}

set port_swaps [dict create]
set port_bound 0.0
set port_pins [port_register_clock_pins]
set port_before ""
set port_after  ""
if {[llength $port_pins] > 0} {
  set port_period [expr {[get_property [get_clocks clk] period]}]
  set port_bound [expr {[info exists ::env(PORT_SKEW_BOUND)] ? $::env(PORT_SKEW_BOUND) : 0.05 * $port_period - 4.0}]
  lassign [port_excess $port_pins $port_bound] port_before port_excess_now
  set port_after $port_before
  set setup_floor [expr {min(0.0, [setup_worst]) - 10.0}]
  set tried [dict create]
  for {set round 0} {$round < 4 && $port_after > $port_bound} {incr round} {
    set candidates {}
    foreach entry [port_distances $port_pins] {
      lassign $entry iterm corner distance
      if {abs($distance) <= $port_bound} continue
      set net [$iterm getNet]
      for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} break
        lappend candidates [list $buffer [expr {$distance > 0 ? 1 : -1}]]
        set net [[$buffer findITerm A] getNet]
      }
    }
    set kept 0
    foreach entry $candidates {
      lassign $entry buffer direction
      set name [$buffer getName]
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set master [[$buffer getMaster] getName]
      set target [step_flavour $master $direction]
      if {$target eq "" || [[ord::get_db] findMaster $target] eq "NULL"} continue
      $buffer swapMaster [[ord::get_db] findMaster $target]
      lassign [port_excess $port_pins $port_bound] trial_worst trial_excess
      if {$trial_excess < $port_excess_now - 0.1 && $trial_worst <= $port_after + 0.05
          && [setup_worst] >= $setup_floor} {
        dict set port_swaps $name $master
        set port_after $trial_worst
        set port_excess_now $trial_excess
        incr kept
      } else {
        $buffer swapMaster [[ord::get_db] findMaster $master]
      }
    }
    if {$kept == 0} break
  }
  puts [format "eco_vt: %d port registers, worst %.1f ps from the mean, then %.1f ps after %d clock buffer swaps (bound %.1f ps)" \
    [llength $port_pins] $port_before $port_after [dict size $port_swaps] $port_bound]
}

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

# ---- Hold by slower thresholds -----------------------------------------------
# On each path that misses hold at any corner, every LVT or SLVT cell whose
# output keeps 20 ps of setup slack takes the next slower threshold (SLVT to
# LVT, LVT to RVT). r18's slice missed hold by up to 5.5 ps from input ports
# through LVT input buffers. The round repeats while hold still misses, at
# most four times, and a round that leaves setup failing is undone.
# Output pins on paths that miss hold at any corner, with their setup
# slack, read out before any swap, since a swap frees the paths
# Cells driving a pin on a path that misses hold at any corner, with the
# setup slack at that pin. The paths are read out in full before any slack
# or swap is asked for, since either frees them.
proc hold_path_outputs {} {
  set pins {}
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 \
                    -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        lappend pins [get_full_name [get_property $point pin]]
      }
    }
  }
  set outputs [dict create]
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    dict set outputs [get_full_name [get_cells -of_objects $pin]] [get_property $pin slack_max]
  }
  return $outputs
}

set hold_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set outputs [hold_path_outputs]
  if {[dict size $outputs] == 0} break
  set setup_before [setup_worst]
  set swaps {}
  dict for {name slack} $outputs {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $slack < 20.0} continue
    set master [[$inst getMaster] getName]
    set target [slower_flavour $master]
    if {$target eq "" || [[ord::get_db] findMaster $target] eq "NULL"} continue
    dict set swaps $name $master
    $inst swapMaster [[ord::get_db] findMaster $target]
  }
  if {[dict size $swaps] == 0} break
  if {[setup_worst] < min(0.0, $setup_before)} {
    undo_swaps $block $swaps
    break
  }
  incr hold_swaps [dict size $swaps]
}

# ---- Hold at the SRAMs by their own clock buffer ------------------------------
# Each SRAM's clock pin has a buffer of its own (hang_on_register_tree in
# flow/procs.tcl). Where hold still misses at an SRAM's pin after the
# rounds above, that buffer takes the next faster threshold, which clocks
# the macro earlier. The swaps are undone if setup then fails worse than
# before, or hold at the fast corner does not gain. r22's slice missed hold
# by 1.1 ps at FF at u_data_banks.g_group[2].g_macro[2]'s wd_in[26], on a
# path of RVT cells only.
proc macro_hold_buffers {block} {
  set macros {}
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 \
                    -group_path_count 1000 -endpoint_path_count 1] {
      # The database keeps bus brackets escaped, so the macro is found
      # through the timer's cell rather than by its name.
      set end_pin [get_property [lindex [get_property $path points] end] pin]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
      if {$inst ne "NULL" && $inst ne "" && [[$inst getMaster] isBlock]} {
        lappend macros $inst
      }
    }
  }
  set buffers {}
  foreach inst [lsort -unique $macros] {
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {[llength [$net getITerms]] != 2} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lappend buffers [[$driver getInst] getName]
  }
  return [lsort -unique $buffers]
}

set macro_swaps [dict create]
set macro_buffers [macro_hold_buffers $block]
if {[llength $macro_buffers]} {
  set setup_before [setup_worst]
  set hold_before_macros [fast_hold]
  foreach name $macro_buffers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set target [step_flavour $master 1]
    if {$target eq "" || [[ord::get_db] findMaster $target] eq "NULL"} continue
    dict set macro_swaps $name $master
    $inst swapMaster [[ord::get_db] findMaster $target]
  }
  set hold_after_macros [fast_hold]
  if {[dict size $macro_swaps] > 0
      && ([setup_worst] < min(0.0, $setup_before) || $hold_after_macros <= $hold_before_macros)} {
    undo_swaps $block $macro_swaps
    set macro_swaps [dict create undone [format "%.1f ps" $hold_after_macros]]
  }
}

# ---- Hold by a later launch clock ----------------------------------------------
# Where hold still misses, the clock buffers that feed the launching register
# and not the capturing pin take the next slower threshold, one buffer a
# round, leaf first. A swap is kept only if the worst hold slack over both
# corners gains 0.5 ps or more, setup at the slow corner stays at or
# above min(0, its value before the step) and no port register moves
# beyond the bound of the port register step. The leaf is tried first because
# it clocks the fewest registers besides the launching one, and the root of
# a gated branch clocks a share of all registers large enough to move the
# register mean that the port budgets refer to. In r23's slice the bank-slot
# register u_data_banks.g_slot[0].data[87] was clocked 73 ps before
# u_data_banks.g_group[2].g_macro[2] at the fast corner, through an SLVT
# root and an ICG branch, and missed hold at the SRAM's wd_in[23] by 2.7 ps
# with an HB4 delay cell and RVT cells only on the path, after the SRAM's
# own buffer had taken SLVT.
proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

# The buffers on the clock path to a clock pin, leaf first, through clock
# gates, up to the port
proc clock_path_buffers {iterm} {
  set buffers {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $buffers
}

proc worst_hold {} {
  return [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene fast] min],
                           [sta::worst_slack_scene [sta::find_scene slow] min])}]
}

# Launch-side buffers of each path that misses hold, in the order to try
proc launch_only_buffers {block} {
  set candidates {}
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 \
                    -group_path_count 20 -endpoint_path_count 1] {
      set start_pin [get_property $path startpoint]
      set end_pin   [get_property $path endpoint]
      if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} continue
      set launch  [sta::sta_to_db_inst [get_cells -of_objects $start_pin]]
      set capture [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
      if {$launch eq "NULL" || $capture eq "NULL"} continue
      set launch_clock  [clock_iterm $launch]
      set capture_clock [clock_iterm $capture]
      if {$launch_clock eq "NULL" || $capture_clock eq "NULL"} continue
      set shared [clock_path_buffers $capture_clock]
      foreach buffer [clock_path_buffers $launch_clock] {
        if {[lsearch -exact $shared $buffer] < 0 && [lsearch -exact $candidates $buffer] < 0} {
          lappend candidates $buffer
        }
      }
    }
  }
  return $candidates
}

set launch_swaps [dict create]
set hold_before_launch [worst_hold]
if {$hold_before_launch < 0.0} {
  set setup_floor [expr {min(0.0, [setup_worst])}]
  for {set round 0} {$round < 4} {incr round} {
    set hold [worst_hold]
    if {$hold >= 0.0} break
    set taken 0
    foreach inst [launch_only_buffers $block] {
      set master [[$inst getMaster] getName]
      if {[dict exists $launch_swaps [$inst getName]]} continue
      set target [slower_flavour $master]
      if {$target eq "" || [[ord::get_db] findMaster $target] eq "NULL"} continue
      $inst swapMaster [[ord::get_db] findMaster $target]
      if {[worst_hold] >= $hold + 0.5 && [setup_worst] >= $setup_floor
          && [port_within $port_pins $port_bound]} {
        dict set launch_swaps [$inst getName] $master
        set taken 1
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    if {!$taken} break
  }
  puts [format "eco_vt: worst hold %.1f ps, then %.1f ps after %d launch clock swaps" \
    $hold_before_launch [worst_hold] [dict size $launch_swaps]]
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
# ---- Swap list -------------------------------------------------------------
# The resizer's session takes the wires off every net that it marks for the
# global router, and r18's first ECO left 339 slice nets unrouted that way.
# So this session only chooses: it writes each swapped cell's new master,
# and flow/eco_vt_apply.tcl puts them into the routed database in a session
# of its own, where no wire is touched. A repair with changes other than
# threshold swaps is not taken, and the list says why.
set notes [list \
  [format "%-28s %10d" "threshold swaps" $swapped] \
  [format "%-28s %10d" "footprints restored" $converted] \
  [format "%-28s %10d" "hold cells to a slower Vt" $hold_swaps]]
if {$trunk_gap_before ne ""} {
  lappend notes [format "%-28s %10d" "slice trunk swaps" [dict size $trunk_swaps]]
  lappend notes [format "%-28s %10.1f" "slice gap before (ps)" $trunk_gap_before]
  lappend notes [format "%-28s %10.1f" "slice gap after (ps)" $trunk_gap_after]
}
if {$port_before ne ""} {
  lappend notes [format "%-28s %10d" "port clock buffers swapped" [dict size $port_swaps]]
  lappend notes [format "%-28s %10.1f" "port distance before (ps)" $port_before]
  lappend notes [format "%-28s %10.1f" "port distance after (ps)" $port_after]
  lappend notes [format "%-28s %10.1f" "port distance at the end" [lindex [port_excess $port_pins $port_bound] 0]]
}
foreach {kind label} {slew_swaps "slew drivers to SLVT" clock_swaps "clock drivers to SLVT" \
                      macro_swaps "SRAM clock buffers faster" \
                      launch_swaps "launch clock buffers slower"} {
  set swaps [set $kind]
  if {[dict exists $swaps undone]} {
    lappend notes [format "%-28s %10s" $label "undone, fast hold [dict get $swaps undone]"]
  } else {
    lappend notes [format "%-28s %10d" $label [dict size $swaps]]
  }
}
set chosen {}
dict for {name entry} $state {
  set inst [$block findInst $name]
  set master [lindex $entry 0]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    lappend chosen $name [[$inst getMaster] getName]
  }
}
set handle [open $out_dir/eco_swaps.tcl w]
puts $handle "# Threshold swaps chosen on route.odb by flow/eco_vt.tcl, applied by flow/eco_vt_apply.tcl"
puts $handle [list set eco_taken [expr {[llength $faults] == 0}]]
puts $handle [list set eco_faults [lrange $faults 0 19]]
puts $handle [list set eco_notes $notes]
puts $handle [list set eco_swaps $chosen]
close $handle
