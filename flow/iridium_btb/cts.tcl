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

# clock tree
# The partitions' clk pins stay on the net. Their timing views carry the
# partition's own insertion as a clock tree path, which the tree builder
# balances against the top's flops.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# region table clocks on the register tree
hang_ram_clocks $ram_pins

# legal tree
set legalize_displacement {100 90}
join_bands
detailed_placement -max_displacement $legalize_displacement

# port budgets from the built tree
set ::clock_tree_built 1
apply_constraints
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
