# ============================================================================
# global_route.tcl  Global route, repair on routed parasitics, route gate
# ============================================================================

source [file dirname [info script]]/corners.tcl
set out_dir $::env(STAGE_DIR)

read_db $out_dir/cts.odb
setup_routing

# Held-back capacity, as GRT_LAYER_ADJUSTMENT pairs of layer and share. The
# detailed router cannot use every track beside the banks' pins. With every
# track counted, r19's global route saw 28% use and no overflow where the
# detailed router left 208 markers after 21 passes. With M2 and M3 held
# back by 30%, M4 by 20% and M5 by 10%, r19's placement overflowed on 343
# gcell edges at those channel mouths, and a placement with the pin
# channels kept for their banks' logic on none. That slice's detailed route
# then left no marker after 8 passes (runs/r21).
if {[info exists ::env(GRT_LAYER_ADJUSTMENT)]} {
  foreach {layer share} $::env(GRT_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $share
  }
}
set ::clock_tree_built 1
read_constraints $::env(SDC) func

# Wide nets are split in repair. The slice's 64- to 112-load nets left 127
# pins over the slew limit and 224 ps of wire on its worst path once routed.
if {[info exists ::env(MAX_FANOUT)]} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
require_constrained
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# The kit's delay cells serve hold repair, although the *xp* pattern above
# bars them. With them, the top's hold buffers fell from 4,195 to 2,571.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

# The router stops on overflow, and its congestion report then holds one
# entry for each overflowing gcell edge.
set congestion $out_dir/grt_congestion.rpt
# The router's maze stage stopped once with GRT-0183 (heap underflow) on a
# clock net during its congestion iterations, on a slice placed with its
# pin channels kept sparse (runs/r21). The route is then run once more with
# the router's random seed set to 1, so that it takes another course that
# repeats from run to run.
proc route_or_stop {args} {
  file delete $::congestion
  set failed [catch {global_route {*}$args -congestion_report_file $::congestion -verbose} message]
  if {$failed && [string match *GRT-0183* $message]} {
    puts "global_route: $message; routed again with the random seed fixed at 1"
    set_global_routing_random -seed 1
    file delete $::congestion
    set failed [catch {global_route {*}$args -congestion_report_file $::congestion -verbose} message]
  }
  if {$failed} {
    set count 0
    if {[file exists $::congestion]} {
      set handle [open $::congestion]
      set count [regexp -all -line {^violation type:} [read $handle]]
      close $handle
    }
    error "global_route: $message, $count congested gcell edges in $::congestion, detailed route not started"
  }
}

# ---- Global route ----------------------------------------------------------
route_or_stop -congestion_iterations 50

# With GRT_INCREMENTAL set, the route after each repair keeps every net that
# the repair left alone. Routed afresh on held-back capacity, r21's slice went
# from +4.3 ps after the first repair to -246.9 ps on the next route and
# -241.6 ps on the last, on a pending-table net that the new route took round
# the west strip. Routed incrementally from the same tree database, it
# ended at -66.6 ps on one endpoint.
set incremental [expr {[info exists ::env(GRT_INCREMENTAL)] && $::env(GRT_INCREMENTAL)}]
proc route_again {} {
  if {$::incremental} {
    route_or_stop -end_incremental
  } else {
    route_or_stop -congestion_iterations 50
  }
}
proc start_changes {} {
  if {$::incremental} {
    global_route -start_incremental
  }
}

estimate_parasitics -global_routing
read_constraints_on_parasitics
start_changes
write_summary $out_dir/grt_before_repair.txt "at global route, before repair, global-route parasitics"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/grt_before_repair_hold.rpt

# ---- Repair on global-route parasitics -------------------------------------
# Setup is repaired on the route's own parasitics. Hold at the fast corner
# reads some 50 ps worse on them than on placement parasitics, because tree
# nets that join leaves on both sides of a bank row detour around it. Hold
# repair on the route's parasitics reroutes the nets around each new buffer
# and had not ended after 30 minutes, so the tree keeps the route's
# parasitics from a SPEF while data nets take placement parasitics.
# Setup repair keeps the repeaters that repair_design put in, because it
# removed those of a 460 um wire from scan_in[15] into u_slice3 and left
# 3.1 ns of slew there, which no later step repaired. Slew and load are
# repaired with a 20% margin, because after extraction 161 slice pins and
# 72 top pins stood over the 320 ps limit, the worst at 402 and 509 ps.
# The scan-enable tree is released for repair_design, which passes over nets
# held constant by case analysis. In r21's slice trial the routed
# scan-enable pins of the return buffer reached 529 ps of slew against the
# 320 ps limit.
# The delay cells are kept out of it: in a trial of the repair after the
# last route, it buffered a wide net with an HB3 delay cell (107 ps), which
# left the slice's bank write data at -181.7 ps.
#
# GRT_SLEW_MARGIN (per cent) and GRT_MAX_WIRE_UM widen the repair where the
# route's estimate falls short. In r22's top, eight pins stood over the slew
# limit at sign-off, at 329 to 366 ps, where this stage's route had put them
# at 150 to 252 ps. All lay on wires of 149 to 226 um round u_slice0's
# north-east corner; the longest had 4.02 kOhm extracted against 4.0 on the
# estimate, and 51.1 fF against 36.5 fF.
proc repair_electrical {} {
  set scan_en_port [get_ports -quiet scan_en]
  if {[llength $scan_en_port]} {
    unset_case_analysis $scan_en_port
  }
  set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
  set slew_margin 20
  if {[info exists ::env(GRT_SLEW_MARGIN)]} {
    set slew_margin $::env(GRT_SLEW_MARGIN)
  }
  set wire_args {}
  if {[info exists ::env(GRT_MAX_WIRE_UM)]} {
    set wire_args [list -max_wire_length $::env(GRT_MAX_WIRE_UM)]
  }
  repair_design -slew_margin $slew_margin -cap_margin 20 {*}$wire_args
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
  if {[llength $scan_en_port]} {
    set_case_analysis 0 $scan_en_port
  }
}
repair_electrical
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal

