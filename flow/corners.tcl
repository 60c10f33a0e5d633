# ============================================================================
# corners.tcl  Slow and fast corner session for the late stages
# ============================================================================

source $::env(KIT_DIR)/kit.tcl
set_thread_count $::env(THREADS)

# ---- Liberty by corner -----------------------------------------------------
# The SRAM macros have a typical view only, which both corners read. The top
# names its own SRAMs and reads the slice's view of each corner.
suppress_message STA 1212
array set corner_key {slow SS typical TT fast FF}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set corner_macros [expr {[info exists ::env(CORNER_MACROS)] ? $::env(CORNER_MACROS) : "fakeram7_256x32 fakeram7_64x28"}]
define_corners {*}$corners
foreach corner $corners {
  foreach flavour {RVT LVT SLVT} {
    foreach lib $kit_lib($corner_key($corner),$flavour) {
      read_liberty -corner $corner $lib
    }
  }
  foreach name $corner_macros {
    read_liberty -corner $corner [lindex $kit_macro($name) 1]
  }
  if {[info exists ::env(SLICE_VIEWS_DIR)]} {
    read_liberty -corner $corner $::env(SLICE_VIEWS_DIR)/slc_slice_$corner.lib
  }
}

source [file dirname [info script]]/procs.tcl

# ---- Stage summary ---------------------------------------------------------
# Slack at every loaded corner, cell counts and area, appended to the stage's
# summary file. Times are in ps.
proc write_summary {file title} {
  set handle [open $file w]
  puts $handle "[[ord::get_db_block] getName] $title, func mode, propagated clock"
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts $handle [format "%-28s %10.1f ps" "$corner setup WNS" [expr {1e12 * min(0.0, [sta::worst_slack_scene $scene max])}]]
    puts $handle [format "%-28s %10.1f ps" "$corner setup worst slack" [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    puts $handle [format "%-28s %10.1f ps" "$corner hold worst slack" [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  puts $handle [format "%-28s %10.1f ps" "setup TNS (all corners)" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  puts $handle [format "%-28s %10.1f ps" "hold TNS (all corners)" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
  puts $handle [format "%-28s %10d" "setup violating endpoints" [sta::endpoint_violation_count max]]
  puts $handle [format "%-28s %10d" "hold violating endpoints" [sta::endpoint_violation_count min]]

  set counts [dict create cells 0 clock_buffers 0 hold_buffers 0 fill 0 SLVT 0]
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts fill
      continue
    }
    dict incr counts cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { dict incr counts clock_buffers }
    if {[string match hold* [$inst getName]]} { dict incr counts hold_buffers }
    if {[string match *_ASAP7_75t_SL $name]} { dict incr counts SLVT }
  }
  dict for {key value} $counts {
    puts $handle [format "%-28s %10d" $key $value]
  }
  puts $handle [format "%-28s %10.1f %%" "SLVT share" [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
  puts $handle [format "%-28s %10.1f um2" "cell area" $area]
  utl::redirectStringBegin
  report_design_area
  puts $handle [string trim [utl::redirectStringEnd]]
  close $handle
}

# ---- Clock report ----------------------------------------------------------
# Latency and skew of the registers at each corner, measured as the port
# budgets measure them, then the SRAM and clock gate pins against the
# registers' mean, and the slew at every input pin of the tree.
proc clock_tree_pins {} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend found [list macro $iterm]
      } elseif {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        lappend found [list gate $iterm]
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        lappend found [list register $iterm]
      } else {
        # Clock buffers, and the tree builder's dummy loads, whose outputs
        # are left open.
        lappend found [list buffer $iterm]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc write_clock_report {file title} {
  set handle [open $file w]
  puts $handle "[[ord::get_db_block] getName] clock tree $title"
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set pins [clock_tree_pins]

  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set times {}
    dict for {pin corners} $registers {
      lappend times [expr {1e12 * [dict get $corners $corner]}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $handle ""
    puts $handle "---- $corner corner"
    puts $handle [format "%-30s %8d" "register clock pins" [llength $times]]
    puts $handle [format "%-30s %8.1f ps" "register latency, least" [tcl::mathfunc::min {*}$times]]
    puts $handle [format "%-30s %8.1f ps" "register latency, mean" $mean]
    puts $handle [format "%-30s %8.1f ps" "register latency, most" [tcl::mathfunc::max {*}$times]]
    puts $handle [format "%-30s %8.1f ps" "register skew (most - least)" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]

    foreach kind {macro gate} {
      set offsets {}
      foreach entry $pins {
        lassign $entry pin_kind iterm
        if {$pin_kind ne $kind} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        lappend offsets [expr {1e12 * [dict get $arrival clk $corner] - $mean}]
      }
      if {[llength $offsets]} {
        puts $handle [format "%-30s %8.1f to %.1f ps" "$kind pins against the mean" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
      }
    }

    set worst [dict create]
    set over 0
    foreach entry $pins {
      lassign $entry kind iterm
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew 0.0
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 3])}]
        }
      }
      if {$slew > 60.0} {
        incr over
      }
      if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew [sta::get_full_name $pin]]
      }
    }
    dict for {kind value} $worst {
      puts $handle [format "%-30s %8.1f ps  %s" "worst $kind pin slew" {*}$value]
    }
    puts $handle [format "%-30s %8d of %d" "tree pins over 60 ps" $over [llength $pins]]

    utl::redirectStringBegin
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
    puts $handle [string trim [utl::redirectStringEnd]]
  }
  close $handle
}

# ---- Extraction ------------------------------------------------------------
# The kit has one set of extraction rules. The SPEF is read once for every
# corner, since a single read leaves the fast corner's hold a few ps off.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
