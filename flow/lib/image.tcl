# Layout picture of a stage (openroad -gui with this script, offscreen)

read_db $::env(BUILD_DIR)/$::env(STAGE).odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.15}]
set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$::env(BUILD_DIR)/$::env(STAGE).png"}]
save_image -area $area -resolution $resolution $image
exit
