# hand-off: database, DEF, netlist, SPEF per corner, GDS and final report

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/views.tcl

set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/$::env(FINAL_FROM).odb
set final $::env(BUILD_DIR)/final
file mkdir $final

# database, DEF and netlist
# The database and DEF are written before extraction, which drops the
# router's patches.
global_connect
write_db $final/$design.odb
write_def $final/$design.def
write_netlist $final/$design.v

# parasitics
extract_corners $final/$design

# report
set file $::env(BUILD_DIR)/reports/final.rpt
tee -file $file {report_corners}
tee -file $file -append {report_clock_tree}
tee -file $file -append {report_register_latency}
tee -file $file -append {report_design_area}
tee -file $file -append {report_instance_count}

# utilization of the core by cells, taps and SRAMs, fill aside
set block [ord::get_db_block]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
tee -file $file -append [list puts [format "utilization without fill: %.1f%% of %.0f um2" \
  [expr {100 * $used / $core_area}] [expr {$core_area / [$block getDbUnitsPerMicron] ** 2}]]]
tee -file $file -append [list check_vt_share SLVT $slvt_limit]
tee -file $file -append [list check_hold_buffers $hold_buffer_limit]
# Router markers that the level leaves to sign-off (ROUTE_MARKER_LIMIT, as
# in the route stage) are counted; more fail the stage.
proc check_routing_within {report limit} {
  if {[catch {check_routing $report} message]} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    if {$count == 0 || $count > $limit} {
      error $message
    }
    puts "routing: $count router markers left to sign-off, at most $limit"
  }
}
set marker_limit [expr {[info exists ::env(ROUTE_MARKER_LIMIT)] && $::env(ROUTE_MARKER_LIMIT) ne "" ? $::env(ROUTE_MARKER_LIMIT) : 0}]
tee -file $file -append [list check_routing_within $::env(BUILD_DIR)/reports/route_drc.rpt $marker_limit]
tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 10 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
tee -file $file -append -quiet {report_checks -path_delay min -group_path_count 10 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# GDS
write_gds $final/$design.def $final/$design.gds
