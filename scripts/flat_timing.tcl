# ============================================================================
# flat_timing.tcl  Flat timing of the top with its slices
# ============================================================================

set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL $reason"
}

proc stop {} {
  puts "flat_timing: [llength $::failures] failed"
  exit 1
}

proc ps {seconds} {
  return [expr {1e12 * $seconds}]
}

if {[catch {

# ---- Inputs ------------------------------------------------------------------
# One corner and one mode per session, from the project's root. Ideal clocks
# serve a top that has no clock tree yet.
set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set sdc     [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/bayberry_slc.sdc"}]
set clocks  [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
if {$corner ni {SS FF}} {
  error "FLAT_CORNER must be SS or FF, not $corner"
}
if {$mode ni {func shift}} {
  error "FLAT_MODE must be func or shift, not $mode"
}
if {$clocks ni {propagated ideal}} {
  error "FLAT_CLOCKS must be propagated or ideal, not $clocks"
}

set top_netlist   $::env(FLAT_TOP_OUT)/layout/final.v
set slice_netlist $::env(FLAT_SLICE_OUT)/layout/final.v
set top_spef      $::env(FLAT_TOP_OUT)/parasitics/$corner.spef
set slice_spef    $::env(FLAT_SLICE_OUT)/parasitics/$corner.spef
set kit_file      $::env(KIT_DIR)/kit.tcl
foreach file [list $kit_file $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}
if {[llength $failures]} {
  stop
}
file mkdir $reports

# ---- Liberty -----------------------------------------------------------------
# The SRAM macros have a typical view only, which both corners read. The
# slice's own timing model is never read, so that the slices link as modules.
source $kit_file
suppress_msg 1212
foreach flavour {RVT LVT SLVT} {
  foreach lib $kit_lib($corner,$flavour) {
    read_liberty $lib
  }
}
foreach name [lsort [array names kit_macro]] {
  read_liberty [lindex $kit_macro($name) 1]
}

# ---- Netlists ----------------------------------------------------------------
read_verilog $slice_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set link_failed [catch {link_design -no_black_boxes bayberry_slc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
set missing [regexp -all -line {^.*not found.*$} $log]
if {$link_failed || $missing} {
  regexp -line {^.*not found.*$} $log message
  fail "link_design: $missing cells or modules not found, $message"
  stop
}

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
  set inst [sta::find_instance $slice]
  if {$inst eq "NULL" || [$inst is_leaf] || [[$inst cell] name] ne "slc_slice"} {
    fail "$slice is not a linked slc_slice module"
  }
}

set leaf_count [dict create top 0 slices 0 unlinked 0]
set unlinked {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  if {[$inst liberty_cell] eq "NULL"} {
    dict incr leaf_count unlinked
    lappend unlinked "[sta::get_full_name $inst] ([[$inst cell] name])"
  }
  if {[string match u_slice?/* [sta::get_full_name $inst]]} {
    dict incr leaf_count slices
  } else {
    dict incr leaf_count top
  }
}
$iterator finish
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell, first [lindex $unlinked 0]"
  stop
}

# ---- Parasitics --------------------------------------------------------------
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# ---- Constraints -------------------------------------------------------------
# The top's SDC takes its mode from the environment, and the slice's from
# either. With clock_tree_built set, the SDC propagates the clocks and takes
# port budgets from the registers' mean arrival.
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE)   [dict get {SS slow FF fast} $corner]
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {$clocks eq "propagated"}]

# The top's port budgets count from the mean clock arrival at its own
# registers. Its sign-off reads the slices as timing views, whose registers
# are no sinks of the tree, and leaves the SRAMs out as macros. Read flat,
# the slices' registers would join the mean: in r22 the mean then fell on a
# u_slice1 register at 631.8 ps at SS, and dram_wready's input hold read
# -35.9 ps and dram_wdata's output setup -26.0 ps, where the top's own
# sign-off met both. The top's SDC calls this procedure where it is defined,
# in place of at_mean_arrival: the register nearest the mean of the top's own
# registers, chosen as at_mean_arrival chooses.
proc top_port_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    return [list -clock $name]
  }
  set skip [lmap macro [array names ::kit_macro] {set macro}]
  set latencies [::clock_arrival::latencies $skip]
  if {![dict exists $latencies $name]} {
    error "top_port_reference: $name reaches no register"
  }
  set own [dict create]
  dict for {pin corners} [dict get $latencies $name] {
    if {![string match u_slice?/* [sta::get_full_name $pin]]} {
      dict set own $pin $corners
    }
  }
  if {![dict size $own]} {
    error "top_port_reference: $name reaches no register outside the slices"
  }
  set sums [dict create]
  dict for {pin corners} $own {
    dict for {corner time} $corners {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0.0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $sums $corner] / [dict size $own]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "top_port_reference: $name reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts [format "top_port_reference: %s from %s, %d registers outside the slices" $name $label [dict size $own]]
  return [list -clock $name -reference_pin $pin]
}

sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$sdc_failed} {
  fail "read_sdc $sdc: $message"
  stop
}
if {[regexp -line {^.*(not found|no valid objects).*$} $log line]} {
  fail "$sdc ($mode) names nothing: $line"
}

# The top's SDC derates only its own macro. The slice's SRAMs, which only the
# flat netlist shows, get the same 10% as in the slice's own SDC.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]

# ---- Clock gates held open ---------------------------------------------------
source [file join [file dirname [info script]] gate_enables.tcl]
set held_open [open_held_gates]

# ---- Annotation and clocking -------------------------------------------------
# A driver whose net reaches no load (an unused input port or SRAM output, or
# a clock tree's dummy load) has no wire to extract, so it may stay unannotated.
proc drives_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  return [expr {$loads > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
set unannotated -1
set partial -1
set section ""
set unloaded {}
set unexplained {}
foreach line [split $log \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {[set name [string trim $line]] eq ""} {
    continue
  } elseif {$section eq "unannotated" && ![drives_load $name]} {
    lappend unloaded $name
  } else {
    lappend unexplained "$section $name"
  }
}
set handle [open $reports/annotation.rpt w]
puts $handle "Unannotated drivers that reach no load: [llength $unloaded]"
puts $handle "Other unannotated or partially annotated drivers: [llength $unexplained]"
puts $handle ""
puts $handle [join [concat $unexplained [lmap name $unloaded { list unloaded $name }]] \n]
close $handle
if {$unannotated < 0 || $partial < 0} {
  fail "report_parasitic_annotation gave no driver counts"
} elseif {[llength $unexplained]} {
  fail "[llength $unexplained] drivers with loads lack parasitics, first [lindex $unexplained 0], see $reports/annotation.rpt"
}

# The pins set to X have no arrival, so check_setup lists them as
# unconstrained endpoints. They alone are left out.
sta::redirect_string_begin
check_setup -verbose
set log [sta::redirect_string_end]
set open_names [lmap pin $held_open { sta::get_full_name $pin }]
set problems {}
set heading check_setup
set items [dict create]
foreach line [split $log \n] {
  set item [string trim $line]
  if {$item eq ""} continue
  if {[string match Warning* $item]} {
    set heading $item
    dict set items $heading 0
    continue
  }
  dict incr items $heading
  if {$item ni $open_names} {
    lappend problems "$heading $item"
  }
}
dict for {heading count} $items {
  if {!$count} {
    lappend problems $heading
  }
}
set handle [open $reports/check_setup.rpt w]
puts $handle $log
close $handle
if {[llength $problems]} {
  fail "check_setup: [llength $problems] problems, first [lindex $problems 0], see $reports/check_setup.rpt"
}

# ---- Path classes ------------------------------------------------------------
# A path lies inside a slice copy when it starts and ends in that copy, in
# the top when neither end is in a slice, and crosses the boundary otherwise.
# An endpoint counts in the class of its worst path.
proc pin_place {pin} {
  if {[regexp {^(u_slice[0-3])/} [sta::get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}

proc path_class {end} {
  set from [pin_place [sta::get_property $end startpoint]]
  set to   [pin_place [sta::get_property $end endpoint]]
  if {$from eq $to} {
    return $from
  }
  return crossing
}

set classes {top crossing u_slice0 u_slice1 u_slice2 u_slice3 slices all}
set checks [dict get {SS {setup hold} FF {hold}} $corner]

proc slack_figures {check} {
  set side [dict get {setup max hold min} $check]
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]

  # Worst path of each endpoint, over the path groups
  set by_endpoint [dict create]
  foreach end $ends {
    set pin [sta::get_full_name [sta::get_property $end endpoint]]
    set slack [ps [$end slack]]
    if {![dict exists $by_endpoint $pin] || $slack < [lindex [dict get $by_endpoint $pin] 0]} {
      dict set by_endpoint $pin [list $slack $end]
    }
  }

  set figures [dict create]
  foreach class $::classes {
    dict set figures $class [dict create endpoints 0 failing 0 worst {} tns 0.0 paths {}]
  }
  foreach entry [lsort -real -index 0 [dict values $by_endpoint]] {
    lassign $entry slack end
    set class [path_class $end]
    set groups [list $class all]
    if {[string match u_slice? $class]} {
      lappend groups slices
    }
    foreach group $groups {
      dict with figures $group {
        incr endpoints
        if {$worst eq ""} {
          set worst $slack
        }
        if {$slack < 0} {
          incr failing
          set tns [expr {$tns + $slack}]
        }
        if {[llength $paths] < 5} {
          lappend paths $end
        }
      }
    }
  }
  return $figures
}

# ---- Timing ------------------------------------------------------------------
set summary [open $reports/summary.rpt w]
set title "bayberry_slc flat timing, mode $mode, corner $corner"
set lines [list $title \
  "top netlist    $top_netlist" \
  "slice netlist  $slice_netlist" \
  "top SPEF       $top_spef" \
  "slice SPEF     $slice_spef (read for each of $slices)" \
  "constraints    $sdc" \
  "clocks         $clocks" \
  "gates open     [llength $held_open] ICG enable pins at 1 set to X" \
  [format "leaf cells     %d in the top, %d in the slices" [dict get $leaf_count top] [dict get $leaf_count slices]] \
  [format "unannotated    %d drivers with loads, %d that reach no load" [llength $unexplained] [llength $unloaded]] \
  "" \
  [format "%-6s %-9s %10s %8s %10s %12s %12s" check class endpoints failing "WNS (ps)" "TNS (ps)" "worst (ps)"]]

set path_options {-fields {slew capacitance fanout} -digits 1}
sta::parse_report_path_options report_checks path_options full 0
foreach check $checks {
  set figures [slack_figures $check]
  set handle [open $reports/${check}_paths.rpt w]
  foreach class $classes {
    dict with figures $class {
      if {$worst eq ""} {
        lappend lines [format "%-6s %-9s %10d %8s %10s %12s %12s" $check $class 0 - - - -]
        continue
      }
      lappend lines [format "%-6s %-9s %10d %8d %10.1f %12.1f %12.1f" $check $class $endpoints $failing \
        [expr {min(0.0, $worst)}] $tns $worst]
      if {$worst < 0 && $class eq "all"} {
        fail "$check: $failing endpoints fail, WNS [format %.1f $worst] ps, TNS [format %.1f $tns] ps"
      }
      if {$class in {all slices}} continue
      puts $handle "==== $check, $class: five worst paths"
      sta::redirect_string_begin
      sta::report_path_ends $paths
      puts $handle [sta::redirect_string_end]
    }
  }
  close $handle
}

lappend lines "" "result: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
foreach reason $failures {
  lappend lines "  $reason"
}
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

} message]} {
  fail "error: $message"
  puts $::errorInfo
}

if {[llength $failures]} {
  stop
}
puts "flat_timing: passed"
exit 0
