# ============================================================================
# ir_spread.tcl  Top static IR drop with slice current spread
# ============================================================================

# IR_SETTINGS=build/signoff/bayberry_slc/ir openroad -no_init -threads 2 -exit scripts/ir_spread.tcl
# IR_SETTINGS holds the sign-off IR check's VDD.tcl and VSS.tcl, which give
# the database, bump sources, instance powers and layer resistances. IR_ODB
# replaces the database, IR_LIMIT the limit in percent (2.5), IR_PITCH the
# sink pitch in um (2.7), OUT_DIR the output folder, and IR_OVERRIDE names a
# Tcl file sourced after each rail's settings. Exits 1 over the limit or
# when it cannot run.

set settings_dir [expr {[info exists ::env(IR_SETTINGS)] ? $::env(IR_SETTINGS) : "build/signoff/bayberry_slc/ir"}]
set out_dir      [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : [pwd]}]
set limit        [expr {[info exists ::env(IR_LIMIT)] ? $::env(IR_LIMIT) : 2.5}]
set sink_pitch   [expr {[info exists ::env(IR_PITCH)] ? $::env(IR_PITCH) : 2.7}]
set block_master slc_slice
set rails        {VDD VSS}

proc read_settings {rail} {
  global settings_dir
  namespace eval ::so {}
  foreach name {net volts watts sources ohms odb} {
    unset -nocomplain ::so::$name
  }
  set file [open $settings_dir/$rail.tcl]
  while {[gets $file line] >= 0} {
    if {[string match {set ::so::*} $line]} {
      uplevel #0 $line
    }
  }
  close $file
  foreach name {net volts watts sources ohms odb} {
    if {![info exists ::so::$name]} {
      error "$settings_dir/$rail.tcl sets no ::so::$name"
    }
  }
  if {$::so::net ne $rail} {
    error "$settings_dir/$rail.tcl is for $::so::net, not $rail"
  }
  if {[info exists ::env(IR_OVERRIDE)]} {
    uplevel #0 [list source $::env(IR_OVERRIDE)]
  }
}

if {[catch {

  # ---- Database and resistances ----------------------------------------------
  read_settings [lindex $rails 0]
  set odb_file [expr {[info exists ::env(IR_ODB)] ? $::env(IR_ODB) : $::so::odb}]
  read_db $odb_file
  set db    [ord::get_db]
  set tech  [ord::get_db_tech]
  set block [ord::get_db_block]
  dict for {layer ohms} $::so::ohms {
    [$tech findLayer $layer] setResistance $ohms
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
      set_pdnsim_net_voltage -net [$net getName] -voltage $::so::volts
    } elseif {[$net getSigType] eq "GROUND"} {
      set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
  }

  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
      lappend slices $inst
      set is_slice($inst) 1
    }
  }
  if {![llength $slices]} {
    error "no instance of $block_master in $odb_file"
  }

  # ---- Sink masters ----------------------------------------------------------
  # A sink is a small block whose one supply pin covers the width of a slice
  # strap. The masters come from a LEF written here, because the solver
  # crashes on an instance whose master was made in the database after
  # read_db.
  set dbu      [$tech getDbUnitsPerMicron]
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
    read_settings $rail
    set net [$block findNet $rail]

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
      if {![dict exists $::so::watts $name]} {
        error "no power for $name"
      }
      set slice_watts [dict get $::so::watts $name]
      foreach sink $sinks {
        psm::set_inst_power $sink [sta::cmd_scene] [expr {$slice_watts / [llength $sinks]}]
      }
      puts [format "ir_spread: %s %s %.1f mW over %d sinks" $name $rail [expr {$slice_watts * 1e3}] [llength $sinks]]
    }

    # ---- Instance power ------------------------------------------------------
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[info exists is_slice($inst)]} {
        psm::set_inst_power $inst [sta::cmd_scene] 0.0
      } elseif {[dict exists $::so::watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name]
      }
    }

    # ---- Bump sources --------------------------------------------------------
    # The design's own supply pins become wires, so that the bumps alone feed
    # the rail.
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
    foreach source $::so::sources {
      lassign $source layer box
      odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
    }
    $pin setPlacementStatus FIRM

    # ---- Solve ---------------------------------------------------------------
    set stem $out_dir/ir_spread_$rail
    analyze_power_grid -net $rail -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv

    # ---- Worst drop ----------------------------------------------------------
    set supply [expr {$rail eq "VDD" ? $::so::volts : 0.0}]
    set worst(sinks) {-1}
    set worst(top)   {-1}
    set voltage [open $stem.voltage.csv]
    gets $voltage
    while {[gets $voltage line] >= 0} {
      lassign [split $line ,] inst terminal layer x y volts
      set drop  [expr {abs($supply - $volts)}]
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
      puts [format "ir_spread: %s %-9s %6.2f mV %5.2f%% at %s (%s, %s)" $rail $label [expr {$drop * 1e3}] [expr {100.0 * $drop / $::so::volts}] $where $x $y]
    }
    set percent [expr {100.0 * max([lindex $worst(top) 0], [lindex $worst(sinks) 0]) / $::so::volts}]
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
