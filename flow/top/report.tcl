# ============================================================================
# report.tcl  Slow-corner timing and area of the placed top
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_db $top_dir/4_repair.odb
read_sdc $::env(TOP_SDC)
set_top_rc
estimate_parasitics -placement

set reports $top_dir/reports

# ---- Timing ------------------------------------------------------------------
report_worst_slack -max -digits 1 >  $reports/summary.rpt
report_tns -digits 1              >> $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -through [get_pins u_slice*/*] -group_path_count 5 \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/slice_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/electrical.rpt

# ---- Area and cells ----------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set logic      0
set physical   0
set cell_area  0.0
set slvt       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    incr physical
    continue
  }
  incr logic
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match "*_SL" [$master getName]]} {
    incr slvt
  }
}
set summary [open $reports/summary.rpt a]
puts $summary [format "cells %d, SLVT %.1f%%" $logic [expr {100.0 * $slvt / $logic}]]
puts $summary [format "cell area %.1f um2" $cell_area]
puts $summary "tap and end cells $physical"
close $summary
