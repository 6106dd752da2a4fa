# iridium_btb placement: electrical and setup repair, legalisation

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/iridium_btb/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/iridium_btb/bands.tcl
source $flow_dir/iridium_btb/repeaters.tcl

load_design $::env(BUILD_DIR)/gplace.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# electrical repair
# The partitions' abstract pins carry no slew limit, so repair would leave
# a long wire to them unbuffered, and setup repair removed the buffers that
# the length limit gave: run 15 reached u_bank2/req_op with 976 ps of slew.
# The flow sets a slew limit of its own, and setup repair keeps buffers.
set_max_transition $max_slew_ps [current_design]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
join_bands
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring

# spine repeaters
# Repair's chains on the partition pins' nets give way to repeaters on the
# spine. Later setup repair keeps every buffer (repair_setup_options).
set west [[$block findInst u_bank0] getBBox]
set east [[$block findInst u_bank1] getBBox]
set south [[$block findInst u_bank2] getBBox]
set spine_x [expr {([$west xMax] + [$east xMin]) / 2.0 / [$block getDbUnitsPerMicron]}]
set spine_low [expr {[$south yMin] / double([$block getDbUnitsPerMicron]) + 1.0}]
set spine_high [expr {[$west yMax] / double([$block getDbUnitsPerMicron]) - 1.0}]
plan_spine_repeaters $bank_pattern $repeater_skip_pins $spine_x $spine_low $spine_high \
  $repeater_spacing $repeater_cell $repeater_beside_cell
join_bands
global_connect
detailed_placement -max_displacement $legalize_displacement

# setup repair, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal
join_bands
detailed_placement -max_displacement $legalize_displacement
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
