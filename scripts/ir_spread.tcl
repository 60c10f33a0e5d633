# ============================================================================
# ir_spread.tcl  Top static IR drop with slice current spread
# ============================================================================

# openroad -no_init -threads 2 -exit scripts/ir_spread.tcl, from the project root
# IR_ODB names the top database (build/bayberry_slc/final.odb), IR_POWER a top
# sign-off run's power/instances.tsv (build/signoff/bayberry_slc/power), and
# IR_SLICE_REPORT a slice sign-off report.json whose power_mw each slice draws
# (build/signoff/slc_slice), or IR_SLICE_MW gives that power in mW. IR_BUMPS
# (signoff/bayberry_slc.bumps.toml) holds the bump points, IR_LIMITS
# (signoff/bayberry_slc.limits.toml) the limit and macro powers, and KIT_DIR
# (build/kit) the kit set-up. IR_LIMIT replaces the limit in percent, IR_PITCH
# the sink pitch in um (2.7), OUT_DIR the output folder, and IR_OVERRIDE names a
# Tcl file sourced once the powers are read. Exits 1 over the limit or when it
# cannot run.

package require json

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# Single-line keys and table headers only, which is all that the bumps and
# limits files hold, so any other line stops the run.
proc read_toml {path} {
  set file   [open [need_file $path]]
  set table  {}
  set values {}
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^\[\[?([A-Za-z0-9_.]+)\]\]?$} $line -> table]} {
      continue
    }
    if {![regexp {^([A-Za-z0-9_.]+)\s*=\s*(.+)$} $line -> key value]} {
      close $file
      error "$path line $number not parsed: [string range $line 0 79]"
    }
    dict set values $table $key $value
  }
  close $file
  return $values
}

proc toml_value {values path table key} {
  if {![dict exists $values $table $key]} {
    error "$path has no $key in \[$table\]"
  }
  return [dict get $values $table $key]
}

set out_dir      [setting OUT_DIR [pwd]]
set sink_pitch   [setting IR_PITCH 2.7]
set block_master slc_slice
set rails        {VDD VSS}

