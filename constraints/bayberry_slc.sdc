# ============================================================================
# bayberry_slc.sdc  Timing constraints of the Bayberry-SLC top
# ============================================================================

# Mode comes from SIGNOFF_MODE (func or shift). The implementation flow reads
# this file without it and gets the func clocks with scan_en left free, so
# that shift paths are repaired for hold as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "bayberry_slc.sdc: unknown mode $mode"
}

# ---- Clocks ------------------------------------------------------------------
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 938
}
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- Derates -----------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The eviction queue macro has only a typical Liberty view, so its own
# delays carry twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# A slice's timing view gives one arc from clk to each output, the latest
# path. The earliest is shorter, and the top's hold to the slices' outputs
# is read from it: in flat timing of r18's and r20's layouts the arc from
# u_slice2's clk to ret_data[100] was 0.90 of the view's at FF, and
# u_slice0's to ret_data[164] 0.886 at SS, with the 0.95 derate applied,
# and the return FIFOs missed hold by up to 7.6 and 20.4 ps where the top's
# own timing had them met. The views' early derate is therefore 0.88. In
# flat timing the slices are read cell by cell, and no view is loaded.
set slice_views [get_lib_cells -quiet */slc_slice]
if {[llength $slice_views] > 0} {
  set_timing_derate -early 0.88 -cell_delay $slice_views
}

