# iridium_btb floorplan: four partitions 2x2 around a spine, north and south bands

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/iridium_btb/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl

load_design $::env(BUILD_DIR)/synth.v

# outline from the partition's abstract
set bank_master [[ord::get_db] findMaster btb_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set site_width 0.054
set row_height 0.27
# The strips west and east of the partitions count from the die's edge, so
# the core's margin comes out of them.
set strip_width [expr {$channel_width - $core_margin}]
set core_width [expr {ceil((2 * $strip_width + $channel_width + 2 * $bank_width) / $site_width) * $site_width}]
set core_height [expr {ceil(($south_band + $channel_width + 2 * $bank_height + $north_band) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]"
source $kit_dir/openRoad/make_tracks.tcl

# partitions
# West ones R0 and east ones MY, so that every partition's pins face the spine.
set west_x [expr {$core_margin + $strip_width}]
set east_x [expr {$west_x + $bank_width + $channel_width}]
set south_y [expr {$core_margin + $south_band}]
set north_y [expr {$south_y + $bank_height + $channel_width}]
set bank_places [dict create \
  u_bank0 [list $west_x $north_y] \
  u_bank1 [list $east_x $north_y] \
  u_bank2 [list $west_x $south_y] \
  u_bank3 [list $east_x $south_y]]
foreach bank [get_cells -filter "ref_name == btb_bank" $bank_pattern] {
  set name [get_full_name $bank]
  place_macro -macro_name $name -location [dict get $bank_places $name] -orientation [planned_orientation $name]
}

# region tables
# Upright in the north band, one on each side of the spine with its pins
# facing it: port 0 west, port 1 east.
set table_master [[ord::get_db] findMaster fakeram7_256x34]
set table_width [ord::dbu_to_microns [$table_master getWidth]]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
set spine_west [expr {$west_x + $bank_width}]
set spine_east [expr {$spine_west + $channel_width}]
set band_bottom [expr {$north_y + $bank_height}]
set table_y [expr {$band_bottom + ($core_margin + $core_height - $band_bottom - $table_height) / 2}]
foreach table [get_cells -filter "ref_name == fakeram7_256x34" $table_pattern] {
  set name [get_full_name $table]
  if {[string match *u_region0* $name]} {
    set x [expr {$spine_west - $spine_gap - $table_width}]
  } else {
    set x [expr {$spine_east + $spine_gap}]
  }
  place_macro -macro_name $name -location "$x $table_y" -orientation [planned_orientation $name]
}
puts [format "outline %.2f x %.2f um, channels %.2f um" $die_width $die_height $channel_width]

# tracks beside the partitions' obstructions
source $flow_dir/iridium_btb/blockages.tcl

# pins
source $flow_dir/iridium_btb/pins.tcl

# taps and halos
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_stage floorplan
write_db $::env(BUILD_DIR)/floorplan.odb
