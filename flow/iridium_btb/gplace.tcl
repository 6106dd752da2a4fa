# iridium_btb global placement: bands, scan stitch, pins, buffer trees, timing-driven placement

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/iridium_btb/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/fanout.tcl
source $flow_dir/iridium_btb/bands.tcl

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

# bands between the core's edges and the partitions
set block [ord::get_db_block]
set core [$block getCoreArea]
set bank_bottom [$core yMax]
set bank_top [$core yMin]
foreach bank [get_cells $bank_pattern] {
  set box [[$block findInst [get_full_name $bank]] getBBox]
  set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
  set bank_top [expr {max($bank_top, [$box yMax])}]
}
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]
set south_box [list $west [ord::dbu_to_microns [$core yMin]] $east [expr {[ord::dbu_to_microns $bank_bottom] - $macro_halo}]]
set north_box [list $west [expr {[ord::dbu_to_microns $bank_top] + $macro_halo}] $east [ord::dbu_to_microns [$core yMax]]]
band_regions [list south $south_box $south_modules north $north_box $north_modules] \
  [list north $north_ports] [list north $north_pins south $south_pins]

# first placement, pins free
global_placement -skip_io -density $place_density

# scan chains by location
source $flow_dir/scan/stitch.tcl

# pins by the placed cells
source $flow_dir/iridium_btb/pins.tcl

# A buffer at each port's pin, so that repair buffers the wire inside.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
place_port_buffers

# buffer trees for the scan enable, resets and wide selects
buffer_high_fanout $fanout_limit $fanout_leaf_buffer $fanout_trunk_buffer $fanout_leaf $fanout_branch
global_connect
join_bands

# timing-driven placement
# The timing-driven passes size and buffer only virtually here: a buffer
# they kept would join no band and be pushed out of it.
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0

# checks
estimate_parasitics -placement
check_constraints
check_supplies

write_db $::env(BUILD_DIR)/gplace.odb
report_stage gplace 1
