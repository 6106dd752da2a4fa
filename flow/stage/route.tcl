# detailed route: routing, antennas, fill

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl

set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/groute.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
if {![grt::have_routes]} {
  utl::error FLW 20 "groute.odb holds no global routes"
}

# detailed route, on the layers of set_routing_layers and FLOW_THREADS threads
set violations $::env(BUILD_DIR)/reports/route_drc.rpt
detailed_route -output_drc $violations -verbose 1

# antennas
# ASAP7's technology LEF has no antenna rules and the kit no diode cell, so
# the check can only come out clean and there is nothing to repair with.
check_antennas -report_file $::env(BUILD_DIR)/reports/antennas.rpt

# fill
# A gap takes the filler of its neighbours' threshold voltage, so the
# settings' fill cells are taken in every Vt of the kit.
set fillers {}
foreach vt $kit_vts {
  foreach cell $fill_cells {
    lappend fillers [string map [list _ASAP7_75t_$primary_tag _ASAP7_75t_[vt_tag $vt]] $cell]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# checks
check_routing $violations
check_supplies

write_db $::env(BUILD_DIR)/route.odb
report_stage route
