# Layout picture of a stage's database, run through gui::show
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
gui::fit

# Cells, macros, pins and signal wires; the supply grid would hide them
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

save_image -resolution [expr {$height / 500.0}] $::env(IMAGE)
