# ============================================================================
# cts.tcl  Top clock trees balanced against the slices' insertion delay
# ============================================================================

source [file dirname [info script]]/../corners.tcl
set out_dir $::env(STAGE_DIR)

read_db $out_dir/4_repair.odb
setup_routing
read_constraints $::env(SDC) func
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# The kit's delay cells serve hold repair, although the *xp* pattern above
# bars them. With them, the top's hold buffers fell from 4,195 to 2,571.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# ---- Macro clock pins ------------------------------------------------------
# The slices and the queue SRAMs are taken off the net before the tree, so
# that the tree builder balances the registers alone.
set slice_pins {}
set queue_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "slc_slice"} {
    lappend slice_pins $iterm
  } elseif {[$master isBlock]} {
    lappend queue_pins $iterm
  }
}
if {[llength $slice_pins] != 4 || [llength $queue_pins] != 2} {
  error "cts: expected 4 slice and 2 SRAM clock pins on clk, found [llength $slice_pins] and [llength $queue_pins]"
}
foreach iterm [concat $slice_pins $queue_pins] {
  $iterm disconnect
}

# ---- Trees -----------------------------------------------------------------
clock_tree_synthesis \
  -buf_list              {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf              BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -apply_ndr             none \
  -repair_clock_nets

# The queue SRAMs hold their inputs 50 ps after the clock at every corner,
# and slice outputs reach them through another branch, so hold repair there
# took some 460 buffers in front of one macro's pin edge. Fed two levels
# above the registers' leaves, the SRAMs are clocked earlier and their
# inputs need less hold delay. Their inputs and outputs had over 400 ps of
# setup slack.
hang_on_register_tree $queue_pins queue 2

# ---- Slice clock trunk -----------------------------------------------------
# Each slice's registers are clocked some 250 ps after its clk pin. The
# slices therefore take the clock from the port through a trunk of their own,
# and the earlier of the two trees is delayed below to meet the other. The
# trunk runs from the port to one buffer at the centre of the four clk pins,
# and from there to one buffer beside each pin. Driven straight from the
# port, the east slices' branches were 220 um longer and u_slice3 was
# clocked last.
proc trunk_buffer {block master name location feed} {
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set net    [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  return $net
}

set trunk_master [odb::dbDatabase_findMaster [ord::get_db] BUFx12f_ASAP7_75t_L]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_net [trunk_buffer $block $trunk_master slice_root \
  [list [expr {[$port_box xMax] + 2 * $dbu}] [$port_box yMin]] $clock_net]
set trunk_root [$block findInst clkbuf_slice_root]

set sum_x 0
set sum_y 0
foreach iterm $slice_pins {
  set box [$iterm getBBox]
  incr sum_x [$box xMin]
  incr sum_y [$box yMin]
}
set centre [list [expr {$sum_x / 4}] [expr {$sum_y / 4}]]
set centre_net [trunk_buffer $block $trunk_master slice_centre $centre $trunk_net]

set index 0
foreach iterm $slice_pins {
  set box [$iterm getBBox]
  set net [trunk_buffer $block $trunk_master slice_$index [list [$box xMin] [$box yMin]] $centre_net]
  $iterm connect $net
  incr index
}
detailed_placement
set ::clock_tree_built 1
read_constraints $::env(SDC) func
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# ---- Clock gate drive --------------------------------------------------------
# Synthesis maps every clock gate to ICGx1, and the tree builder puts the
# root buffer of each gated tree among its registers, away from the gate. In
# r22's top u_camera.u_slice_gate's ICGx1 drove 8.4 fF over 29 um, with
# 131.7 ps of slew and 104.4 ps of delay at SS on the final layout, so the
# camera's write-data registers to the slices were clocked some 70 ps after
# the register mean, and the crossing into u_slice3's write FIFO missed setup
# by 46 ps in flat timing. Every other gate stood under 48 ps there, and
# under 47 ps on this stage's placement estimate, where that gate had 111.7 ps.
# A gate whose output slew at the slow corner is over 50 ps on the estimate
# takes the smallest larger ICG of its threshold that brings it under, or the
# largest.
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set gate_bound 50.0
foreach inst [get_cells -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $inst]
  set slew [get_property [get_pins $name/GCLK] slew_max]
  if {$slew <= $gate_bound} continue
  set gate [sta::sta_to_db_inst $inst]
  set master [[$gate getMaster] getName]
  if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    error "cts: clock gate $name is a $master"
  }
  set index [lsearch -exact $gate_sizes $size]
  set taken $master
  foreach larger [lrange $gate_sizes [expr {$index + 1}] end] {
    set target [[ord::get_db] findMaster ${larger}_ASAP7_75t_$flavour]
    if {$target eq "NULL"} {
      error "cts: no ${larger}_ASAP7_75t_$flavour in the libraries"
    }
    $gate swapMaster $target
    set taken [$target getName]
    estimate_parasitics -placement
    if {[get_property [get_pins $name/GCLK] slew_max] <= $gate_bound} break
  }
  puts [format "cts: clock gate %s %s to %s, output slew %.1f to %.1f ps" $name $master $taken \
    $slew [get_property [get_pins $name/GCLK] slew_max]]
}
detailed_placement
estimate_parasitics -placement

