# ECO on the routed database: threshold-voltage swaps
# A cell's three Vt flavours share one footprint and pin layout, so a swap
# needs no placement or routing change. The resizer cannot work here: on the
# stored guides it stops (RSZ-0074), and on extracted parasitics it crashes.

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/views.tcl

# ECO_FROM names the stage whose database the swaps start from: route, or
# eco for a second round on the repaired and routed database (flow.mk), whose
# incremental route can leave a new slew or setup miss that only a fresh
# extraction shows (run 59's top: one pin at 338.9 ps of slew at sign-off,
# behind a BUFx2 LVT repeater that drives 168 um of wire).
set eco_from [expr {[info exists ::env(ECO_FROM)] && $::env(ECO_FROM) ne "" ? $::env(ECO_FROM) : "route"}]
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/$eco_from.odb
set routed {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set routed [$inst getName] [[$inst getMaster] getName]
}
set eco_dir $::env(BUILD_DIR)/eco
file mkdir $eco_dir
# pins that an earlier layout's ECO repair found without an access point
if {$eco_from eq "route"} {
  file delete -force $eco_dir/access_pins.txt
}
extract_corners $eco_dir/$design
puts "before the ECO:"
report_corners

proc flavour {master tag} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_$tag" other] || $other eq $name} {
    return ""
  }
  set found [[ord::get_db] findMaster $other]
  expr {$found eq "NULL" ? "" : $found}
}

# Cells that drive the data paths, taken before any swap, since a swap
# leaves the paths found before it invalid. A path's pins run back from its
# endpoint to the launch register and on through the clock tree, so the walk
# stops at the register.
proc path_cells_all {paths} {
  set cells {}
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_driver] || [$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} {
        break
      }
      dict set cells $inst 1
      if {[[$inst getMaster] isSequential]} {
        break
      }
    }
  }
  return [dict keys $cells]
}

# setup: cells on failing paths at the slow corner go to SLVT
set fast_tag [vt_tag SLVT]
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $setup_margin_ps]
  set cells [path_cells_all $paths]
  set changed 0
  foreach inst $cells {
    set other [flavour [$inst getMaster] $fast_tag]
    if {$other ne ""} {
      $inst swapMaster $other
      incr changed
    }
  }
  puts "eco round $round: [llength $paths] failing endpoints, $changed cells to SLVT"
  incr swapped $changed
  if {!$changed} {
    break
  }
}
puts "eco: $swapped cells swapped to SLVT"

# worst setup slack at the slow corner through a cell's outputs, in ps
proc setup_slack {inst} {
  set name [$inst getName]
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach path_end [find_timing_paths -path_delay max -scenes SS -through [get_pins $name/[[$iterm getMTerm] getName]] \
                        -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
  }
  return $worst
}

# hold: cells on failing paths at the fast corner go one flavour slower,
# kept only where the slow corner's setup slack through them stays positive
set slower [dict create [vt_tag SLVT] [vt_tag LVT] [vt_tag LVT] [vt_tag RVT]]
set slowed 0
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes FF -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max 0]
  set cells [path_cells_all $paths]
  set changed 0
  foreach inst $cells {
    set master [$inst getMaster]
    # A slower register would also need more hold time as a capture register.
    if {[$master isSequential] || ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]
        || ![dict exists $slower $tag]} {
      continue
    }
    set other [flavour $master [dict get $slower $tag]]
    if {$other eq ""} {
      continue
    }
    $inst swapMaster $other
    if {[setup_slack $inst] < $setup_margin_ps} {
      $inst swapMaster $master
    } else {
      incr changed
    }
  }
  puts "eco round $round: [llength $paths] hold misses, $changed cells one flavour slower"
  incr slowed $changed
  if {!$changed} {
    break
  }
}
puts "eco: $slowed cells made slower for hold"

# slew: the drivers of pins over their limit go to SLVT
tee -variable slews -quiet {report_check_types -max_slew -violators}
set drivers {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $slews] {
  set found [get_pins -quiet $pin]
  if {![llength $found]} {
    puts "eco: slew at $pin, which is no instance pin, is left"
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $found] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] $cell
  }
}
set faster 0
dict for {name cell} $drivers {
  # the timer's name of an instance can differ from the database's by its
  # escapes (run 47's top stopped here on findInst), so the timer's object is
  # mapped to the database's
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "" || $inst eq "NULL"} {
    puts "eco: the slew driver $name has no database instance, left"
    continue
  }
  set other [flavour [$inst getMaster] $fast_tag]
  if {$other ne ""} {
    $inst swapMaster $other
    incr faster
  }
}
puts "eco: [dict size $drivers] drivers of slew misses, $faster to SLVT"

puts "after the ECO:"
report_corners
report_check_types -max_slew -violators
check_vt_share SLVT $slvt_limit

report_stage eco 1

# The database is written from the routed one with the swaps alone, in a
# session of its own: extraction drops the router's patches from the
# database, and the GDS then misses them (sign-off's gds/wires).
set block [ord::get_db_block]
set handle [open $eco_dir/swaps.tcl w]
puts $handle "read_db $::env(BUILD_DIR)/$eco_from.odb"
puts $handle "set block \[ord::get_db_block\]"
set count 0
dict for {name master} $routed {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    puts $handle "\[\$block findInst {$name}\] swapMaster \[\[ord::get_db\] findMaster $now\]"
    incr count
  }
}
puts $handle "write_db $::env(BUILD_DIR)/eco.odb"
close $handle
puts "eco: $count swaps written to $eco_dir/swaps.tcl"
exec openroad -no_init -no_splash -exit $eco_dir/swaps.tcl >@ stdout 2>@ stderr
