# ECO on the routed database, second step: hold buffers, setup sizing and
# clock leaf sizing, placed and routed incrementally
#
# The first step (eco.tcl) swaps threshold voltages on its own extracted
# parasitics. Its timing counted the port budgets from the register nearest
# to the mean clock arrival found before extraction, as the SDC was read
# when the database was loaded. Sign-off reads the SDC with the parasitics
# loaded, and saw hold at FF 12 ps worse on the update inputs (run 41: -1.3 ps
# in the stage, -13.4 ps at sign-off). Here the SDC is read again after the
# first step's SPEF, which the swaps leave valid, since they change no wire.
#
# The resizer works on the read SPEF, with the global router in incremental
# mode: new and resized cells are then placed with every other cell locked,
# the nets on their pins lose their wires and get new guides, and the
# detailed router routes them beside the rest. Buffer removal is left out:
# on read parasitics it stops the resizer (signal 11 in stitchTrees).

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl

# settings of this step
# Hold margin at FF. It covers the port-budget register's choice at sign-off,
# and flat timing, whose mean arrival counts the partitions' registers too:
# with 5 ps an update input read -0.3 ps in shift there (S33).
set eco_hold_margin_ps 10
# Clock pins' slew limit is 60 ps at TT; at SS the slews read 15% higher
# (69.9 ps at SS against 60.7 ps at TT on the top's worst leaf, run 41).
set eco_clock_slew_ss_ps 64
set eco_clock_buffer BUFx12f_ASAP7_75t_SL
set eco_route_threads 10

set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/eco.odb
set spef_prefix $::env(BUILD_DIR)/eco/$design
foreach corner [sta::scenes] {
  read_spef -corner $corner ${spef_prefix}_$corner.spef
}
apply_constraints
puts "before the repair, SDC read after the parasitics:"
report_corners

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# clock leaves whose sink pins exceed the slew setting at SS get a larger
# driver
set leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $eco_clock_slew_ss_ps} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set upsized 0
foreach name [dict keys $leaves] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $eco_clock_buffer} {
    puts "eco repair: clock driver $name [[$inst getMaster] getName] -> $eco_clock_buffer"
    $inst swapMaster [[ord::get_db] findMaster $eco_clock_buffer]
    incr upsized
  }
}
puts "eco repair: $upsized clock drivers up a size"

repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $setup_margin_ps
repair_timing -setup -setup_margin $setup_margin_ps -skip_gate_cloning -skip_buffer_removal

puts "after the repair, on the read parasitics:"
report_corners

# new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco repair: [llength $changed] cells added or resized"

# placement of those cells alone; at a level with band regions the new
# cells first join the band that they stand in, since the placer keeps every
# cell outside a group out of the regions
if {[file exists $flow_dir/$design/bands.tcl]} {
  source $flow_dir/$design/bands.tcl
  join_bands
}
set moved [dict create]
foreach inst $changed {
  dict set moved $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $moved $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets on their pins are routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco repair: wires removed from $destroyed of [dict size $nets] nets"
global_route -end_incremental
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set violations $::env(BUILD_DIR)/reports/eco_route_drc.rpt
# The detailed router's result depends on its thread count. Run 42 routed on
# ten threads and left one marker after 60 passes; on four threads three
# markers stood after 16 passes, when that run was stopped.
set_thread_count $eco_route_threads
detailed_route -output_drc $violations -verbose 1

# fill, as the route stage places it
place_fill $fill_cells
check_placement -verbose
global_connect

# A level may leave a stated number of router markers to sign-off
# (ROUTE_MARKER_LIMIT), as the route stage does.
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
  # kept for a look, as the route stage keeps route_failed.odb
  write_db $::env(BUILD_DIR)/eco_failed.odb
  utl::error FLW 28 $message
}
check_supplies

write_db $::env(BUILD_DIR)/eco.odb
report_stage eco_repair
