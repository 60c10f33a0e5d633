# ============================================================================
# floorplan.tcl  Top outline, slices, eviction queue macros and pins
# ============================================================================

source [file dirname [info script]]/setup.tcl

# ---- Design ------------------------------------------------------------------
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef [lindex $kit_macro(fakeram7_64x256) 0]
read_lef $::env(SLICE_LEF)
read_verilog $::env(NETLIST)
link_design bayberry_slc
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---- Scan flops --------------------------------------------------------------
# Both stages of each slc_sync stay out, so that no chain passes through a
# synchronizer or ends on its first stage. The reset synchronizers have an
# asynchronous reset and no scan twin.
set scan_exclude {*.u_sync.* u_reset.u_core_sync.* u_reset.u_port_sync.* u_reset.u_apb_sync.*}
source [file dirname [info script]]/../scan_swap.tcl

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# ---- Outline -----------------------------------------------------------------
# Slices count at their outline. The block is sized to the utilization
# target at the aspect ratio, then the north band takes what the two slice
# rows and their channel leave.
set slices     [list]
set queue_rams [list]
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "slc_slice"} {
    lappend slices $inst
  } elseif {[$master getName] eq "fakeram7_64x256"} {
    lappend queue_rams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set slices     [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
set queue_rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $queue_rams]
if {[llength $slices] != 4 || [llength $queue_rams] != 2} {
  error "floorplan: expected 4 slc_slice and 2 fakeram7_64x256, found [llength $slices] and [llength $queue_rams]"
}

set slice_master [[lindex $slices 0] getMaster]
set slice_width  [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set ram_master   [[lindex $queue_rams 0] getMaster]
set ram_width    [um [$ram_master getWidth]]
set ram_height   [um [$ram_master getHeight]]

set utilization  0.54
set aspect       1.6
set core_margin  1.08
set edge_gap     4.32
set channel      10.8
set min_band     12.96

set placed_area [expr {4 * $slice_width * $slice_height + 2 * $ram_width * $ram_height + $cell_area}]
set core_area   [expr {$placed_area / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set band        [expr {$core_height - 2 * $slice_height - $channel - $edge_gap}]
if {$band < $min_band} {
  set core_height [expr {$core_height + $min_band - $band}]
}
set core_width  [expr {$aspect * $core_height}]

# Widths on the placement site and M5 grid, heights on the row and M4 grid
set die_width  [snap [expr {$core_width  + 2 * $core_margin}] 0.432]
set die_height [snap [expr {$core_height + 2 * $core_margin}] 2.16]

# The outline was frozen with the RTL at 505.44 x 317.52 um (runs/r07), and
# the sign-off goals hold the die to it. Sized from the cells as above, the
# netlist of commit 82011a2, whose line registers gained a load multiplexer,
# came out one site column wider (505.872 um) and failed that goal (r25).
# The frozen outline is taken, and the sizing is written beside it.
set frozen_width  505.44
set frozen_height 317.52
puts [format "floorplan: sized from the cells %.3f x %.3f um, frozen outline %.3f x %.3f um" \
  $die_width $die_height $frozen_width $frozen_height]
set die_width  $frozen_width
set die_height $frozen_height
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_tracks

puts [format "floorplan: cells %.1f um2, die %.3f x %.3f um, aspect %.3f" \
  $cell_area $die_width $die_height [expr {$die_width / $die_height}]]

# ---- Slices ------------------------------------------------------------------
# Two columns of two. The west column is mirrored about the y axis, so that
# every slice's pin edge faces the spine.
set core_left   $core_margin
set core_right  [expr {$die_width - $core_margin}]
set west_x      [snap [expr {$core_left + $edge_gap}] 0.432]
set east_x      [expr {floor(($core_right - $edge_gap - $slice_width) / 0.432) * 0.432}]
set south_y     [snap [expr {$core_margin + $edge_gap}] 2.16]
set north_y     [snap [expr {$south_y + $slice_height + $channel}] 2.16]
set columns_top [expr {$north_y + $slice_height}]

set slice_sites [list \
  [list $west_x $north_y MY] \
  [list $east_x $north_y R0] \
  [list $west_x $south_y MY] \
  [list $east_x $south_y R0]]
foreach inst $slices site $slice_sites {
  lassign $site x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ---- Eviction queue macros ---------------------------------------------------
# Both macros stand in the spine under the DRAM port, pins west towards the
# spine's logic, with room left east of them for the east slices' steering.
set steering_room 25.92
set ram_x   [expr {floor(($east_x - $steering_room - $ram_width) / 0.432) * 0.432}]
set ram_gap 4.32
set ram_top [expr {floor(($columns_top - 2.16) / 2.16) * 2.16}]
set ram_y   $ram_top
foreach inst $queue_rams {
  set ram_y [expr {floor(($ram_y - $ram_height) / 0.27) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $ram_x $ram_y] -orientation R0
  $inst setPlacementStatus FIRM
  set ram_y [expr {$ram_y - $ram_gap}]
}

# ---- Rows --------------------------------------------------------------------
# Rows stand only in the spine and the north band, so that the edge gaps and
# the channels between slices stay plain.
set halo        2.16
set site_width  0.054
set spine_left  [expr {$west_x + $slice_width + $halo}]
set spine_right [expr {$east_x - $halo}]
set band_bottom [expr {$columns_top + $halo}]
set row_x       [expr {$core_left + ceil(($spine_left - $core_left) / $site_width) * $site_width}]
set row_sites   [expr {int(floor(($spine_right - $row_x) / $site_width))}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $band_bottom} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set y      [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {round($row_x * $dbu)}] $y $orient HORIZONTAL \
    $row_sites [$site getWidth]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R

# ---- Pins --------------------------------------------------------------------
source [file dirname [info script]]/place_pins.tcl

write_db $top_dir/2_1_floorplan.odb
