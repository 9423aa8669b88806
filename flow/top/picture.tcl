# Pictures of the placed top from its DEF: cell density, and routing congestion
# from the viewer's own global route of the same placement
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($units)} }]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Placement
# Cells are too small to draw at this scale, so their density is shown.
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 2400 $::env(IMAGE_DIR)/3_3_place.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# Congestion
source $::env(LEVEL_SETTINGS)
set_routing_layers -signal $signal_layers
global_route -allow_congestion
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 2400 $::env(IMAGE_DIR)/3_4_congestion.png