# Hold buffers keep 40 ps of setup slack on the paths they delay, as at the
# tree stage. Data nets are timed on the route's parasitics too, read back
# from its SPEF so that no net is routed again during the repair. On
# placement parasitics an HB4 delay cell went in at a bank-select register's
# output, for an SRAM address hold that had 62 ps to spare with it after
# routing, and took 112 ps from the slice's worst routed setup path (r15,
# r16).
read_clock_spef $out_dir/grt_clock
foreach corner $::corners {
  read_spef -corner $corner $out_dir/grt_clock_all_$corner.spef
}
read_constraints_on_parasitics
repair_timing -hold -hold_margin 10 -setup_margin 40

# ---- Hold misses that the repair leaves --------------------------------------
# The repair delays a failing path at its endpoint, and gives up where the
# endpoint keeps less than the 40 ps of setup slack. In r18's top it left
# cam_awburst[1] into u_camera.u_aw_skid.skid_data[0] at -16.3 ps (FF),
# because another input reached that D pin with 37.6 ps of setup slack,
# while the failing branch had 170.9 ps (both at the final layout). Each
# endpoint still under the hold margin gets a delay cell on its worst hold
# path, at the input pin nearest the endpoint that keeps the setup margin
# with the cell in place; a cell that leaves less is taken out again and the
# next pin back is tried. The paths are read out in full before any slack is
# asked for, since a query frees them.
proc hold_leftovers {margin through {to {}}} {
  set ends [dict create]
  set through_args [expr {[llength $through] ? [list -through $through] : {}}]
  if {[llength $to]} {
    lappend through_args -to $to
  }
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                    {*}$through_args -group_path_count 500 -endpoint_path_count 1] {
      set pins {}
      foreach point [get_property $path points] {
        lappend pins [get_full_name [get_property $point pin]]
      }
      set end [lindex $pins end]
      if {![dict exists $ends $end]} {
        # From the endpoint back, without the startpoint
        dict set ends $end [lrange [lreverse $pins] 0 end-1]
      }
    }
  }
  return $ends
}

proc remove_delay_cell {inst load net} {
  set out_net [[$inst findITerm Y] getNet]
  $load disconnect
  $load connect $net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc finish_hold {hold_margin setup_margin cell {through {}} {to {}}} {
  set block [ord::get_db_block]
  set inserted 0
  set left {}
  for {set round 1} {$round <= 4} {incr round} {
    set ends [hold_leftovers $hold_margin $through $to]
    if {[dict size $ends] == 0} break
    set left {}
    dict for {end pins} $ends {
      set done 0
      foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} continue
        if {[get_property $pin slack_min] >= $hold_margin} continue
        if {[get_property $pin slack_max] < $setup_margin} continue
        set load [sta::sta_to_db_pin $pin]
        if {$load eq "NULL" || $load eq ""} continue
        set net [$load getNet]
        set index [incr inserted]
        insert_buffer -buffer_cell $cell -load_pins [list $name] \
          -buffer_name holdfix$index -net_name holdfix_net$index
        set delay_cell [[[$load getNet] getFirstOutput] getInst]
        if {[[$delay_cell getMaster] getName] ne $cell} {
          error "finish_hold: no delay cell found in front of $name"
        }
        if {[get_property [get_pins $name] slack_max] < $setup_margin} {
          remove_delay_cell $delay_cell $load $net
          incr inserted -1
          continue
        }
        set done 1
        break
      }
      if {!$done} {
        lappend left $end
      }
    }
  }
  return [list $inserted $left]
}

