# ============================================================================
# route_repair_finish.tcl  Parasitics and reports of the route stage, written
#                          again once a repair round has been kept
# ============================================================================

# route_repair.tcl notes each round in route_repair.txt, a label and a
# value a line, and writes the database only for a round that it keeps.
# Without a kept round the route stage's own files stand.
source [file dirname [info script]]/../corners.tcl
source [file dirname [info script]]/../route_reports.tcl
set out_dir $::env(STAGE_DIR)
set notes   $out_dir/route_repair.txt
if {![file exists $notes]} {
  puts "route_repair_finish: no repair round ran"
  exit 0
}
set handle [open $notes r]
set lines {}
set kept 0
while {[gets $handle line] >= 0} {
  if {![regexp {^([^\t]+)\t(.+)$} $line -> label value]} {
    close $handle
    error "route_repair_finish: unread line in $notes: $line"
  }
  lappend lines $label $value
  if {[string match "*, kept" $value]} {
    set kept 1
  }
}
close $handle
if {!$kept} {
  puts "route_repair_finish: no repair round was kept"
  exit 0
}

set markers 0
set handle [open $out_dir/route_drc.rpt r]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $handle

read_db $out_dir/route.odb
setup_routing
set passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 20}]
finish_route $out_dir route_repair "after detailed route and repair" $markers $passes $lines
