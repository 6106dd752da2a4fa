# Layout picture of a stage with named nets highlighted (openroad -gui with
# this script, offscreen): the nets that the top's last ECO step routed again,
# read from its log. BUILD_DIR, STAGE, LOG (the stage's log), IMAGE_FILE and
# IMAGE_RESOLUTION (um a pixel) are read from the environment.

read_db $::env(BUILD_DIR)/$::env(STAGE).odb
set handle [open $::env(LOG)]
set nets [regexp -all -inline -line {^eco reroute: (\S+) routed } [read $handle]]
close $handle
set names {}
foreach {line name} $nets {
  lappend names $name
}
if {![llength $names]} {
  error "no routed nets in $::env(LOG)"
}
puts "highlighted: [join $names {, }]"

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set block [ord::get_db_block]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  gui::highlight_net [$net getName] 0
}
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
exit
