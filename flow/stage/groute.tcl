# global route: routing without overflow, repair on its parasitics

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl

set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/cts.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# layer capacity held back from global routing
# Detailed routing of run 13's guides left most markers on M2 (end-of-line
# keep-out, spacing, shorts between pins), so M2 and M3 keep more room. A
# level's setup may set its own.
if {![info exists groute_adjustments]} {
  set groute_adjustments [list M2 0.50 M3 0.35 M4-$max_routing_layer 0.15]
}
foreach {layers adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# global route
# Without -allow_congestion, global_route stops with an error on overflow. A
# level may leave a stated number of congested gcells to the detailed router
# (GROUTE_CONGESTED_LIMIT), and the stage fails above it.
set congestion $::env(BUILD_DIR)/reports/congestion.rpt
set congested_limit [expr {[info exists ::env(GROUTE_CONGESTED_LIMIT)] && $::env(GROUTE_CONGESTED_LIMIT) ne "" ? $::env(GROUTE_CONGESTED_LIMIT) : 0}]
# The router writes the congestion report only when overflow is left (run
# 46 left none, and the stage stopped on the missing file), so the total
# overflow is read from its final congestion table as well.
if {$congested_limit > 0} {
  file delete -force $congestion
  set router_log $::env(BUILD_DIR)/reports/global_route.log
  tee -file $router_log [list global_route -congestion_report_file $congestion -verbose -allow_congestion]
  set handle [open $router_log]
  set text [read $handle]
  close $handle
  if {![regexp {Final congestion report:.*\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
    utl::error FLW 34 "no final congestion table in the global router's output ($router_log)"
  }
  if {[file exists $congestion]} {
    set handle [open $congestion]
    set congested [regexp -all -line {^violation type:} [read $handle]]
    close $handle
  } elseif {$overflow == 0} {
    set congested 0
  } else {
    utl::error FLW 35 "global route left $overflow overflow and wrote no congestion report"
  }
  puts "global route: total overflow $overflow, $congested congested gcells, at most $congested_limit"
  if {$congested > $congested_limit} {
    utl::error FLW 21 "global route left $congested congested gcells, over $congested_limit"
  }
} else {
  global_route -congestion_report_file $congestion -verbose
}
estimate_parasitics -global_routing
report_corners

# repair on the routed parasitics; a level may keep a slew margin
if {[info exists repair_slew_margin]} {
  repair_design -slew_margin $repair_slew_margin
} else {
  repair_design
}
if {![info exists repair_setup_options]} {
  set repair_setup_options {}
}
repair_timing -setup -setup_margin $setup_margin_ps {*}$repair_setup_options
repair_timing -hold -hold_margin $hold_margin_ps
global_route -start_incremental
if {[llength [[ord::get_db_block] getRegions]] > 0} {
  # the top's band regions take the new buffers that stand in them
  source $flow_dir/iridium_btb/bands.tcl
  join_bands
}
if {[info exists legalize_displacement]} {
  detailed_placement -max_displacement $legalize_displacement
} else {
  detailed_placement
}
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose
global_connect

# checks
estimate_parasitics -global_routing
report_corners
report_clock_tree
check_constraints
check_supplies
check_vt_share SLVT $slvt_limit
check_hold_buffers $hold_buffer_limit

write_db $::env(BUILD_DIR)/groute.odb
report_stage groute 1
