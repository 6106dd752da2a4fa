# iridium_btb placement: global placement, scan stitch, repair, legalisation

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/iridium_btb/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl

load_design $::env(BUILD_DIR)/power.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# ABC's buffers go, so that repair buffers by the placed wires.
remove_buffers

# first placement, pins free
global_placement -skip_io -density $place_density

# scan chains by location
source $flow_dir/scan/stitch.tcl

# pins by the placed cells
source $flow_dir/iridium_btb/pins.tcl

# timing-driven placement
global_placement -density $place_density -timing_driven -routability_driven

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# setup repair, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement
check_placement -verbose

write_db $::env(BUILD_DIR)/place.odb
estimate_parasitics -placement
report_stage place 1