# ---- Wide leaves -------------------------------------------------------------
# The router keeps the clock layers (M4 and up) for the tree's inner nets
# only, and routes each leaf net on M2 and M3 like a signal. Each header
# FIFO word's registers lie spread around the read multiplexer, and the tree
# builder gave the header trees' 76 leaves 40 to 62 um of half-perimeter for
# 10 to 14 registers each. In r22's top the leaf of u_evict.g_header[23] had
# 94 um of wire, 84 um of it on M2 and M3, and its far pins stood at 67 ps
# of slew at SS at global route and 62.7 ps at TT at sign-off, against the
# clocks check's 60 ps. In a trial that split the leaves whose pins stood
# over 50 ps on the first global route, the route after the split put other
# header leaves over it (r24's tree, 15 pins over, then 17 on other leaves),
# since the top is routed afresh each time. So every register leaf wider
# than 30 um of half-perimeter is split here, by place alone: its loads form
# two groups around the two loads farthest apart, the buffer moves among the
# group that holds the load nearest it, and a copy of it, fed from the same
# net, stands among the other. The loads keep their tree level.
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc centre_of {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]]
}

proc two_groups {loads} {
  set points [lmap iterm $loads {iterm_xy $iterm}]
  set far -1
  set seeds {0 1}
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] xi yi
    for {set j [expr {$i + 1}]} {$j < [llength $points]} {incr j} {
      lassign [lindex $points $j] xj yj
      set d [expr {abs($xi - $xj) + abs($yi - $yj)}]
      if {$d > $far} {
        set far $d
        set seeds [list $i $j]
      }
    }
  }
  set centres [list [lindex $points [lindex $seeds 0]] [lindex $points [lindex $seeds 1]]]
  for {set round 0} {$round < 5} {incr round} {
    set groups [list {} {}]
    foreach iterm $loads point $points {
      lassign $point x y
      lassign [lindex $centres 0] x0 y0
      lassign [lindex $centres 1] x1 y1
      set nearest [expr {abs($x - $x1) + abs($y - $y1) < abs($x - $x0) + abs($y - $y0) ? 1 : 0}]
      lset groups $nearest [linsert [lindex $groups $nearest] end $iterm]
    }
    set centres [lmap group $groups centre $centres {expr {[llength $group] ? [centre_of $group] : $centre}}]
  }
  return $groups
}

proc leaf_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

proc wide_register_leaves {bound} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set loads 0
    set registers 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match SDF* $master] && ![string match DFF* $master]} {
        set registers 0
      }
    }
    if {$registers && $loads >= 2 && [leaf_span $net] > $bound} {
      lappend found $net
    }
  }
  return $found
}