# ---- Test mode ---------------------------------------------------------------
# scan_mode selects the reset bypass and scan_en the scan path of every
# scan flop, so each signoff mode fixes both to its own values. The flow
# holds scan_mode low as well, since the bypass is a static test setting.
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_mode]
}
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# ---- Port environment --------------------------------------------------------
# The NoC stop, the memory controller and the APB bridge abut the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The top's timing views are written without a driver on the clock ports,
# because write_timing_model would add that driver's delay into every arc.
if {![info exists ::env(TOP_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
}
set_load 4 [all_outputs]

# ---- Design rules ------------------------------------------------------------
# The slice views carry no slew limit on their pins, so the cells' own 320 ps
# is set on the design. Without it repair_design left a 460 ps wire with
# 1.4 ns of slew from scan_in[8] to u_slice2/scan_in[0].
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
# Flat timing (scripts/flat_timing.tcl) reads the slices as modules and
# defines top_port_reference, which keeps their registers out of the mean,
# as they are in the top's own sessions, where the slices are timing views.
if {[info commands top_port_reference] ne ""} {
  set core_outside [top_port_reference clk]
  set apb_outside  [top_port_reference pclk]
} else {
  set core_outside [at_mean_arrival clk]
  set apb_outside  [at_mean_arrival pclk]
}

# In a stage's session of several corners the reference register is not the
# one nearest each corner's mean, as it is in sign-off's session of one
# corner; port_reference_offset (flow/procs.tcl, defined in stage sessions
# only) gives how late it is, and every budget below moves by that much, so
# that the stages time the ports as sign-off does.
proc reference_offset {clock outside} {
  if {[info commands port_reference_offset] eq ""} {
    return [dict create late 0.0 early 0.0]
  }
  return [port_reference_offset $clock $outside]
}
set core_offset [reference_offset clk  $core_outside]
set apb_offset  [reference_offset pclk $apb_outside]

# set_input_delay and set_output_delay of BUDGET against OUTSIDE, -max or -min
proc input_budget {outside offset side budget ports} {
  set shift [dict get $offset [expr {$side eq "max" ? "late" : "early"}]]
  set_input_delay {*}$outside -$side [expr {$budget - $shift}] $ports
}
proc output_budget {outside offset side budget ports} {
  set shift [dict get $offset [expr {$side eq "max" ? "late" : "early"}]]
  set_output_delay {*}$outside -$side [expr {$budget + $shift}] $ports
}

proc port_list {pattern direction} {
  return [get_ports -quiet -filter "direction == $direction" $pattern]
}

# ---- Camera and ISP ports (clk) ----------------------------------------------
if {$mode eq "shift"} {
  set stream_budget [expr {0.3 * $clk_period}]
} else {
  set stream_budget 375
}
set stream_inputs  [concat [port_list cam_* input]  [port_list isp_* input]]
set stream_outputs [concat [port_list cam_* output] [port_list isp_* output]]
input_budget $core_outside $core_offset max $stream_budget $stream_inputs
input_budget $core_outside $core_offset min 0 $stream_inputs
output_budget $core_outside $core_offset max $stream_budget $stream_outputs
output_budget $core_outside $core_offset min 0 $stream_outputs

# ---- DRAM eviction port (clk) ------------------------------------------------
if {$mode eq "shift"} {
  set dram_budget [expr {0.3 * $clk_period}]
} else {
  set dram_budget 420
}
input_budget $core_outside $core_offset max $dram_budget [port_list dram_* input]
input_budget $core_outside $core_offset min 0 [port_list dram_* input]
output_budget $core_outside $core_offset max $dram_budget [port_list dram_* output]
output_budget $core_outside $core_offset min 0 [port_list dram_* output]

# ---- APB port (pclk) ---------------------------------------------------------
set apb_budget 4000
input_budget $apb_outside $apb_offset max $apb_budget [port_list apb_* input]
input_budget $apb_outside $apb_offset min 0 [port_list apb_* input]
output_budget $apb_outside $apb_offset max $apb_budget [port_list apb_* output]
output_budget $apb_outside $apb_offset min 0 [port_list apb_* output]

# ---- Resets ------------------------------------------------------------------
if {$mode eq "shift"} {
  set reset_budget [expr {0.3 * $clk_period}]
  input_budget $core_outside $core_offset max $reset_budget [get_ports rst_n]
  input_budget $core_outside $core_offset min 0 [get_ports rst_n]
  input_budget $apb_outside $apb_offset max $reset_budget [get_ports presetn]
  input_budget $apb_outside $apb_offset min 0 [get_ports presetn]
} else {
  set_input_delay 0 -clock clk  [get_ports rst_n]
  set_input_delay 0 -clock pclk [get_ports presetn]

  # rst_n and presetn are asserted asynchronously and released through their
  # own slc_reset_sync, so only the flight to the synchronizer is bounded, to
  # one period of its clock, and the hold check is dropped.
  set_max_delay $clk_period  -ignore_clock_latency -from [get_ports rst_n]
  set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
  set_false_path -hold -from [get_ports {rst_n presetn}]
}

# ---- Scan ports --------------------------------------------------------------
# Chains 0 to 18 shift on clk and chain 19 on pclk. Outside shift the tester
# drives and reads no chain, so the clk chains' scan_in and scan_out keep a
# nominal 5% of the core period there. Chain 19 keeps 30% of pclk in every
# mode. An east slice's last flop reaches the west edge's
# scan_out in some 470 ps, which a 30% budget of the core period could not
# hold, and scan_in reaches the south-east slice as late.
set test_budget [expr {0.3 * $clk_period}]
if {$mode eq "shift"} {
  set scan_in_budget  $test_budget
  set scan_out_budget $test_budget
} else {
  set scan_in_budget  [expr {0.05 * $clk_period}]
  set scan_out_budget [expr {0.05 * $clk_period}]
}
set core_scan_in  [list]
set core_scan_out [list]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
input_budget $core_outside $core_offset max $scan_in_budget $core_scan_in
input_budget $core_outside $core_offset min 0 $core_scan_in
output_budget $core_outside $core_offset max $scan_out_budget $core_scan_out
output_budget $core_outside $core_offset min 0 $core_scan_out
input_budget $apb_outside $apb_offset max [expr {0.3 * $pclk_period}] [get_ports {scan_in[19]}]
input_budget $apb_outside $apb_offset min 0 [get_ports {scan_in[19]}]
output_budget $apb_outside $apb_offset max [expr {0.3 * $pclk_period}] [get_ports {scan_out[19]}]
output_budget $apb_outside $apb_offset min 0 [get_ports {scan_out[19]}]

if {$mode eq "flow"} {
  input_budget $core_outside $core_offset max $test_budget [get_ports scan_en]
  input_budget $core_outside $core_offset min 0 [get_ports scan_en]

  # scan_en changes only between shift and capture, which both run on the
  # 10 ns test clock, so its paths get ten core periods. Timed in one, its
  # fanout to every scan flop held up setup repair of the functional paths.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  # Hold of scan_en stays at the launch edge
  set_multicycle_path -hold 9 -from [get_ports scan_en]

  # The clock crossing bound below would take precedence for the pclk
  # chain's flops, so scan_en gets its ten periods there by a bound of its
  # own.
  set_max_delay [expr {10 * $clk_period}] -from [get_ports scan_en] -to [get_clocks pclk]
}

# ---- Clock domain crossings --------------------------------------------------
# clk and pclk are asynchronous. Every crossing ends in an slc_sync or is a
# way mask held stable under the request and acknowledge handshake, so its
# delay is bounded to one core period and its hold check is dropped.
set crossing_bound $clk_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
