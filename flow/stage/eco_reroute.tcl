# ECO on the routed database, last step: nets routed again on the upper
# layers
#
# The detailed router puts long vertical nets mostly on M3, whose resistance
# (36 ohm/um in the kit's layer table) is three times M7's (12.5 ohm/um).
# Two kinds of net are taken from the repaired and Vt-swapped database:
# - nets with a pin whose slew at any corner exceeds eco_reroute_slew_ps;
# - nets whose pins span more than eco_reroute_span_um, on a path whose
#   setup slack at SS is below the level's setup margin.
# Their wires are removed, the global router gives them guides on the layers
# of eco_reroute_layers alone (from the pins up by vias), and the detailed
# router routes them beside the rest. No cell moves or changes, so the other
# nets keep their wires.
#
# The global router routes only nets without wires, and takes the clock
# layer range for a net of clock type: the chosen nets are marked as clock
# nets for the global route and set back to their own type before the
# detailed route.
#
# The session reads the parasitics that the last Vt-swap round extracted
# from the same wires (build/<level>/eco), since an extraction here would
# drop the router's patches from the database that this stage writes.

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl

# settings of this step
# Slew at which a net is taken: 85% of the kit cells' 320 ps limit, the
# margin of the ECO repair (eco_slew_margin in eco_repair.tcl).
set eco_reroute_slew_ps 272
set eco_reroute_span_um 40
set eco_reroute_layers M5-$max_routing_layer
set eco_reroute_threads 8

set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/eco.odb
set spef_prefix $::env(BUILD_DIR)/eco/$design
foreach corner [sta::scenes] {
  read_spef -corner $corner ${spef_prefix}_$corner.spef
}
apply_constraints
puts "before the reroute:"
report_corners
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the chosen nets, by name, with the reason for each
set chosen [dict create]
proc choose {net reason} {
  upvar 1 chosen chosen
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || $db_net eq ""} {
    utl::error FLW 38 "net [get_full_name $net] has no database net"
  }
  if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} {
    return
  }
  dict lappend chosen [$db_net getName] $reason
}

# slew
set slews 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $eco_reroute_slew_ps} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      choose $net [format "slew %.1f ps at %s" $slew [get_full_name $pin]]
      incr slews
    }
  }
}
puts "eco reroute: $slews pins over $eco_reroute_slew_ps ps of slew"

# span of a net's pins, in um
proc pin_span {net} {
  set db_net [sta::sta_to_db_net $net]
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$db_net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::units}
}

# setup: the long nets of the paths below the margin at SS, from the launch
# register to the endpoint
set paths [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $setup_margin_ps]
foreach path_end $paths {
  set endpoint [get_full_name [$path_end pin]]
  set slack [sta::time_sta_ui [$path_end slack]]
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver] || [$pin is_top_level_port]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [pin_span $net] > $eco_reroute_span_um} {
      choose $net [format "%.1f um on the path to %s, %.1f ps" [pin_span $net] $endpoint $slack]
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq ""} {
      utl::error FLW 37 "[get_full_name $pin] on the path to $endpoint has no database instance"
    }
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      break
    }
  }
}
puts "eco reroute: [llength $paths] endpoints below $setup_margin_ps ps of setup at SS"

# wire length of a net by layer, from its wire or its guides
proc layer_lengths {db_net kind} {
  set lengths [dict create]
  if {$kind eq "guides"} {
    foreach guide [$db_net getGuides] {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
  } else {
    tee -variable text -quiet [list report_wire_length -net [$db_net getName] -detailed_route -verbose]
    foreach {line layer um} [regexp -all -inline -line {Layer (\S+)\s*:\s*([0-9.]+)um} $text] {
      dict set lengths $layer [expr {round($um * $::units)}]
    }
  }
  set parts {}
  dict for {layer length} $lengths {
    if {$length > 0} {
      lappend parts [format "%s %.1f" $layer [expr {double($length) / $::units}]]
    }
  }
  return [join $parts ", "]
}

if {![dict size $chosen]} {
  puts "eco reroute: no net to route again"
  write_db $::env(BUILD_DIR)/eco_reroute.odb
  report_stage eco_reroute
  exit
}
dict for {name reasons} $chosen {
  puts "eco reroute: $name ([layer_lengths [$block findNet $name] wire] um): [join $reasons {; }]"
}

# global route of the chosen nets on the upper layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $eco_reroute_layers
if {[info exists groute_adjustments]} {
  foreach {layers adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}
dict for {name reasons} $chosen {
  set db_net [$block findNet $name]
  if {[$db_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$db_net getWire]
  }
  $db_net setSigType CLOCK
}
set router_log $::env(BUILD_DIR)/reports/eco_reroute_groute.log
tee -file $router_log {global_route -verbose}
set handle [open $router_log]
set text [read $handle]
close $handle
if {![regexp {Routed nets: (\d+)} $text -> routed] || $routed != [dict size $chosen]} {
  utl::error FLW 36 "the global router routed [expr {[info exists routed] ? $routed : {no}}] nets, not the [dict size $chosen] chosen"
}
dict for {name reasons} $chosen {
  set db_net [$block findNet $name]
  $db_net setSigType SIGNAL
  puts "eco reroute: $name guides [layer_lengths $db_net guides] um"
}

# detailed route beside the other nets' wires
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_thread_count $eco_reroute_threads
set violations $::env(BUILD_DIR)/reports/eco_reroute_drc.rpt
detailed_route -output_drc $violations -verbose 1
dict for {name reasons} $chosen {
  puts "eco reroute: $name routed ([layer_lengths [$block findNet $name] wire] um)"
}

# router markers as the route stage leaves them (ROUTE_MARKER_LIMIT)
set marker_limit [expr {[info exists ::env(ROUTE_MARKER_LIMIT)] && $::env(ROUTE_MARKER_LIMIT) ne "" ? $::env(ROUTE_MARKER_LIMIT) : 0}]
set handle [open $violations]
set markers [regexp -all -line {^violation type: } [read $handle]]
close $handle
if {$markers > 0 && $markers <= $marker_limit} {
  puts "routing: $markers router markers left to sign-off, at most $marker_limit"
  if {![design_is_routed]} {
    utl::error FLW 24 "signal nets left unrouted"
  }
} elseif {[catch {check_routing $violations} message]} {
  write_db $::env(BUILD_DIR)/eco_reroute_failed.odb
  utl::error FLW 28 $message
}
check_supplies

write_db $::env(BUILD_DIR)/eco_reroute.odb
report_stage eco_reroute