proc split_leaf {net name} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set buffer [$driver getInst]
  set span [leaf_span $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [iterm_xy $driver] driver_x driver_y
  set nearest ""
  set best inf
  foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$d < $best} {
      set best $d
      set nearest $iterm
    }
  }
  lassign [two_groups $loads] first second
  if {[lsearch -exact $first $nearest] >= 0} {
    set kept $first
    set moved $second
  } else {
    set kept $second
    set moved $first
  }
  if {![llength $moved] || ![llength $kept]} {
    return 0
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_$name]
  set copy_net [odb::dbNet_create $block clknet_$name]
  $copy_net setSigType CLOCK
  $copy setLocation {*}[centre_of $moved]
  $copy setPlacementStatus PLACED
  $buffer setLocation {*}[centre_of $kept]
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts [format "cts: leaf %s, %.1f um wide, %d of %d loads to clkbuf_%s, %.1f and %.1f um wide after" \
    [$net getName] $span [llength $moved] [llength $loads] $name [leaf_span $net] [leaf_span $copy_net]]
  return 1
}

# In a trial with a bound of 40 um (r24's placement), 76 leaves were split,
# and a leaf of 36.6 um and eleven registers that was not stood at 54.3 ps at
# SS at global route, the widest pin at 56.3 ps, against 70.0 ps without the
# step. With 30 um, 79 leaves are split; a second round would split another
# 54 in the crowded header FIFO, and is not run.
set leaf_span_bound 30.0
set wide_leaves [wide_register_leaves $leaf_span_bound]
set leaf_splits 0
foreach net $wide_leaves {
  incr leaf_splits [split_leaf $net leaf_split_$leaf_splits]
}
puts "cts: $leaf_splits of [llength $wide_leaves] register leaves wider than $leaf_span_bound um split"
detailed_placement
estimate_parasitics -placement

# ---- Far clock loads -------------------------------------------------------
# A load more than 60 um from its buffer clocked the north band's port
# registers some 60 ps after the register mean.
move_far_clock_loads 60 25
detailed_placement
estimate_parasitics -placement

# ---- Balance against the slices --------------------------------------------
# Buffers go in one at a time between the port and the early side's first
# stage, until both sides are within 5 ps, at most 16. Each takes some 20 ps;
# on r23's slice views twelve, the earlier limit, left the slices 17.4 ps
# after the top's registers.
source [file dirname [info script]]/balance.tcl

set insertion [insertion_delay $::env(SLICE_VIEWS_DIR)/slc_slice_slow.lib]
set register_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk_root} {
    lappend register_loads $iterm
  }
}
set slice_loads [list [$trunk_root findITerm A]]
set location [$trunk_root getLocation]
puts [format "cts: slice insertion %.1f ps, slice registers at %.1f ps, top registers at %.1f ps" \
  $insertion [slice_mean $slice_pins $insertion] [register_mean]]

for {set stage 0} {$stage < 16} {incr stage} {
  set early [expr {[slice_mean $slice_pins $insertion] - [register_mean]}]
  if {abs($early) <= 5.0} {
    break
  } elseif {$early > 0} {
    set register_loads [delay_stage $block $register_loads delay_registers_$stage $location]
  } else {
    set slice_loads [delay_stage $block $slice_loads delay_slices_$stage $location]
  }
  estimate_parasitics -placement
}
puts [format "cts: %d delay buffers, slice registers at %.1f ps, top registers at %.1f ps" \
  $stage [slice_mean $slice_pins $insertion] [register_mean]]
detailed_placement

