# iridium_btb settings by stage

set design iridium_btb

# synthesis
set macro_masters {fakeram7_256x34}
set block_masters {btb_bank}
set synth_blackboxes {btb_bank}
set block_macro_masters {fakeram7_64x256}
set synth_period_ps 1000

# floorplan
set channel_width 11.8
set north_band 46.0
set south_band 20.0
set core_margin 0.54
set macro_halo 1.0
set spine_gap 2.0
set bank_pattern {u_bank*}
set table_pattern {*u_region*u_macro}
set hor_pin_layers {M4 M6}
set ver_pin_layers {M5 M7}

# scan
set scan_chains 8
set scan_lockup 0

# power grid
set strap_pitch 5.4
set upper_strap_pitch 10.8
set mesh_pitch 21.6

# placement
set place_density 0.55
set setup_margin_ps 0

# routing
set min_routing_layer M2
set max_routing_layer M7
