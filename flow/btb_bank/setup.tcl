# btb_bank settings by stage

set design btb_bank

# synthesis
set macro_masters {fakeram7_64x256}
set block_masters {}
set synth_blackboxes {}
set block_macro_masters {}
set synth_period_ps 1000

# floorplan
set core_width 196.02
set core_height 172.26
set core_margin 0.54
set macro_halo 2.0
set ram_pattern {*u_ram_h*_q*u_macro}
set macro_orientations {*u_ram_h?_q0* MY *u_ram_h?_q1* R0 *u_ram_h?_q2* MY *u_ram_h?_q3* R0}
set pin_layers {M4 M6}

# scan
set scan_chains 8
set scan_lockup 1

# power grid
set strap_pitch 5.4

# placement
set place_density 0.55
set fanout_limit 48
set fanout_leaf_buffer BUFx4_ASAP7_75t_R
set fanout_trunk_buffer BUFx12f_ASAP7_75t_R
set fanout_leaf 16
set fanout_branch 8
set setup_margin_ps 20
set slvt_limit 0.32

# routing
set min_routing_layer M2
set max_routing_layer M6
