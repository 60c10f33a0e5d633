# ============================================================================
# place_pins.tcl  Pins of the top from the committed pin plan
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ---- Pin plan ----------------------------------------------------------------
set plan [open $::env(PIN_PLAN)]
set rows [list]
set edge_count [dict create north 0 west 0]
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || [string match "port,*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line ","]
  if {[llength $fields] != 5} {
    error "place_pins: unparsed line '$line'"
  }
  lappend rows $fields
  dict incr edge_count [lindex $fields 2]
}
close $plan

# ---- Positions ---------------------------------------------------------------
# One pin every 0.48 um along an edge, alternating between two layers, so
# that pins on one layer stand 0.96 um apart (20 M5 or 15 M7 tracks, 20 M4
# or 15 M6 tracks). The north pins are centred on the edge and the west pins
# hang from its north end.
set pin_step  0.48
set pin_depth 0.40
set north_start [expr {($die_width - ([dict get $edge_count north] - 1) * $pin_step) / 2}]
set west_start  [expr {$die_height - 3.24}]

proc on_track {layer_name axis position} {
  set layer [$::tech findLayer $layer_name]
  set grid  [$::block findTrackGrid $layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($position * $::dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($::dbu)}]
}

set placed 0
foreach fields $rows {
  lassign $fields port bit edge layer_name order
  set name [expr {$bit eq "" ? $port : "$port\[$bit\]"}]
  # A netlist with split ports keeps the bit in an escaped name
  if {[$block findBTerm $name] eq "NULL" && $bit ne ""} {
    set name "$port\\\[$bit\\\]"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "place_pins: $name of the pin plan is no port of the design"
  }
  set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
  if {$edge eq "north"} {
    set x [on_track $layer_name x [expr {$north_start + $order * $pin_step}]]
    set location [list $x $die_height]
    set size     [list $width $pin_depth]
  } elseif {$edge eq "west"} {
    set y [on_track $layer_name y [expr {$west_start - $order * $pin_step}]]
    set location [list 0 $y]
    set size     [list $pin_depth $width]
  } else {
    error "place_pins: no edge $edge for $name"
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
  incr placed
}

# Every port must come from the plan
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "place_pins: the pin plan places $placed of $ports ports"
}
puts "place_pins: $placed pins, north [dict get $edge_count north], west [dict get $edge_count west]"
