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
# The region tables stand 100 um either side of the spine, with the band's
# logic between them. Next to the spine (2 um) they left its head as the only
# way from the logic to the spine (58,928 global-route overflow, run 34), and
# 20 um away the east table still walled off the arbiter, whose 765 nets to
# the spine and the fetch pins found only M6 over it (2,467 overflow, run 37).
set spine_gap 100.0
set bank_pattern {u_bank*}
set table_pattern {*u_region*u_macro}
set macro_orientations {u_bank0 R0 u_bank1 MY u_bank2 R0 u_bank3 MY *u_region0* MY *u_region1* R0}
set hor_pin_layers {M4 M6}
set fetch_pin_span 150.0
set update_pin_span 90.0
set ver_pin_layers {M5 M7}

# scan
set scan_chains 8
set scan_lockup 0

# power grid
set strap_pitch 5.4
# The M7 straps and M9 columns repeat 20 and 10 times over the 208.9 um
# between the west and east partitions' axes, so that the mirrored east
# copies meet them as the west copies do. At 10.8 and 21.6 um the nearest M7
# strap stood 3.9 um from an east copy's axis against 0.2 um from a west
# copy's, and the east copies read 2.11% static drop against 1.33% (S36 on
# run 42). M8 rows at 10.8 um halve the M7 run from the partitions' pins.
set upper_strap_pitch 10.445
set mesh_row_pitch 10.8
set mesh_column_pitch 20.89

# placement
# Quota, bus registers and MBIST in the south band, fetch, arbiter, update
# queue, prediction and region logic in the north band, with their copies of
# the core reset (north_*). The quota's count registers (counted_*) stand at
# the quota's end of the spine, so that the cycle that crosses the die has no
# arithmetic in it.
# rst_q, whose only loads are the MBIST sequencer's reset logic, joins the
# south band: placed in the spine beside rst_n's other loads, it left six
# repeaters between it and the quota's window registers (-63.5 ps, run 50).
set south_modules {u_quota.* u_regs.* u_mbist.* counted_* rst_q*}
set north_ports {lkp* pred*}
# partition input pins whose driving gates join a band
set north_pins {req_*}
set south_pins {cfg_* bist_*}
set north_modules {north_* u_arbiter.* u_update_queue.* u_prediction.* u_region_filter.* u_table0.* u_table1.*}
set place_density 0.55
# Repair puts repeaters of long nets on the Steiner route, which may cross a
# partition, so legalisation may move a cell up to half a partition (um).
set legalize_displacement {100 90}
set port_buffer BUFx4_ASAP7_75t_R
set max_wire_length 200
set max_slew_ps 250
set fanout_limit 48
set fanout_leaf_buffer BUFx4_ASAP7_75t_R
set fanout_trunk_buffer BUFx12f_ASAP7_75t_R
set fanout_leaf 16
set fanout_branch 8
# Sign-off picks the port budgets' register in its own session, and lkp1_ready
# read -1.3 ps there after a repair to zero (S33).
set setup_margin_ps 10
# Spine repeaters: about 0.4 ps/um on M3 and 0.3 ps/um on M5 with a BUFx12f
# every 60 to 100 um, against 1.1 ps/um for the BUFx4 chains of run 41.
set repeater_spacing 80.0
set repeater_cell BUFx12f_ASAP7_75t_SL
# The repeater beside a driving gate drives only the wire to the first spine
# repeater, 80 um at most. 288 of them stand beside the request muxes at the
# spine's north end, where BUFx12f cells took the cell density to 0.93 in
# 5 um bins and the router's passes stalled (run 54).
set repeater_beside_cell BUFx6f_ASAP7_75t_SL
set repeater_skip_pins {clk rst_n test_mode scan_*}
# Setup repair on the global route removed 242 buffers in run 41 and left a
# 273 um spine wire, so it keeps them at the top.
set repair_setup_options {-skip_buffer_removal}
set slvt_limit 0.32

# clock tree
# The tree starts at the south-west clk pin and runs up the spine. Buffers
# and wire estimates as in the partition, whose insertion the tree balances
# through the clock tree path of its timing views.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_min_layer M4
set clock_wire_layer M5
set clock_cluster_size 12
set clock_cluster_diameter 25
# clock trunk (trunk.tcl), in microns: from the south-west clk pin along the
# south band to the spine, up the spine to the middle of the east-west channel,
# then mirrored branches of 46 to 48 um segments to the partitions' clk pins
# (292.3 and 107.2 um) and on into the north and south bands
set clock_trunk {6 5 58 5 110 5 162 5 214.8 8 214.8 58 214.8 108 214.8 158 214.8 199.8}
set clock_branches {
  north {214.8 246 214.8 292.3 214.8 340 214.8 386}
  south {214.8 154 214.8 107.2 214.8 60 214.8 14}
}
set clock_pin_tap 1
set clock_trunk_buffer BUFx12f_ASAP7_75t_SL
set clock_trunk_tolerance 8.0
set clock_trunk_rounds 16
set clock_delay_step 14.0
# Register groups with roots of their own (trunk.tcl): bank_rst_n, the
# register in the spine between the bands, and table 0's capture registers,
# the only registers of the north band west of x = 190 um (run 49).
set clock_groups {
  spine {190 25 240 365}
  table0 {90 365 190 426}
}
set ram_clock_buffer BUFx12f_ASAP7_75t_SL
set ram_clock_lead 2
set ram_clock_delay_buffer BUFx2_ASAP7_75t_R
# The region tables' clocks come at most 10 ps ahead of the registers' mean.
# With the bands balanced to the partitions' shortest clock tree path
# (trunk.tcl), u_region0's clock (18 ps ahead at the tree, 433.4 ps at SS
# at sign-off) was the block's earliest sink in run 59, 101.3 ps before the
# partitions' latest (534.8 ps), against 100 ps of skew across both levels.
# The tables' read paths keep about 700 ps of setup there, and their address
# inputs gain what the clock loses (+13.5 ps at SS, the top's worst).
set ram_clock_max_lead 10
set ram_clock_rounds 4
set hold_margin_ps 10
set hold_buffer_pattern hold*
set hold_buffer_limit 0.10

# routing
set min_routing_layer M2
set max_routing_layer M7
# The spine's 11.8 um carry every partition's request and response wires on
# M3, M5 and M7, so the top holds back less of M2 and M3 than the partition,
# whose dense rows need the room for pin access.
set groute_adjustments {M2 0.40 M3 0.25 M4-M7 0.15}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
