# ============================================================================
# pdn.tcl  Top power grid to M9 over the slices
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_db $top_dir/2_1_floorplan.odb

# ---- Supplies ----------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid ---------------------------------------------------------------
# M1 to M6 follow the platform's standard cell grid. M7 to M9 carry the
# slices' current down from the M9 bumps, and the M8 and M9 vias are spread
# to the cut pitch that the rule deck accepts.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 18.4  -pitch 40.0 -offset 10.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- Slices ------------------------------------------------------------------
# Each slice brings its own grid up to power pins on M5. The core grid's M6
# straps cross them from above.
define_pdn_grid -name slices -macro -cells slc_slice -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid slices -layers {M5 M6}

# ---- Eviction queue macros ---------------------------------------------------
define_pdn_grid -name queue_rams -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid queue_rams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $top_dir/2_2_pdn.odb

# ---- Bump points -------------------------------------------------------------
# The slices draw about 3.3 W/mm2 from their macros, so each rail is fed from
# M9 bump points no more than 40 um apart. They are written as sign-off
# power sources, one point on an M9 strap every 40 um.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set bump_pitch 40.0
set sources [open $top_dir/bump_sources.toml w]
foreach net_name {VDD VSS} {
  set points [list]
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set bottom [expr {double([$wire yMin]) / $dbu}]
      set top    [expr {double([$wire yMax]) / $dbu}]
      set rows   [expr {int(ceil(($top - $bottom) / $bump_pitch))}]
      set step   [expr {($top - $bottom) / $rows}]
      for {set row 0} {$row <= $rows} {incr row} {
        set y [expr {$bottom + $row * $step}]
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  if {![llength $points]} {
    error "pdn: no M9 strap on $net_name"
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "pdn: [llength $points] bump points on $net_name"
}
close $sources
