# ============================================================================
# slice_views.tcl  Abstract and timing model of the slice, one corner
# ============================================================================

# One corner is loaded per session. With several, the fast view would get
# the slow clock-to-output and hide hold misses at the top.
source $::env(KIT_DIR)/kit.tcl
set_thread_count $::env(THREADS)
set views_dir $::env(SLICE_VIEWS_DIR)
file mkdir $views_dir

array set role {SS slow TT typical FF fast}
set corner $::env(SLICE_CORNER)
if {![info exists role($corner)]} {
  error "slice_views: unknown corner $corner"
}

# ---- Liberty ---------------------------------------------------------------
# Standard cells are read first, so that ps and fF are the session's units.
# The SRAM views are typical only and serve every corner.
suppress_message STA 1212
foreach flavour {RVT LVT SLVT} {
  foreach lib $kit_lib($corner,$flavour) {
    read_liberty $lib
  }
}
foreach name [lsort [array names kit_macro]] {
  read_liberty [lindex $kit_macro($name) 1]
}

read_db $::env(SLICE_DB)
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/slc_slice.lef
}

# ---- Timing model ------------------------------------------------------------
# The slice's own SDC sets no driving cell on clk, which write_timing_model
# would otherwise count into every arc.
set ::env(SIGNOFF_MODE) func
set ::env(SLICE_VIEWS)  1
source $::kit_rc
set_wire_rc -clock -layer M5

# A routed slice comes with its tree and extracted parasitics, a slice with
# a tree but no wires yet with placement estimates, and a placed one with an
# ideal clock as well.
if {[info exists ::env(SLICE_PROPAGATED)] && $::env(SLICE_PROPAGATED) ne ""} {
  set ::clock_tree_built 1
}

# The check arcs are tabled below over the slew at each data input, which
# set_input_transition sets; a driving cell would override it. The SDC's
# driving cell on the data inputs is therefore not applied in this session.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SLICE_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
  read_spef $::env(SLICE_SPEF)
} else {
  estimate_parasitics -placement
}
set check_slews {10 40 80 120 160}
set data_inputs [all_inputs -no_clocks]
set data_names [dict create]
foreach port $data_inputs {
  dict set data_names [get_full_name $port] 1
}
set_input_transition [lindex $check_slews 1] $data_inputs
set model $views_dir/slc_slice_$role($corner).lib
write_timing_model -library_name slc_slice_$role($corner) -cell_name slc_slice $model.model

# ---- Check arcs --------------------------------------------------------------
# write_timing_model leaves out the SDC's derates, and gives each input one
# setup and one hold value, at one input slew. On r25's layouts its setup
# arc at u_slice3/waymask[4] was 20.4 ps later than the slice's own timing
# with its derates gave at the same slew, and 12 ps later again at the
# 96.9 ps that the top's wire brought there; flat timing missed setup by
# 33.7 ps on that crossing while the top met it by 5.5 ps. The setup and
# hold values of each data input are therefore timed here, with the SDC's
# derates, from the input at time zero of clk's edge at the slice's clk pin
# to the worst register or SRAM check that it reaches, at each slew of
# check_slews, and written as tables over the input slew in place of the
# model's values. Setup is the period less the setup slack, and hold the
# hold slack negated, both with no clock uncertainty, which the top adds.
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock clk $data_inputs
set view_period [get_property [get_clocks clk] period]

proc worst_check {port edge side} {
  set role [expr {$side eq "max" ? "setup" : "hold"}]
  set worst {}
  foreach path [find_timing_paths -${edge}_from $port -path_delay $side \
                  -group_path_count 10 -endpoint_path_count 1] {
    if {![$path is_check] || [$path check_role] ne $role} continue
    set slack [expr {1e12 * [$path slack]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

array set check {}
foreach slew $check_slews {
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set setup [worst_check $port $edge max]
      set hold  [worst_check $port $edge min]
      if {$setup ne ""} {
        lappend check($name,setup_rising,$edge) [format %.3f [expr {$view_period - $setup}]]
      }
      if {$hold ne ""} {
        lappend check($name,hold_rising,$edge) [format %.3f [expr {-$hold}]]
      }
    }
  }
}

# The model's scalar constraints are replaced line by line. An input whose
# model arc has no timed check here keeps the model's value and is listed.
set index [join $check_slews ", "]
set in  [open $model.model r]
set out [open $model w]
set pin ""
set type ""
set replaced 0
set kept {}
while {[gets $in line] >= 0} {
  if {[regexp {^(\s*)lu_table_template\(} $line -> indent] && ![info exists template_written]} {
    puts $out "${indent}lu_table_template(view_check_slew) \{"
    puts $out "${indent}  variable_1 : constrained_pin_transition;"
    puts $out "${indent}  index_1(\"$index\");"
    puts $out "${indent}\}"
    set template_written 1
  }
  if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)\s*\{} $line -> indent edge] \
              && $type in {setup_rising hold_rising}} {
    gets $in values
    if {[info exists check($pin,$type,$edge)] && [llength $check($pin,$type,$edge)] == [llength $check_slews]} {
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
    # The tables end at the last slew; the top repairs any input over it.
    puts $out $line
    puts $out "${indent}max_transition : [lindex $check_slews end];"
    continue
  }
  puts $out $line
}
close $in
close $out
if {![info exists template_written]} {
  error "slice_views: no lu_table_template in $model.model"
}
file delete $model.model
puts "slice_views: $corner, $replaced check values tabled over [llength $check_slews] input slews, [llength $kept] kept from the model"
foreach entry $kept {
  puts "slice_views: kept the model's value: $entry"
}
