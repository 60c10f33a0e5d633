# ============================================================================
# slc_slice.sdc  Slice constraints for the func and shift modes
# ============================================================================

# Units are the ASAP7 libraries' own: ps and fF.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "slc_slice.sdc: unknown mode $mode"
}

# ---- Clock -----------------------------------------------------------------
array set period   {func 938 shift 10000}
set slice_share    0.35

create_clock -name clk -period $period($mode) [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---- Mode ------------------------------------------------------------------
# Scan enable selects the scan path of every flop and opens the clock gates,
# so each mode holds it at its own value.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# ---- Variation -------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]

# ---- Port environment ------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The slice's timing views are written without a driver on clk, because
# write_timing_model would add that driver's delay into every arc.
if {![info exists ::env(SLICE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4.0 [all_outputs]

# ---- Port budgets ----------------------------------------------------------
# Every slice port is registered inside the slice, which keeps 35% of the
# period on each crossing and gives the top the other 65%.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set top_share   [expr {(1.0 - $slice_share) * $period($mode)}]

# In a stage's session of several corners the reference register is not the
# one nearest each corner's mean, as it is in sign-off's session of one
# corner; port_reference_offset (flow/procs.tcl, defined in stage sessions
# only) gives how late it is, and the budgets below move by that much, so
# that the stages time the ports as sign-off does.
set late  0.0
set early 0.0
if {[info commands port_reference_offset] ne ""} {
  set offset [port_reference_offset clk $outside]
  set late   [dict get $offset late]
  set early  [dict get $offset early]
}
set in_max  [expr {$top_share - $late}]
set in_min  [expr {0.0 - $early}]
set out_max [expr {$top_share + $late}]
set out_min [expr {0.0 + $early}]

# wr: camera beats in, credit and merge acknowledge out
set_input_delay  {*}$outside -max $in_max  [get_ports {wr_valid wr_addr[*] wr_data[*] wr_stream[*] wr_tag[*]}]
set_input_delay  {*}$outside -min $in_min  [get_ports {wr_valid wr_addr[*] wr_data[*] wr_stream[*] wr_tag[*]}]
set_output_delay {*}$outside -max $out_max [get_ports {wr_credit wr_done wr_done_tag[*]}]
set_output_delay {*}$outside -min $out_min [get_ports {wr_credit wr_done wr_done_tag[*]}]

# rd: read requests in
set_input_delay  {*}$outside -max $in_max  [get_ports {rd_valid rd_addr[*] rd_whole}]
set_input_delay  {*}$outside -min $in_min  [get_ports {rd_valid rd_addr[*] rd_whole}]

# ret: read return out, credits in
set_input_delay  {*}$outside -max $in_max  [get_ports ret_credit]
set_input_delay  {*}$outside -min $in_min  [get_ports ret_credit]
set_output_delay {*}$outside -max $out_max [get_ports {ret_valid ret_data[*] ret_miss[*]}]
set_output_delay {*}$outside -min $out_min [get_ports {ret_valid ret_data[*] ret_miss[*]}]

# evict: line header and beats out, take and completion in
set_input_delay  {*}$outside -max $in_max  [get_ports {evict_take evict_done evict_done_row[*]}]
set_input_delay  {*}$outside -min $in_min  [get_ports {evict_take evict_done evict_done_row[*]}]
set_output_delay {*}$outside -max $out_max [get_ports {evict_valid evict_addr[*] evict_mask[*] evict_stream[*] evict_way[*] evict_data[*]}]
set_output_delay {*}$outside -min $out_min [get_ports {evict_valid evict_addr[*] evict_mask[*] evict_stream[*] evict_way[*] evict_data[*]}]

# Control: rst_n comes from the top's reset pipeline and is synchronous here.
set_input_delay  {*}$outside -max $in_max  [get_ports {rst_n waymask[*] waymask_load}]
set_input_delay  {*}$outside -min $in_min  [get_ports {rst_n waymask[*] waymask_load}]
set_output_delay {*}$outside -max $out_max [get_ports {walk_done init_done}]
set_output_delay {*}$outside -min $out_min [get_ports {walk_done init_done}]

# Scan chains
set_input_delay  {*}$outside -max $in_max  [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min $in_min  [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $out_max [get_ports scan_out[*]]
set_output_delay {*}$outside -min $out_min [get_ports scan_out[*]]
