# ==============================================================================
# spare_image.tcl    Placed base with its spare clusters marked
# ==============================================================================

read_db $::env(DATABASE)

# Macros and cells without nets, the spares in the first highlight group
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name spare_* -highlight 0

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 900 [file normalize $::env(IMAGE)]
exit
