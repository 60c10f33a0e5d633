# ============================================================================
# picture.tcl  Layout picture of the placed top
# ============================================================================

read_db $::env(TOP_DIR)/4_repair.odb
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]

gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Cells are far smaller than a pixel, so their density is drawn instead
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1600 $::env(TOP_PICTURE)
exit
