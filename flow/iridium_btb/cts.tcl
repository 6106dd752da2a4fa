# iridium_btb clock tree: register tree with the partitions, region table clocks, setup and hold repair

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/iridium_btb/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/iridium_btb/bands.tcl

load_design $::env(BUILD_DIR)/place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# region table clock pins off the clock net
source $flow_dir/clock/rams.tcl
set ram_pins [ram_clock_pins $macro_masters]
foreach pin $ram_pins {
  $pin disconnect
}

# clock trunk and register groups (trunk.tcl, settings in setup.tcl)
source $flow_dir/clock/trunk.tcl
set band_roots [build_trunk]

# the register trees under the trunk, one per band and large group
clock_tree_synthesis -clk_nets $band_roots -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
# the tree builder moved the north branch's last buffer 58 um east, off
# the spine (run 50): the trunk's buffers go back to their planned places
restore_trunk

# region table clocks on the register tree
hang_ram_clocks $ram_pins

# legal tree
join_bands
detailed_placement -max_displacement $legalize_displacement

# port budgets from the built tree
set ::clock_tree_built 1
apply_constraints
balance_trunk
balance_ram_clocks $ram_pins
set_max_transition $max_slew_ps [current_design]
estimate_parasitics -placement
report_clock_tree
report_register_latency
report_corners

# setup and hold repair
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ps
join_bands
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose
global_connect

# checks
estimate_parasitics -placement
report_corners
check_constraints
check_supplies
report_register_latency
check_vt_share SLVT $slvt_limit
check_hold_buffers $hold_buffer_limit

write_db $::env(BUILD_DIR)/cts.odb
report_stage cts 1
