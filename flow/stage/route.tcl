# detailed route: routing, antennas, fill, repair of the router's last markers
#
# A route that its checks stop is kept as route_failed.odb, after fill. With
# ROUTE_RESUME=1 the stage starts from that database instead of routing from
# groute.odb again, and goes on with the marker repair.

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl

set ::clock_tree_built 1
set resume [expr {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME) eq "1"}]
set violations $::env(BUILD_DIR)/reports/route_drc.rpt
if {$resume} {
  load_design $::env(BUILD_DIR)/route_failed.odb
} else {
  load_design $::env(BUILD_DIR)/groute.odb
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
if {![grt::have_routes]} {
  utl::error FLW 20 "the database holds no global routes"
}

if {!$resume} {
  # detailed route, on the layers of set_routing_layers and FLOW_THREADS threads
  detailed_route -output_drc $violations -verbose 1

  # antennas
  # ASAP7's technology LEF has no antenna rules and the kit no diode cell, so
  # the check can only come out clean and there is nothing to repair with.
  check_antennas -report_file $::env(BUILD_DIR)/reports/antennas.rpt

  # fill
  place_fill $fill_cells
  check_placement -verbose
  global_connect
}

# Markers that the router's last pass leaves: the nets they name lose their
# wires, an obstruction on the marker's layer covers the marker 0.1 um wider
# on each side, and the router routes those nets again beside the rest. The
# obstructions go once it ends. The top's first route (run 41) ended after 64
# passes on one M6 short, where req_tag[65] ran 15 nm into u_bank1's edge.
# Net names keep the report's escaped brackets, as the database has them.
proc router_markers {report} {
  set markers {}
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach {- sources layer_box} [regexp -all -inline -line \
      {^violation type: .*\n\s+srcs: (.*)\n\s+bbox = (.*)$} $text] {
    if {![regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
          [string trim $layer_box] -> x0 y0 x1 y1 layer]} {
      utl::error FLW 25 "$report: marker box not understood: $layer_box"
    }
    set nets [lmap {- name} [regexp -all -inline {(?:^|\s)net:(\S+)} $sources] {set name}]
    lappend markers [list $layer $x0 $y0 $x1 $y1 $nets]
  }
  return $markers
}

# rounds of repair (ROUTE_REPAIR_ROUNDS, default 2)
set route_repair_rounds [expr {[info exists ::env(ROUTE_REPAIR_ROUNDS)] && $::env(ROUTE_REPAIR_ROUNDS) ne "" ? $::env(ROUTE_REPAIR_ROUNDS) : 2}]
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  set markers [router_markers $violations]
  if {![llength $markers]} {
    break
  }
  set block [ord::get_db_block]
  set obstructions {}
  set rerouted {}
  foreach marker $markers {
    lassign $marker layer x0 y0 x1 y1 nets
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING"} {
      lappend obstructions [odb::dbObstruction_create $block $tech_layer \
        [ord::microns_to_dbu [expr {$x0 - 0.1}]] [ord::microns_to_dbu [expr {$y0 - 0.1}]] \
        [ord::microns_to_dbu [expr {$x1 + 0.1}]] [ord::microns_to_dbu [expr {$y1 + 0.1}]]]
    }
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 27 "$violations: no net $name in the database"
      }
      if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      dict set rerouted [$net getName] 1
    }
  }
  puts "route repair $round: [llength $markers] markers, [dict size $rerouted] nets routed again: [dict keys $rerouted]"
  if {![dict size $rerouted]} {
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    break
  }
  detailed_route -output_drc $violations -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  check_placement -verbose
  global_connect
}

# checks; a routed database that fails them is kept for a look, or to resume.
# A level may leave a stated number of router markers to sign-off
# (ROUTE_MARKER_LIMIT), which then judges them; the stage fails above it.
set marker_limit [expr {[info exists ::env(ROUTE_MARKER_LIMIT)] && $::env(ROUTE_MARKER_LIMIT) ne "" ? $::env(ROUTE_MARKER_LIMIT) : 0}]
set marker_count [llength [router_markers $violations]]
if {$marker_count > 0 && $marker_count <= $marker_limit} {
  puts "routing: $marker_count router markers left to sign-off, at most $marker_limit"
  foreach marker [router_markers $violations] {
    puts "routing: marker on [lindex $marker 0] at [lrange $marker 1 4], nets [lindex $marker 5]"
  }
} elseif {[catch {check_routing $violations} message]} {
  write_db $::env(BUILD_DIR)/route_failed.odb
  utl::error FLW 26 $message
}
check_supplies

write_db $::env(BUILD_DIR)/route.odb
report_stage route