set hold_cell HB1xp67_ASAP7_75t_R
lassign [finish_hold 10.0 40.0 $hold_cell] hold_fixes hold_left
puts [format "hold finish: %d delay cells (%s), %d endpoints left under the margin: %s" \
  $hold_fixes $hold_cell [llength $hold_left] [join [lrange $hold_left 0 9] " "]]

# The SRAMs' data and address pins keep 20 ps. Their hold time is 50 ps, and
# the bank-slot registers that feed them are clocked some 70 ps before the
# SRAMs at FF, so the margin rests on the data path alone. In r22's slice
# u_data_banks.g_group[2].g_macro[2]'s wd_in[26] had 10.7 ps at global
# route and -1.1 ps after routing.
set sram_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] \
  -filter "direction == input"]
if {[llength $sram_inputs]} {
  lassign [finish_hold 20.0 40.0 $hold_cell {} $sram_inputs] sram_fixes sram_left
  puts [format "hold finish at SRAM inputs (margin 20 ps): %d delay cells, %d endpoints left under the margin: %s" \
    $sram_fixes [llength $sram_left] [join [lrange $sram_left 0 9] " "]]
}

# Paths from a hardened block's outputs keep a wider hold margin where the
# block enters as a timing view (GRT_BLOCK_MASTER, GRT_BLOCK_HOLD_MARGIN in
# ps). The view holds one arc from clk to each output, which is the latest
# path; the earliest was 10 to 11 ps shorter in flat timing of r18's
# layouts, where the top's 3.4 ps of hold on
# u_isp.g_return[2].u_fifo.entry[100] from u_slice2's ret_data[100] was
# -7.6 ps, and 45 such endpoints missed.
if {[info exists ::env(GRT_BLOCK_MASTER)]} {
  set block_insts [get_cells -quiet -filter "ref_name == $::env(GRT_BLOCK_MASTER)" *]
  if {[llength $block_insts] == 0} {
    error "global_route: no instance of $::env(GRT_BLOCK_MASTER)"
  }
  # A view has no registers, so its paths are found through its outputs.
  set block_outputs [get_pins -of_objects $block_insts -filter "direction == output"]
  lassign [finish_hold $::env(GRT_BLOCK_HOLD_MARGIN) 40.0 $hold_cell $block_outputs] block_fixes block_left
  puts [format "hold finish from %s outputs (margin %s ps): %d delay cells, %d endpoints left under the margin: %s" \
    $::env(GRT_BLOCK_MASTER) $::env(GRT_BLOCK_HOLD_MARGIN) $block_fixes [llength $block_left] \
    [join [lrange $block_left 0 9] " "]]
}

# Without GRT_INCREMENTAL the repaired placement is routed afresh, which
# takes the top about a minute. Hold buffers put in on placement parasitics
# cost some paths to the SRAMs over 100 ps of setup on the new route, so
# setup is repaired once more on it.
detailed_placement
check_placement -verbose
route_again
estimate_parasitics -global_routing
start_changes
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
detailed_placement
check_placement -verbose
route_again

# Slew and load are repaired once more on the last route, and setup after
# them. The routes after the first repair took some nets round the banks:
# on r21's slice, read on the saved database's own route, 19 pins stood
# over the 320 ps limit, the worst at 559 ps (u_evict.evict_data[110], a
# 59 um net from a bank's read multiplexer to its register by the pins),
# and 11 of them were still over it after routing. In the first trial of
# this step the incremental route had taken the net to evict_mask[2] round
# a bank (-140.7 ps), and its repeaters brought it to +39.3 ps.
estimate_parasitics -global_routing
start_changes
repair_electrical
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
detailed_placement
check_placement -verbose
route_again
global_connect

estimate_parasitics -global_routing
read_constraints_on_parasitics
write_db $out_dir/grt.odb

# ---- Reports ---------------------------------------------------------------
write_summary $out_dir/grt_summary.txt "at global route, after repair, global-route parasitics"
set handle [open $out_dir/grt_summary.txt a]
puts $handle [format "%-28s %10d" "overflow" 0]
close $handle
write_clock_report $out_dir/grt_clock.rpt "at global route"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/grt_hold.rpt

# ---- Gate to detailed route ------------------------------------------------
# Detailed route takes most of the run, so it starts only from a clean global
# route and nearly met timing. Setup gained 20 to 45 ps from global to
# detailed route on this kit at this size, so the bound is -45 ps. Hold left
# here is repaired by ECO on the routed database, where the tree's wires are
# final.
set setup_bound [expr {[info exists ::env(GRT_SETUP_BOUND)] ? $::env(GRT_SETUP_BOUND) : -45.0}]
set hold_bound  [expr {[info exists ::env(GRT_HOLD_BOUND)] ? $::env(GRT_HOLD_BOUND) : -20.0}]
set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold  [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
if {$setup < $setup_bound || $hold < $hold_bound} {
  error [format "global_route: setup %.1f ps (bound %.1f), hold %.1f ps (bound %.1f), detailed route not started" \
    $setup $setup_bound $hold $hold_bound]
}
