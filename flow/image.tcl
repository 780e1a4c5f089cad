# ==============================================================================
# image.tcl    Layout picture of a bmc checkpoint
# ==============================================================================

read_db $::env(DATABASE)

# Macros, cells and pins, without the power grid
gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false

# save_image writes nothing in a session without a window unless it is given the area
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 1600 [file normalize $::env(IMAGE)]
exit
