# Every signal pin is on the east edge at the band's height, clk in its
# middle on an M6 track. Sourced again after the first global placement.
set ram_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_64x256] getHeight]]
set band_bottom [expr {$core_margin + $ram_height + $macro_halo}]
set band_top [expr {$core_margin + $core_height - $ram_height - $macro_halo}]
set die_width [expr {$core_width + 2 * $core_margin}]
set ports [lmap port [get_ports *] {get_full_name $port}]
set_io_pin_constraint -pin_names $ports -region right:$band_bottom-$band_top
set clock_depth 0.2
place_pin -pin_name clk -layer M6 -pin_size "$clock_depth 0.032" \
  -location "[expr {$die_width - $clock_depth / 2}] [on_track M6 y [expr {($band_bottom + $band_top) / 2}]]"
place_pins -hor_layers $pin_layers -ver_layers M5
