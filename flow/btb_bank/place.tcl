# btb_bank placement: electrical and setup repair, legalisation

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/btb_bank/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl

load_design $::env(BUILD_DIR)/gplace.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# electrical repair
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin
detailed_placement
optimize_mirroring

# setup repair, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement
check_placement -verbose
global_connect

# checks
estimate_parasitics -placement
check_constraints
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_vt_share SLVT $slvt_limit

write_db $::env(BUILD_DIR)/place.odb
report_stage place 1
