# btb_bank settings by stage

set design btb_bank

# synthesis
set macro_masters {fakeram7_64x256}
set block_masters {}
set synth_blackboxes {}
set block_macro_masters {}
set synth_period_ps 1000

# floorplan
# The routed partition used 50.9% of a 196.02 x 172.26 um core (run 36), so
# the core is 14 rows lower for 52%.
set core_width 196.02
set core_height 168.48
set core_margin 0.54
set macro_halo 2.0
set ram_pattern {*u_ram_h*_q*u_macro}
set macro_orientations {*u_ram_h?_q0* MY *u_ram_h?_q1* R0 *u_ram_h?_q2* MY *u_ram_h?_q3* R0}
set pin_layers {M4 M6}

# scan
set scan_chains 8
set scan_lockup 1
# the scan pins are on the east edge
set scan_entry right

# power grid
set strap_pitch 5.4

# placement
set place_density 0.55
set port_buffer BUFx4_ASAP7_75t_R
set fanout_limit 48
set fanout_leaf_buffer BUFx4_ASAP7_75t_R
set fanout_trunk_buffer BUFx12f_ASAP7_75t_R
set fanout_leaf 16
set fanout_branch 8
set setup_margin_ps 20
set slvt_limit 0.32

# clock tree
# SLVT buffers keep the partition's insertion within its 250 ps share at SS.
# The platform's clock wire RC (51 ohm/um) is that of the lower layers, and
# the tree is routed on M4 to M6, so estimates before routing take M5's. Each
# SRAM clock hangs two levels above the nearest register leaf buffer, and
# delay buffers go ahead of it until it leads the registers' mean by at most
# 70 ps. Run 23 clocked the SRAMs up to 115 ps ahead, beyond the 100 ps skew
# limit, while the lead covers most of the SRAM inputs' 50 ps of hold.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_min_layer M4
set clock_wire_layer M5
set clock_cluster_size 20
set clock_cluster_diameter 40
set ram_clock_buffer BUFx12f_ASAP7_75t_SL
set ram_clock_lead 2
set ram_clock_delay_buffer BUFx2_ASAP7_75t_R
set ram_clock_max_lead 70
set ram_clock_rounds 4
set hold_margin_ps 10
# Slew margin of the electrical repair at placement and global route, in
# percent of the limit. Extraction read one buffer's 111 loads at 365 ps at FF
# against 320 ps where the placement estimate had them under the limit (run
# 44), and the routed ECO repair with a 5% margin still left five pins at 337
# to 340 ps (run 44, ECO repair attempt 3).
set repair_slew_margin 20
set hold_buffer_pattern hold*
set hold_buffer_limit 0.10

# routing
set min_routing_layer M2
set max_routing_layer M6
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
