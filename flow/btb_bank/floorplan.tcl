# btb_bank floorplan: eight SRAMs in two rows, two logic channels, a central band

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/btb_bank/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl

load_design $::env(BUILD_DIR)/synth.v

# outline
# A narrow margin keeps the edge rows' rails and their vias inside the die.
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]"
source $kit_dir/openRoad/make_tracks.tcl

# SRAMs
# Half 0 runs along the north edge and half 1 along the south edge, quarter q
# in column q. Each row is two facing pairs (MY, R0), so every pin edge faces
# channel A (between q0 and q1) or channel B (between q2 and q3). The pairs
# stand back to back in the middle with two halos between them. Rows are
# snapped inwards to the M4 pitch, which puts the SRAM pins on tracks.
set ram_master [[ord::get_db] findMaster fakeram7_64x256]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set pin_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set north_y [expr {floor(($core_margin + $core_height - $ram_height) / $pin_pitch) * $pin_pitch}]
set south_y [expr {ceil($core_margin / $pin_pitch) * $pin_pitch}]
set channel_width [expr {($core_width - 4 * $ram_width - 2 * $macro_halo) / 2}]
set west $core_margin
set east [expr {$core_margin + $core_width}]
set column_x [list $west \
  [expr {$west + $ram_width + $channel_width}] \
  [expr {$east - 2 * $ram_width - $channel_width}] \
  [expr {$east - $ram_width}]]

foreach ram [get_cells -filter "ref_name == fakeram7_64x256" $ram_pattern] {
  set name [get_full_name $ram]
  regexp {u_ram_h(\d)_q(\d)} $name -> half quarter
  set x [lindex $column_x $quarter]
  set y [expr {$half == 0 ? $north_y : $south_y}]
  place_macro -macro_name $name -location "$x $y" -orientation [planned_orientation $name]
}
puts [format "channels %.2f um wide, band %.2f um tall" $channel_width [expr {$core_height - 2 * $ram_height}]]

# pins
source $flow_dir/btb_bank/pins.tcl

# taps and halos
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_stage floorplan
write_db $::env(BUILD_DIR)/floorplan.odb
