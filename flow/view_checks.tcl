# ============================================================================
# view_checks.tcl  Check arcs of a block's timing model, timed with the SDC's
#                  derates and tabled over the input slew
# ============================================================================

# write_timing_model leaves out the SDC's derates: with every derate set to
# 1.0 it wrote r25's slice views unchanged. It also gives each input one
# setup and one hold value, at the one slew that the session sets there. On
# r25's layouts the slice view's setup arc at u_slice3/waymask[4] was
# 20.4 ps later than the slice's own timing with its derates gave at the
# same slew, and 12 ps later again at the 96.9 ps that the top's wire brought
# there; flat timing missed setup by 33.7 ps on that crossing while the top
# met it by 5.5 ps. Read with a slow view made here, the top gives -32.2 ps
# on that crossing.
#
# The setup and hold values of each data input are therefore timed here,
# with the SDC's derates, from the input at time zero of its clock's edge at
# the block's clock pin to the worst register or SRAM check that it reaches,
# at each slew of view_check_slews, and written as tables over the input
# slew in place of the model's values. Setup is the period less the setup
# slack, and hold the hold slack negated, both with no clock uncertainty,
# which the parent adds. Each input is timed on the clock that its model
# arcs name. The tables end at the last slew, which becomes each data
# input's max_transition, so that the parent repairs any input over it.
set view_check_slews {10 40 80 120 160}

# A driving cell would override the slews set here, so the SDC's driving
# cells on data inputs are held back while it is read: SCRIPT is evaluated
# with set_driving_cell applied to clock ports only, and the calls held back
# are kept for apply_input_drivers.
set held_input_drivers {}
proc without_input_drivers {script} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni $clock_ports} {
        lappend ::held_input_drivers $args
        return
      }
    }
    sdc_set_driving_cell {*}$args
  }
  set failed [catch {uplevel 1 $script} message options]
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  if {$failed} {
    return -options $options $message
  }
}

proc apply_input_drivers {} {
  foreach call $::held_input_drivers {
    set_driving_cell {*}$call
  }
  set ::held_input_drivers {}
}

# Related clock pin of each input pin in a model written by write_timing_model
proc model_related_pins {model} {
  set handle [open $model r]
  set related [dict create]
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"(.+)";} $line -> clock_pin]} {
      dict set related $pin $clock_pin
    }
  }
  close $handle
  return $related
}

# The worst slack of a register or SRAM check reached from PORT. Paths to
# output ports come first where their budget is tighter (the top's APB
# inputs reach some 30 outputs before any register), so the search widens
# from 10 to 200 endpoints before it gives up.
proc worst_check {port edge side} {
  set role [expr {$side eq "max" ? "setup" : "hold"}]
  foreach count {10 200} {
    set worst {}
    foreach path [find_timing_paths -${edge}_from $port -path_delay $side \
                    -group_path_count $count -endpoint_path_count 1] {
      if {![$path is_check] || [$path check_role] ne $role} continue
      set slack [expr {1e12 * [$path slack]}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      return $worst
    }
  }
  return $worst
}

# Writes MODEL from MODEL.model, with the check values of every data input
# timed as above. An input whose model arc has no timed check keeps the
# model's value and is listed.
proc table_check_arcs {model label} {
  set slews $::view_check_slews
  set related [model_related_pins $model.model]
  set clock_of [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] $clock
    }
  }
  set data_inputs [all_inputs -no_clocks]
  set data_names [dict create]
  foreach port $data_inputs {
    dict set data_names [get_full_name $port] 1
  }

  set_clock_uncertainty 0 [all_clocks]
  foreach port $data_inputs {
    set name [get_full_name $port]
    if {[dict exists $related $name] && [dict exists $clock_of [dict get $related $name]]} {
      set_input_delay 0 -clock [dict get $clock_of [dict get $related $name]] $port
    }
  }

  array set check {}
  foreach slew $slews {
    set_input_transition $slew $data_inputs
    foreach port $data_inputs {
      set name [get_full_name $port]
      if {![dict exists $related $name]} continue
      set clock [dict get $clock_of [dict get $related $name]]
      set period [get_property $clock period]
      foreach edge {rise fall} {
        set setup [worst_check $port $edge max]
        set hold  [worst_check $port $edge min]
        if {$setup ne ""} {
          lappend check($name,setup_rising,$edge) [format %.3f [expr {$period - $setup}]]
        }
        if {$hold ne ""} {
          lappend check($name,hold_rising,$edge) [format %.3f [expr {-$hold}]]
        }
      }
    }
  }

  set index [join $slews ", "]
  set in  [open $model.model r]
  set out [open $model w]
  set pin ""
  set type ""
  set replaced 0
  set kept {}
  set template 0
  set marked 0
  while {[gets $in line] >= 0} {
    if {!$marked && [regexp {^(\s*)comment\s*:} $line -> indent]} {
      puts $out "${indent}comment : \"Generated by $::view_generator; not edited by hand.\";"
      set marked 1
      continue
    }
    if {!$template && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
      puts $out "${indent}lu_table_template(view_check_slew) \{"
      puts $out "${indent}  variable_1 : constrained_pin_transition;"
      puts $out "${indent}  index_1(\"$index\");"
      puts $out "${indent}\}"
      set template 1
    }
    if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)\s*\{} $line -> indent edge] \
                && $type in {setup_rising hold_rising}} {
      gets $in values
      if {[info exists check($pin,$type,$edge)] && [llength $check($pin,$type,$edge)] == [llength $slews]} {
        puts $out "${indent}${edge}_constraint(view_check_slew) \{"
        puts $out "${indent}  values(\"[join $check($pin,$type,$edge) {, }]\");"
        incr replaced
      } else {
        puts $out $line
        puts $out $values
        lappend kept "$pin $type $edge"
      }
      continue
    } elseif {[regexp {^(\s*)direction\s*:\s*input;} $line -> indent] && [dict exists $data_names $pin]} {
      puts $out $line
      puts $out "${indent}max_transition : [lindex $slews end];"
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$template} {
    error "view_checks: no lu_table_template in $model.model"
  }
  if {!$marked} {
    error "view_checks: no comment attribute in $model.model"
  }
  file delete $model.model
  puts "$label, $replaced check values tabled over [llength $slews] input slews, [llength $kept] kept from the model"
  foreach entry $kept {
    puts "$label, kept the model's value: $entry"
  }
}

# A view that is committed says that it is generated, and by what, in its
# format's own comment. The Liberty models take it in their comment
# attribute (table_check_arcs); LEF and SDC in a first comment line.
proc mark_generated {path} {
  if {[file extension $path] ni {.lef .sdc}} {
    error "view_checks: no comment line for [file tail $path]"
  }
  set handle [open $path r]
  set text [read $handle]
  close $handle
  set handle [open $path w]
  puts $handle "# Generated by $::view_generator; not edited by hand."
  puts -nonewline $handle $text
  close $handle
}
