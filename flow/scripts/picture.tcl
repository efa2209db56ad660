# Layout picture of a partition database, for the run records

read_db $::env(PICTURE_ODB)
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# Cells are drawn only when large enough on screen, so the picture is taken
# at 1000 pixels and scaled down afterwards. Without an area the offscreen
# view writes no image.
set width [expr {int(1000.0 * [$die dx] / max([$die dx], [$die dy]))}]
save_image -area $area -width $width $::env(PICTURE_FILE)
