# ==============================================================================
# congestion_image.tcl    Global-route congestion picture of a level
# ==============================================================================

source flow/level.tcl
read_db $build/cts.odb
source flow/setup.tcl
apply_settings

# The clock nets are found through the constraints
set ::clock_tree_built 1
read_sdc $func_sdc

# Global route with the given share held back on each layer
foreach {layer adjustment} $::env(ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal met1-met4 -clock met2-met4
global_route -congestion_iterations 100 -verbose

# Macros and the heat map only
gui::set_display_controls "Nets/*"                       visible false
gui::set_display_controls "Instances/StdCells/*"         visible false
gui::set_display_controls "Instances/Physical/*"         visible false
gui::set_display_controls "Layers/*"                     visible false
gui::set_display_controls "Instances/Macro"              visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1

# One picture a layer, each named after its layer
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
foreach layer $::env(LAYERS) {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    save_image -area $area -width 900 [file normalize $::env(IMAGE)_$layer.png]
}
exit