if {[catch {

  # ---- Limits and macro powers -----------------------------------------------
  set limits_file [setting IR_LIMITS signoff/bayberry_slc.limits.toml]
  set limits      [read_toml $limits_file]
  set limit       [setting IR_LIMIT [toml_value $limits $limits_file limits ir_drop_pct]]
  if {![string is double -strict $limit] || $limit <= 0} {
    error "limit '$limit' is not a percentage"
  }
  if {![dict exists $limits power.macro_mw]} {
    error "$limits_file has no \[power.macro_mw\]"
  }
  set macro_mw [dict get $limits power.macro_mw]
  dict for {master mw} $macro_mw {
    if {![string is double -strict $mw] || $mw < 0} {
      error "$limits_file gives $master '$mw' mW"
    }
  }

  # ---- Bump points -----------------------------------------------------------
  set bumps_file [setting IR_BUMPS signoff/bayberry_slc.bumps.toml]
  set bumps      [read_toml $bumps_file]
  dict for {table keys} $bumps {
    dict for {key value} $keys {
      if {$table ne "power" || ![regexp {^sources\.(.+)$} $key -> rail] || $rail ni $rails} {
        error "$bumps_file holds $key in \[$table\], not a source list"
      }
    }
  }
  set point_pattern {\[\s*"([A-Za-z0-9]+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]}
  foreach rail $rails {
    set value [toml_value $bumps $bumps_file power sources.$rail]
    if {![regexp {^\[[\s,]*\]$} [regsub -all $point_pattern $value {}]]} {
      error "$bumps_file sources.$rail not parsed"
    }
    set points($rail) {}
    foreach {-> layer x y} [regexp -all -inline $point_pattern $value] {
      lappend points($rail) [list $layer $x $y]
    }
    if {![llength $points($rail)]} {
      error "$bumps_file gives $rail no points"
    }
  }

  # ---- Slice power -----------------------------------------------------------
  if {[info exists ::env(IR_SLICE_MW)]} {
    set slice_mw $::env(IR_SLICE_MW)
    set origin   IR_SLICE_MW
  } else {
    set origin [need_file [setting IR_SLICE_REPORT build/signoff/slc_slice/report.json]]
    set file   [open $origin]
    set slice_report [json::json2dict [read $file]]
    close $file
    if {![dict exists $slice_report name] || [dict get $slice_report name] ne $block_master} {
      error "$origin is not a report of $block_master"
    }
    if {![dict exists $slice_report figures power_mw]} {
      error "$origin has no figure power_mw"
    }
    set slice_mw [dict get $slice_report figures power_mw]
  }
  if {![string is double -strict $slice_mw] || $slice_mw <= 0} {
    error "slice power '$slice_mw' mW from $origin is not a power"
  }

  # ---- Instance power --------------------------------------------------------
  set power_file [need_file [setting IR_POWER build/signoff/bayberry_slc/power/instances.tsv]]
  set file       [open $power_file]
  set header     "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  if {[gets $file line] < 0 || $line ne $header} {
    close $file
    error "$power_file does not begin with the columns $header"
  }
  set rows   0
  set listed {}
  while {[gets $file line] >= 0} {
    incr rows
    set fields [split $line \t]
    set total  [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $total] || $total < 0} {
      close $file
      error "$power_file line [expr {$rows + 1}] not parsed: [string range $line 0 79]"
    }
    if {$total > 0} {
      dict set listed [lindex $fields 0] [list [lindex $fields 1] $total]
    }
  }
  close $file

  # ---- Supply from the typical corner ----------------------------------------
  set kit_dir [setting KIT_DIR build/kit]
  source [need_file $kit_dir/kit.tcl]
  set typical [array names kit_lib TT,*]
  if {![llength $typical]} {
    error "$kit_dir/kit.tcl lists no TT Liberty"
  }
  set volts {}
  foreach corner $typical {
    foreach lib $kit_lib($corner) {
      set file  [open [need_file $lib]]
      set found {}
      for {set index 0} {$index < 200 && [gets $file line] >= 0} {incr index} {
        if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> found]} {
          break
        }
      }
      close $file
      if {$found eq ""} {
        error "$lib gives no nom_voltage"
      }
      if {$volts ne "" && $found != $volts} {
        error "$lib gives $found V, other TT libraries $volts V"
      }
      set volts $found
    }
  }
  puts "ir_spread: supply $volts V, the kit's TT corner"

  # ---- Database and resistances ----------------------------------------------
  set odb_file [need_file [setting IR_ODB build/bayberry_slc/final.odb]]
  read_db $odb_file
  set db    [ord::get_db]
  set tech  [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu   [$tech getDbUnitsPerMicron]
  puts "ir_spread: database $odb_file"

  # The flow's RC settings give M1 to M7 and the vias, and the database keeps
  # them, but M8 and M9 have none. Their values come from the kit's extraction
  # rules (rcx_patterns.rules, RESOVER of Metal 8 and 9 at their 0.040 um
  # width): 8.447e-3 and 8.895e-3 kohm/um, which is 0.338 and 0.356 ohm a square.
  set upper_ohms {M8 0.338 M9 0.356}
  set report {}
  foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "$odb_file has no layer $name"
    }
    if {[$layer getResistance] <= 0} {
      if {![dict exists $upper_ohms $name]} {
        error "$odb_file gives $name no resistance"
      }
      $layer setResistance [dict get $upper_ohms $name]
    }
    lappend report $name [format %.3f [$layer getResistance]]
  }
  puts "ir_spread: ohms $report"

  foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
      set_pdnsim_net_voltage -net [$net getName] -voltage $volts
    } elseif {[$net getSigType] eq "GROUND"} {
      set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
  }

  # ---- Power by instance -----------------------------------------------------
  # The power check lists every instance with its Liberty power. Its slices
  # show 0, and its queue macros lack the specification's active power, which
  # is added here. A slice's own power_mw already holds its macros' share,
  # since the slice's limits carry them.
  set slices      {}
  set watts       {}
  set power_inst  {}
  set macro_count {}
  set insts       [$block getInsts]
  foreach inst $insts {
    set name   [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq $block_master} {
      if {[dict exists $listed $name]} {
        error "$power_file gives $name power of its own, which the slice power would count again"
      }
      lappend slices $inst
      dict set watts $name [expr {$slice_mw * 1e-3}]
      dict set power_inst $name $inst
      continue
    }
    set power 0.0
    if {[dict exists $listed $name]} {
      lassign [dict get $listed $name] cell power
      if {$cell ne $master} {
        error "$power_file lists $name as $cell, the database as $master"
      }
      dict unset listed $name
    }
    if {[dict exists $macro_mw $master]} {
      set power [expr {$power + [dict get $macro_mw $master] * 1e-3}]
      dict incr macro_count $master
    }
    if {$power > 0} {
      dict set watts $name $power
      dict set power_inst $name $inst
    }
  }
  if {[dict size $listed]} {
    set example [lindex [dict keys $listed] 0]
    error "[dict size $listed] instances of $power_file, such as $example, are not in $odb_file"
  }
  if {$rows != [llength $insts]} {
    error "$power_file lists $rows instances, $odb_file holds [llength $insts]"
  }
  foreach master [dict keys $macro_mw] {
    if {![dict exists $macro_count $master]} {
      error "$odb_file has no $master for the macro power of $limits_file"
    }
    set count [dict get $macro_count $master]
    puts [format "ir_spread: %d %s with %.1f mW added to each" $count $master [dict get $macro_mw $master]]
  }
  if {![llength $slices]} {
    error "no instance of $block_master in $odb_file"
  }
  puts [format "ir_spread: %d slices at %.1f mW from %s" [llength $slices] $slice_mw $origin]

  if {[info exists ::env(IR_OVERRIDE)]} {
    source [need_file $::env(IR_OVERRIDE)]
  }
  set total_watts 0.0
  dict for {name power} $watts {
    if {![dict exists $power_inst $name]} {
      error "no instance $name for its power"
    }
    set total_watts [expr {$total_watts + $power}]
  }
  puts [format "ir_spread: %.1f mW in all" [expr {$total_watts * 1e3}]]

  # ---- Sink masters ----------------------------------------------------------
  # A sink is a small block whose one supply pin covers the width of a slice
  # strap. The masters come from a LEF written here, because the solver
  # crashes on an instance whose master was made in the database after
  # read_db.
  set sink_lef $out_dir/ir_spread_sinks.lef
  set lef      [open $sink_lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  set sink_masters {}
  foreach rail $rails {
    set use [expr {$rail eq "VDD" ? "POWER" : "GROUND"}]
    foreach slice $slices {
      set iterm [$slice findITerm $rail]
      if {$iterm eq "NULL"} {
        error "[$slice getName] has no pin $rail"
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        set width [expr {min([$rect dx], [$rect dy])}]
        set name  ir_sink_${rail}_[$layer getName]_$width
        if {[dict exists $sink_masters $name]} {
          continue
        }
        dict set sink_masters $name 1
        set side [expr {double($width) / $dbu}]
        puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
        puts $lef "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER [$layer getName] ;"
        puts $lef "        RECT 0 0 $side $side ;\n    END\n  END $rail\nEND $name"
      }
    }
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef $sink_lef

  set failed 0

  foreach rail $rails {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
      error "$odb_file has no net $rail"
    }

    # ---- Slice straps as wires with sinks ------------------------------------
    # The solver feeds a block's current at one node tied to the centre of
    # every pin shape, which for full-height straps is the slice's centre line.
    # So each slice pin leaves the net, its shapes stay as plain wires, and
    # sinks spread along every strap draw the slice's current.
    set strap_wire [odb::dbSWire_create $net ROUTED]
    foreach slice $slices {
      set name  [string map {\\ {}} [$slice getName]]
      set iterm [$slice findITerm $rail]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
        error "$name/$rail is not on net $rail"
      }
      set sinks {}
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        odb::dbSBox_create $strap_wire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
        set vertical [expr {[$rect dy] >= [$rect dx]}]
        set width    [expr {$vertical ? [$rect dx] : [$rect dy]}]
        set length   [expr {$vertical ? [$rect dy] : [$rect dx]}]
        set master   [$db findMaster ir_sink_${rail}_[$layer getName]_$width]
        set count    [expr {max(1, round($length / ($sink_pitch * $dbu)))}]
        for {set index 0} {$index < $count} {incr index} {
          set along [expr {round(($index + 0.5) * $length / $count - $width / 2.0)}]
          set sink  [odb::dbInst_create $block $master ir_sink_${name}_${rail}_[llength $sinks]]
          if {$vertical} {
            $sink setLocation [$rect xMin] [expr {[$rect yMin] + $along}]
          } else {
            $sink setLocation [expr {[$rect xMin] + $along}] [$rect yMin]
          }
          $sink setPlacementStatus FIRM
          [$sink findITerm $rail] connect $net
          lappend sinks $sink
        }
      }
      $iterm disconnect
      if {![llength $sinks]} {
        error "$name/$rail has no pin shapes"
      }
      set slice_watts [dict get $watts $name]
      foreach sink $sinks {
        psm::set_inst_power $sink [sta::cmd_scene] [expr {$slice_watts / [llength $sinks]}]
      }
      puts [format "ir_spread: %s %s %.1f mW over %d sinks" $name $rail [expr {$slice_watts * 1e3}] [llength $sinks]]
    }

    # ---- Instance power ------------------------------------------------------
    dict for {name inst} $power_inst {
      if {[[$inst getMaster] getName] eq $block_master} {
        psm::set_inst_power $inst [sta::cmd_scene] 0.0
      } else {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
      }
    }

    # ---- Bump sources --------------------------------------------------------
    # Each bump point becomes a square pin the width of the net's wire under
    # it. The design's own supply pins become wires, so that the bumps alone
    # feed the rail.
    set wires {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict lappend wires [[$shape getTechLayer] getName] $shape
        }
      }
    }
    set pin_wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $pin_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      set port [odb::dbBTerm_create $net ir_spread_source]
    }
    set pin [odb::dbBPin_create $port]
    foreach point $points($rail) {
      lassign $point layer_name x y
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set under {}
      if {[dict exists $wires $layer_name]} {
        foreach shape [dict get $wires $layer_name] {
          if {$x >= [$shape xMin] && $x <= [$shape xMax] && $y >= [$shape yMin] && $y <= [$shape yMax]} {
            set under $shape
            break
          }
        }
      }
      if {$under eq ""} {
        error "bump point $point of $bumps_file is on no $rail wire"
      }
      set half [expr {min([$under getDX], [$under getDY]) / 2}]
      odb::dbBox_create $pin [$tech findLayer $layer_name] \
        [expr {max([$under xMin], $x - $half)}] [expr {max([$under yMin], $y - $half)}] \
        [expr {min([$under xMax], $x + $half)}] [expr {min([$under yMax], $y + $half)}]
    }
    $pin setPlacementStatus FIRM
    puts "ir_spread: $rail fed at [llength $points($rail)] bump points"

    # ---- Solve ---------------------------------------------------------------
    set stem $out_dir/ir_spread_$rail
    analyze_power_grid -net $rail -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv

    # ---- Worst drop ----------------------------------------------------------
    set supply [expr {$rail eq "VDD" ? $volts : 0.0}]
    set worst(sinks) {-1}
    set worst(top)   {-1}
    set voltage [open $stem.voltage.csv]
    gets $voltage
    while {[gets $voltage line] >= 0} {
      lassign [split $line ,] inst terminal layer x y node_volts
      set drop  [expr {abs($supply - $node_volts)}]
      set group [expr {[string match ir_sink_* $inst] ? "sinks" : "top"}]
      if {$drop > [lindex $worst($group) 0]} {
        set worst($group) [list $drop $inst $x $y]
      }
    }
    close $voltage
    if {[lindex $worst(sinks) 0] < 0 || [lindex $worst(top) 0] < 0} {
      error "$stem.voltage.csv holds no slice sinks or no top cells"
    }

    foreach {group label} {top "top cells" sinks "slices"} {
      lassign $worst($group) drop inst x y
      regsub {^ir_sink_(.*)_[A-Z]+_[0-9]+$} $inst {\1} where
      puts [format "ir_spread: %s %-9s %6.2f mV %5.2f%% at %s (%s, %s)" $rail $label [expr {$drop * 1e3}] [expr {100.0 * $drop / $volts}] $where $x $y]
    }
    set percent [expr {100.0 * max([lindex $worst(top) 0], [lindex $worst(sinks) 0]) / $volts}]
    if {$percent > $limit} {
      puts [format "ir_spread: %s FAIL, worst %.2f%% over the limit of %.2f%%" $rail $percent $limit]
      set failed 1
    } else {
      puts [format "ir_spread: %s pass, worst %.2f%% within %.2f%%" $rail $percent $limit]
    }
  }

} message]} {
  puts "ir_spread: ERROR $message"
  exit 1
}

exit $failed