# ---- Registers on inner tree nets --------------------------------------------
# The tree builder leaves a few registers on an inner net of a tree, beside
# the buffers of the level below, so that they are clocked a buffer earlier
# than their neighbours. In r25's top u_evict.line_beat0[90] hung so on the
# line gate's third level, 54.6 ps before the mean of the port registers at
# SS against a bound of 46.9 ps, while its neighbours came through a leaf
# buffer 29.6 ps later. A register on a net that also drives leaf buffers
# (buffers that drive registers only) moves to the nearest of them if it is
# clocked more than 15 ps before that leaf's registers, so that it keeps its
# gate and its tree and gains the missing level.
proc leaf_net {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock] || !([string match SDF* $name] || [string match DFF* $name])} {
      return {}
    }
    lappend registers $iterm
  }
  return $registers
}

proc inner_net_registers {} {
  set moves {}
  foreach entry [clock_tree_pins] {
    lassign $entry kind iterm
    if {$kind ne "register"} continue
    set net [$iterm getNet]
    lassign [iterm_xy $iterm] x y
    set best {}
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} continue
      set inst [$other getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set leaf [[$inst findITerm Y] getNet]
      if {$leaf eq "NULL" || ![llength [leaf_net $leaf]]} continue
      lassign [$inst getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $leaf]
      }
    }
    if {[llength $best]} {
      lappend moves [list $iterm [lindex $best 1]]
    }
  }
  set moved 0
  foreach move $moves {
    lassign $move iterm leaf
    set before [pin_arrival $iterm]
    set sum 0.0
    set loads [leaf_net $leaf]
    foreach load $loads {
      set sum [expr {$sum + [pin_arrival $load]}]
    }
    set mean [expr {$sum / [llength $loads]}]
    set name [[$iterm getInst] getName]
    if {$before >= $mean - 15.0} {
      puts [format "cts: %s on inner net %s at %.1f ps, leaf %s at %.1f ps, kept" \
        $name [[$iterm getNet] getName] $before [$leaf getName] $mean]
      continue
    }
    set from [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $leaf
    estimate_parasitics -placement
    puts [format "cts: %s moved from inner net %s to leaf %s, %.1f to %.1f ps (leaf at %.1f ps)" \
      $name $from [$leaf getName] $before [pin_arrival $iterm] $mean]
    incr moved
  }
  puts "cts: [llength $moves] registers on inner tree nets, $moved moved to a leaf"
}
inner_net_registers

# ---- Reset synchronizer removal --------------------------------------------
# In shift, scan_mode bypasses the reset synchronizers, so the tester's reset
# reaches their RESETN pins straight from the port, and hold repair does not
# repair removal. Each port's branch to those pins gets delay buffers until
# removal at the fast corner in shift has 20 ps of margin.
#
# The bypass gate's input is the port's other branch: through it the reset
# reaches the D pins of the registers with a synchronous reset. The flow
# holds scan_mode low, so neither the flow's hold repair nor the removal step
# saw those paths, and in r25's top sign-off they missed hold in shift by
# 13.4 ps at FF (rst_n to u_camera.u_aw_skid.skid_valid and out_valid),
# where this stage's placement estimate on r25's tree gave -1.2 ps. That
# branch gets delay buffers too, until hold through it in shift at the fast
# corner has 35 ps of margin on the estimate. scan_mode holds the bypass gate's output in
# func, so these buffers are timed in shift alone, where the reset's setup
# budget is 3 us.
proc reset_loads {port} {
  set resetn {}
  set bypass {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "RESETN"} {
        lappend resetn $pin
      } else {
        lappend bypass $pin
      }
    }
  }
  return [list $resetn $bypass]
}

# The flow constraints launch the resets at the ideal clock edge and drop
# their hold checks. Shift launches them at the mean clock arrival, which is
# added here to removal slack read with the hold exception lifted.
proc shift_removal {pins launch} {
  set ports [get_ports [list rst_n presetn]]
  unset_path_exceptions -hold -from $ports
  set worst inf
  foreach pin $pins {
    foreach path [find_timing_paths -path_delay min -scenes fast -to $pin -group_path_count 1] {
      set worst [expr {min($worst, 1e12 * [$path slack] + $launch)}]
    }
  }
  set_false_path -hold -from $ports
  return $worst
}

