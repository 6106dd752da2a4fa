# btb_bank clock tree: register tree, SRAM clocks, setup and hold repair at both corners

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/btb_bank/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl

load_design $::env(BUILD_DIR)/place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, balanced
# apart from the flops. They are hung on the register tree afterwards.
source $flow_dir/clock/rams.tcl
set ram_pins [ram_clock_pins $macro_masters]
foreach pin $ram_pins {
  $pin disconnect
}

# clock tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# SRAM clocks on the register tree
hang_ram_clocks $ram_pins

# legal tree
detailed_placement

# port budgets from the built tree
set ::clock_tree_built 1
apply_constraints
balance_ram_clocks $ram_pins
estimate_parasitics -placement
report_clock_tree
report_register_latency
report_corners

# setup and hold repair
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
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
