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
# Slew margin of the electrical repair, in percent of the limit. Placement
# and global route repair on estimated wires; extraction then read one
# buffer's 111 loads at 365 ps at FF against 320 ps (partition, run 44), and
# a 5% margin here left five new nets at 337 to 340 ps after extraction.
set eco_slew_margin 15
# Cells within this distance (um) of a new or resized cell, beside it in its
# row or the rows next to it, have their nets routed again too. The
# incremental route of the partition (run 44) stopped three times on a
# capture flop's D pin without an access point (DRT-1231), on a net that the
# repair had not touched; the router keeps an old wire's pin access.
set eco_neighbour_x 2.0
set eco_neighbour_rows 1
# reach (um) around a pin that an earlier attempt found without an access
# point
set eco_access_reach 5.0

# an instance's signal pins and their nets, in pin order
proc pin_nets {inst} {
  set pairs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pairs [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pairs
}

# A cell's threshold-voltage flavours share one footprint and pin layout
# (eco.tcl), so a swap between them keeps the cell's place and wires.
proc vt_base {name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $name {} base
  return $base
}

set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/eco.odb
# Fill out and the global router in incremental mode before any timing, then
# parasitics estimated from the placement, then the extracted ones read over
# them. With the SPEF alone the resizer had no estimate for a net that it
# made or changed ("EST-0027 no estimated parasitics. Using wire load
# models"), so it timed such a net without its wire: in run 59 it split a
# slow net of the top with two BUFx2 repeaters, one of which then drove
# 168 um of wire, and sign-off read 338.9 ps of slew at the next one's input
# against 320 ps. The SPEF read after the estimate replaces it on every net
# that the repair leaves alone. An estimate made before remove_fillers
# stopped the partition's repair at its first command (EST-0104, inconsistent
# parasitics state, run 60), so both come first here.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
set spef_prefix $::env(BUILD_DIR)/eco/$design
foreach corner [sta::scenes] {
  read_spef -corner $corner ${spef_prefix}_$corner.spef
}
apply_constraints
puts "before the repair, SDC read after the parasitics:"
report_corners

set block [ord::get_db_block]
# masters and pin connections before the repair
set before [dict create]
set before_nets [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set before_nets [$inst getName] [pin_nets $inst]
}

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

# electrical repair on the read parasitics, every corner
repair_design -slew_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $setup_margin_ps
repair_timing -setup -setup_margin $setup_margin_ps -skip_gate_cloning -skip_buffer_removal

puts "after the repair, on the read parasitics:"
report_corners

# New and resized cells are placed and their nets routed again. A swap to
# another threshold-voltage flavour keeps the cell's place and wires, so
# its nets and neighbours keep their wires and extracted parasitics: in
# run 57 the top's repair counted 45 such swaps among its 72 resized cells,
# sent 1,899 nets with their neighbours' back to the router, and ended
# 14.1 ps worse than it had read before the route (-44.2 against -30.1 ps).
# A cell whose pins the repair swapped keeps its place, and the nets of
# those pins are routed again.
set changed {}
set flavoured 0
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[dict get $before $name] ne $master} {
    if {[vt_base [dict get $before $name]] eq [vt_base $master]} {
      incr flavoured
      if {[dict get $before_nets $name] ne [pin_nets $inst]} {
        lappend rewired $inst
      }
    } else {
      lappend changed $inst
    }
  } elseif {[dict get $before_nets $name] ne [pin_nets $inst]} {
    lappend rewired $inst
  }
}
puts "eco repair: [llength $changed] cells added or resized, $flavoured swapped to another Vt in place, [llength $rewired] with pins on other nets"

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
# A level may let a cell move further (the top's repair buffers can stand
# on a route across a partition: run 52's wire15840 found no site within the
# placer's default reach).
if {[info exists legalize_displacement]} {
  detailed_placement -max_displacement $legalize_displacement
} else {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets on their pins are routed again; on a rewired cell, the nets of
# the pins whose net changed
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach inst $rewired {
  set old [dict get $before_nets [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    set was [expr {[dict exists $old $pin] ? [dict get $old $pin] : ""}]
    set now [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$was eq $now} {
      continue
    }
    foreach name [list $was $now] {
      set other [expr {$name eq "" ? "NULL" : [$block findNet $name]}]
      if {$other ne "NULL" && ![$other isSpecial]} {
        dict set nets $name $other
      }
    }
  }
}
# and the nets of the cells beside them
set units [$block getDbUnitsPerMicron]
set reach_x [expr {round($eco_neighbour_x * $units)}]
set row_height [[lindex [$block getRows] 0] getSite]
set reach_y [expr {[$row_height getHeight] * $eco_neighbour_rows}]
set neighbours 0
# cells binned by 10 um columns, for the search
set bin [expr {10 * $units}]
set bins [dict create]
foreach other [$block getInsts] {
  if {[[$other getMaster] isBlock] || [[$other getMaster] getType] ne "CORE"} {
    continue
  }
  set near [$other getBBox]
  for {set column [expr {[$near xMin] / $bin}]} {$column <= [$near xMax] / $bin} {incr column} {
    dict lappend bins $column $other
  }
}
# the signal nets of the cells within reach of a cell, into the dict nets
proc add_nets_near {inst reach_x reach_y} {
  upvar 1 bins bins bin bin nets nets
  set added 0
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach_x}]
  set x1 [expr {[$box xMax] + $reach_x}]
  set y0 [expr {[$box yMin] - $reach_y}]
  set y1 [expr {[$box yMax] + $reach_y}]
  for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
    if {![dict exists $bins $column]} {
      continue
    }
    foreach other [dict get $bins $column] {
      set near [$other getBBox]
      if {[$near xMax] <= $x0 || [$near xMin] >= $x1 || [$near yMax] <= $y0 || [$near yMin] >= $y1} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        if {![dict exists $nets [$net getName]]} {
          dict set nets [$net getName] $net
          incr added
        }
      }
    }
  }
  return $added
}
foreach inst $changed {
  incr neighbours [add_nets_near $inst $reach_x $reach_y]
}
puts "eco repair: $neighbours nets of neighbouring cells routed again"