# Hold through the bypass branch, read with shift's scan_mode and scan_en.
proc shift_bypass_hold {pins launch} {
  set ports [get_ports [list rst_n presetn]]
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
  unset_path_exceptions -hold -from $ports
  set worst inf
  foreach path [find_timing_paths -path_delay min -scenes fast -through $pins \
                  -group_path_count 20 -endpoint_path_count 1] {
    set worst [expr {min($worst, 1e12 * [$path slack] + $launch)}]
  }
  set_false_path -hold -from $ports
  set_case_analysis 0 [get_ports scan_mode]
  unset_case_analysis [get_ports scan_en]
  return $worst
}

proc delay_branch {port kind pins measure launch margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set first [$block findInst [sta::get_full_name [[lindex $pins 0] instance]]]
  set term [string range [set full [sta::get_full_name [lindex $pins 0]]] [expr {[string last / $full] + 1}] end]
  lassign [$first getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set slack [$measure $pins $launch]
  set before $slack
  set stages 0
  while {$slack < $margin && $stages < 12} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins -location $location \
      -buffer_name reset_delay_${kind}_${port} -net_name reset_delay_${kind}_${port}
    set delay [[[$first findITerm $term] getNet] getFirstOutput]
    [$delay getInst] setDoNotTouch 1
    estimate_parasitics -placement
    set slack [$measure $pins $launch]
    incr stages
  }
  puts [format "cts: %s to %d %s pins, %d delay buffers, shift %s at the fast corner %.1f to %.1f ps" \
    $port [llength $pins] $kind $stages [expr {$kind eq "removal" ? "removal" : "hold"}] $before $slack]
}

foreach port {rst_n presetn} {
  lassign [reset_loads $port] resetn bypass
  if {![llength $resetn]} {
    error "cts: no RESETN pin reached from $port through buffers"
  }
  sta::worst_slack_cmd max
  set clock_pin [sta::find_pin [sta::get_full_name [[lindex $resetn 0] instance]]/CLK]
  set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]] 0]
  set reference [lindex [at_mean_arrival $clock] end]
  set launch [expr {1e12 * [dict get [::clock_arrival::edges [lindex [$reference vertices] 0] rise min] [list $clock fast rise]]}]
  delay_branch $port removal $resetn shift_removal $launch 20.0
  # insert_buffer takes the loads of one net at a time
  set groups [dict create]
  foreach pin $bypass {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set index 0
  dict for {net pins} $groups {
    delay_branch $port bypass$index $pins shift_bypass_hold $launch 35.0
    incr index
  }
}

# ---- Timing repair ---------------------------------------------------------
estimate_parasitics -placement
read_constraints_on_parasitics
write_summary $out_dir/cts_before_repair.txt "after the tree, before repair, placement parasitics"
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10

# The delay buffers were kept out of repair, and global_connect skips cells
# marked do-not-touch.
foreach inst [$block getInsts] {
  if {[string match reset_delay_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# ---- Detailed placement ----------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/cts_grid_$net.rpt
}

# ---- Balance on route parasitics ---------------------------------------------
# The trees were balanced on placement parasitics above. On the global
# route's own, the top's registers came some 60 ps after the slices'
# registers, which cost setup into the slices and hold out of them, so the
# balance is taken again on a trial route that the next stage replaces.
global_route -congestion_iterations 50
estimate_parasitics -global_routing
rebalance $block $insertion 13 {
  detailed_placement
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
}

write_db $out_dir/cts.odb

# ---- Reports ---------------------------------------------------------------
estimate_parasitics -placement
write_summary $out_dir/cts_summary.txt "after the tree and repair, placement parasitics"
write_clock_report $out_dir/cts_clock.rpt "after the tree and repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/cts_hold.rpt
