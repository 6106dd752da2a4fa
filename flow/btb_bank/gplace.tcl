# btb_bank global placement: scan stitch, pins, buffer trees, timing-driven placement

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/btb_bank/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/fanout.tcl

load_design $::env(BUILD_DIR)/power.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# macros and supply grid
# check_power_grid fails on a placed cell that is not yet on its row, so the
# grid is checked while only macros, taps and endcaps are placed.
check_macros
check_power_grid -net VDD
check_power_grid -net VSS

# ABC's buffers go, so that repair buffers by the placed wires.
remove_buffers

# first placement, pins free
global_placement -skip_io -density $place_density

# scan chains by location
source $flow_dir/scan/stitch.tcl

# pins by the placed cells
source $flow_dir/btb_bank/pins.tcl

# buffer trees for the scan enable, the reset and wide selects
buffer_high_fanout $fanout_limit $fanout_leaf_buffer $fanout_trunk_buffer $fanout_leaf $fanout_branch
global_connect

# timing-driven placement
# Not routability-driven: its congestion estimate flags the SRAM pin edges,
# which global routing passes without overflow, and the extra spreading
# costs wire length and slack.
global_placement -density $place_density -timing_driven

# The buffers that the timing-driven passes add have no supply yet.
global_connect

# checks
estimate_parasitics -placement
check_constraints
check_supplies

write_db $::env(BUILD_DIR)/gplace.odb
report_stage gplace 1