# Pins that an earlier attempt of this step found without an access point
# (DRT-1231): their nets are routed again as well. The neighbours above did
# not include the partition's capture flop of run 44, which stood away from
# every changed cell.
set access_file $::env(BUILD_DIR)/eco/access_pins.txt
set access_pins {}
if {[file exists $access_file]} {
  set handle [open $access_file]
  set access_pins [split [string trim [read $handle]] "\n"]
  close $handle
}
# The second attempt on run 44 stopped on the next capture flop of the same
# column, 1 um from the first, so the nets of the cells around each recorded
# pin go too.
set access_nets 0
foreach name $access_pins {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 33 "pin $name of an earlier attempt is not in the design"
  }
  set reach [expr {round($eco_access_reach * $units)}]
  incr access_nets [add_nets_near [$iterm getInst] $reach $reach]
}
puts "eco repair: [llength $access_pins] pins of earlier attempts without an access point, $access_nets nets around them"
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
# A pin left without an access point stops the router. The pin is recorded
# for the next attempt, which the flow starts (ECO_ATTEMPTS).
# The router's error carries only its number, so its output is kept to find
# the pin.
set router_log $::env(BUILD_DIR)/reports/eco_route.log
if {[catch {tee -file $router_log [list detailed_route -output_drc $violations -verbose 1]} message]} {
  set handle [open $router_log]
  set text [read $handle]
  close $handle
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    if {$pin ni $access_pins} {
      set handle [open $access_file a]
      puts $handle $pin
      close $handle
      puts "eco repair: $pin recorded for the next attempt"
    }
  }
  error $message
}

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
