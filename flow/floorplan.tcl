# ============================================================================
# floorplan.tcl  Slice outline, macros, pins, taps, grid and scan swap
# ============================================================================

source $::env(KIT_DIR)/kit.tcl
set out_dir $::env(STAGE_DIR)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach name [lsort [array names kit_macro]] {
  read_lef [lindex $kit_macro($name) 0]
}
source [file dirname [info script]]/session.tcl
read_verilog $::env(NETLIST)
link_design slc_slice

set block [ord::get_db_block]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# ---- Scan flops ------------------------------------------------------------
source [file dirname [info script]]/scan_swap.tcl

# ---- Outline ---------------------------------------------------------------
# The core is square and sized for the specification's slice utilization of
# 52% (cells with their scan flops, and macros). It is fixed at RTL freeze.
set utilization 0.52
set core_margin 1.08

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_side  [expr {ceil(sqrt($area / $utilization) / 0.54) * 0.54}]
set die_width  [expr {$core_side + 2 * $core_margin}]
set die_height $die_width
puts [format "floorplan: %.0f um2 of cells and macros, die %.2f um square" $area $die_width]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site      asap7sc7p5t
source $kit_tracks
setup_routing

set core     [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

# ---- Data banks ------------------------------------------------------------
# The sixteen 256x32 banks sort as four granule groups of four byte lanes.
# Lane m of every group shares pair column m, so that a lane's write data,
# read return and eviction data stay in one column. Groups 0 and 1 (half-line
# 0) form the north row, groups 2 and 3 the south row. The two banks of a
# pair face each other across their pin channel, and pairs stand back to
# back, so that no bank pin faces the west channel, which is left to the
# port registers. The north row is mirrored top to bottom, so that the
# clock, enable and address pins at the macro's top end face the street in
# both rows. Unmirrored, a north bank's clock ran 42 um up its pin channel
# and came 100 ps late at global route.
set bank_width    8.36
set bank_height   42.0
set pin_channel   14.0
set pair_pitch    [expr {2 * $bank_width + $pin_channel}]

# A pin channel carries the pins of two banks, some 150 nets, out through
# its mouth to the street, and at 12 um its mouth overflowed at global route.
# The west channel takes the rest of the width.
set west_channel  [expr {$core_urx - $core_llx - 4 * $pair_pitch}]

set banks [instances_of fakeram7_256x32]
if {[llength $banks] != 16} {
  error "floorplan: expected 16 fakeram7_256x32 instances, found [llength $banks]"
}

# place_macro puts the pins on M4 tracks and may move a macro by up to half a
# track, so the north row is asked for one track below the core's edge.
set row_y [list [expr {$core_ury - $bank_height - 0.048}] $core_lly]
for {set index 0} {$index < 16} {incr index} {
  set group [expr {$index / 4}]
  set lane  [expr {$index % 4}]
  set side  [expr {$group % 2}]
  set x     [expr {$core_llx + $west_channel + $lane * $pair_pitch + $side * ($bank_width + $pin_channel)}]
  set y     [lindex $row_y [expr {$group / 2}]]
  if {$group < 2} {
    set orientation [expr {$side ? "MX" : "R180"}]
  } else {
    set orientation [expr {$side ? "R0" : "MY"}]
  }
  place_macro -macro_name [[lindex $banks $index] getName] -location [list $x $y] -orientation $orientation
}

# ---- Tag and mask macros ---------------------------------------------------
# The five 64x28 macros stand in a column at the east end of the street,
# pins west, with the mask macro in the middle slot nearest the set pipeline.
set small_width  14.63
set small_height 6.0
set small_gap    1.08

set smalls [instances_of fakeram7_64x28]
if {[llength $smalls] != 5} {
  error "floorplan: expected 5 fakeram7_64x28 instances, found [llength $smalls]"
}
set mask [lsearch -inline -glob $smalls "*mask*"]
if {$mask eq ""} {
  set mask [lindex $smalls end]
}
set column [lsearch -all -inline -not -exact $smalls $mask]
set column [linsert $column 2 $mask]

set street_lly  [expr {$core_lly + $bank_height}]
set street_ury  [expr {$core_ury - $bank_height}]
set stack       [expr {5 * $small_height + 4 * $small_gap}]
set y           [expr {($street_lly + $street_ury + $stack) / 2 - $small_height}]
set x           [expr {$core_urx - $small_width}]
foreach inst $column {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set y [expr {$y - $small_height - $small_gap}]
}

# ---- Pins ------------------------------------------------------------------
# Every port sits on the west edge on M4, grouped north to south in the order
# of the top's spine: wr, rd, ret, evict, then control and scan.
set groups {wr_ rd_ ret_ evict_ {}}
set ordered {}
foreach prefix $groups {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $ordered $name] >= 0} continue
    if {$prefix eq "" || [string match "${prefix}*" $name]} {
      lappend members $name
    }
  }
  lappend ordered {*}[lsort -dictionary $members] ""
}

set track_offset 0.012
set track_pitch  0.048
set slots        [llength $ordered]
set step         [expr {int(($core_ury - $core_lly) / $track_pitch / $slots)}]
set track        [expr {int((($core_lly + $core_ury) / 2 - $track_offset) / $track_pitch) + ($slots - 1) * $step / 2}]
foreach name $ordered {
  if {$name ne ""} {
    set y [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0.12 $y] -pin_size {0.240 0.024}
  }
  incr track -$step
}

# ---- Keep-outs and taps ----------------------------------------------------
# tapcell cuts the rows 1 um short of every macro's pin edge. Above and below
# the macros the cut is 3 um, because the banks' clock, enable and address
# pins leave their channels into the street there, and with cells 1 um from
# the south row 2,200 router markers were left in that band. An odb halo is
# not used, since the global placer diverged with one.
set halo_x 1.0
set halo_y 3.0
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

# ---- Power grid ------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M5
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5

# One more VSS strap runs over the centre line of the tag and mask column,
# because the IR solver feeds each macro rail's current at its middle, which
# lay 0.38 um of M4 from the nearest VSS via. It stands 0.085 um east of that
# line, since pdngen keeps it 0.15 um clear of the core VDD strap.
set column_box    [$mask getBBox]
set column_centre [expr {([um [$column_box xMin]] + [um [$column_box xMax]]) / 2}]
add_pdn_stripe  -grid core -layer M5 -width 0.12 -pitch 2.976 -number_of_straps 1 -nets VSS \
  -offset [expr {$column_centre + 0.085 - $core_llx}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The macros' supply rails are M4 bars across their width, which the core's
# M5 straps cross.
define_pdn_grid -name macros -macro -cells {fakeram7_256x32 fakeram7_64x28} \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# ---- Checks ----------------------------------------------------------------
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/floorplan_grid_$net.rpt
}

set placed {}
foreach inst [concat $banks $smalls] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

write_db $out_dir/floorplan.odb
