# Fetch and predictions north, update east, bus, scan and MBIST south, clock
# and reset at the south-west corner. Sourced again after the first global
# placement.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set die_box [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die_box xMax]]
set die_height [ord::dbu_to_microns [$die_box yMax]]

# Fetch and prediction pins gather above the spine, between the region
# tables and the arbiter, and update pins at the north end of the east edge,
# beside the update queue. Spread over whole edges, they left up to 600 ps of
# wire between a prediction register and its pin.
set fetch_west [expr {$die_width / 2 - $fetch_pin_span / 2}]
set fetch_east [expr {$die_width / 2 + $fetch_pin_span / 2}]
set_io_pin_constraint -pin_names [port_names {lkp* pred*}] -region top:$fetch_west-$fetch_east
set_io_pin_constraint -pin_names [port_names {upd_*}] \
  -region right:[expr {$die_height - $update_pin_span}]-[expr {$die_height - 1}]
set_io_pin_constraint -pin_names [port_names {axi_* aclken scan_* test_mode mbist_*}] \
  -region bottom:20-[expr {$die_width - 20}]
set corner_depth 0.2
place_pin -pin_name clk -layer M5 -pin_size "0.024 $corner_depth" \
  -location "[on_track M5 x 4.0] [expr {$corner_depth / 2}]"
place_pin -pin_name rst_n -layer M5 -pin_size "0.024 $corner_depth" \
  -location "[on_track M5 x 8.0] [expr {$corner_depth / 2}]"
place_pins -hor_layers $hor_pin_layers -ver_layers $ver_pin_layers
