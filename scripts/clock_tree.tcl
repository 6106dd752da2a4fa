# Clock insertion and skew across both levels, at the slow corner with propagated clocks.
# openroad -no_init -exit scripts/clock_tree.tcl, with BANK_ODB, and TOP_ODB for both levels.
# BANK_SPEF and TOP_SPEF give extracted parasitics; without them the placement estimate is used.
#
# Sinks are the clock pins of registers and SRAMs. A partition's sinks arrive at the top's
# arrival at its clk pin plus their arrival inside the partition, timed with the top's slew
# at that pin. Arrivals are rising, without OCV derates, and skew is the latest late arrival
# minus the earliest early one over every sink of both levels, as report_clock_latency gives it.

set script [file normalize [info script]]
source [file join [file dirname $script] .. flow lib kit.tcl]

set corner SS
set block_masters {btb_bank}
set insertion_limit 595.0
set skew_limit 100.0
set view_load_tolerance 0.25
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : "build/btb_bank/abstract"}]
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 2}]
suppress_message STA 1212

proc need_file {path} {
  if {![file readable $path]} {
    puts "clock_tree: FAIL, missing $path"
    exit 1
  }
}

proc load_level {odb spef} {
  need_file $odb
  read_db $odb
  foreach vt $::kit_vts {
    foreach lib [kit_liberty $::corner $vt] {
      read_liberty $lib
    }
  }
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set masters [[$inst getMaster] getName] 1
    }
  }
  foreach name [dict keys $masters] {
    if {[string match fakeram* $name]} {
      read_liberty [macro_liberty $name]
    } else {
      need_file $::block_views/${name}_$::corner.lib
      read_liberty $::block_views/${name}_$::corner.lib
    }
  }
  create_clock -name clk -period 1000 [get_ports clk]
  set_propagated_clock [all_clocks]

  if {$spef ne ""} {
    need_file $spef
    read_spef $spef
    return "parasitics from $spef"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      puts "clock_tree: FAIL, [file tail $odb] is routed but no SPEF was given"
      exit 1
    }
  }
  source $::kit_dir/setRC.tcl
  estimate_parasitics -placement
  return "placement estimate of parasitics"
}

# early and late rising arrival at every register and SRAM clock pin, as
# {pin early late kind}. OpenSTA counts SRAMs and partitions among the
# registers; a partition's pin is no sink here.
proc sink_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master]} {
      set kind SRAM
    } elseif {$master in $::block_masters} {
      continue
    } else {
      set kind register
    }
    if {[llength [get_property $pin clocks]] == 0} {
      lappend arrivals [list [get_full_name $pin] none none $kind]
    } else {
      lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $kind]
    }
  }
  return $arrivals
}

proc clocked {arrival} {
  expr {[string is double -strict $arrival] && abs($arrival) < 1e6}
}

# earliest early and latest late arrival of a list from sink_arrivals, as
# {pin arrival} each, the count of sinks and of those without a clock
proc extremes {arrivals} {
  set good {}
  set unclocked 0
  foreach item $arrivals {
    if {[clocked [lindex $item 1]] && [clocked [lindex $item 2]]} {
      lappend good $item
    } else {
      incr unclocked
    }
  }
  set earliest [lindex [lsort -real -index 1 $good] 0]
  set latest [lindex [lsort -real -index 2 $good] end]
  list [lrange $earliest 0 1] [list [lindex $latest 0] [lindex $latest 2]] [llength $good] $unclocked
}

# Partition session: one line a top instance, each timed with that
# instance's clock slew (or the SDC's driving cell when alone).
if {[info exists ::env(CLOCK_TREE_SLEWS)]} {
  set source [load_level $::env(BANK_ODB) [expr {[info exists ::env(BANK_SPEF)] ? $::env(BANK_SPEF) : ""}]]
  sta::redirect_string_begin
  report_net -digits 3 clk
  if {![regexp {Total capacitance: ([0-9.]+)-?([0-9.]*)} [sta::redirect_string_end] -> low high]} {
    puts "clock_tree: FAIL, no load on the partition's clk port"
    exit 1
  }
  set load [expr {$high eq "" ? $low : $high}]
  puts "partition: $source, [format %.1f $load] fF on the clk port"
  puts "partition_clk_load $load"
  foreach {name slew} $::env(CLOCK_TREE_SLEWS) {
    if {$slew eq "driver"} {
      set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
    } else {
      set_input_transition $slew [get_ports clk]
    }
    lassign [extremes [sink_arrivals]] earliest latest count unclocked
    puts "partition_sinks $name $count $unclocked [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0]"
  }
  exit 0
}

need_file $::env(BANK_ODB)
set groups {}
set slews {}
if {[info exists ::env(TOP_ODB)]} {
  puts "top: [load_level $::env(TOP_ODB) [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]]"
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set registers {}
  set rams {}
  foreach item [sink_arrivals] {
    if {[lindex $item 3] eq "SRAM"} {
      lappend rams $item
    } else {
      lappend registers $item
    }
  }
  dict set groups "top registers" [extremes $registers]
  dict set groups "top SRAMs" [extremes $rams]
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "btb_bank"} {
      set pin [get_pins [$inst getName]/clk]
      dict set banks [$inst getName] [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
      lappend slews [$inst getName] [get_property $pin slew_max_rise]
    }
  }
  set view_load [get_property [lindex [get_lib_pins */btb_bank/clk] 0] capacitance]
  if {[dict size $banks] != 4} {
    puts "clock_tree: FAIL, [dict size $banks] partitions in the top, 4 expected"
    exit 1
  }
} else {
  set banks {btb_bank {0.0 0.0}}
  set slews {btb_bank driver}
}

# the partition's own arrivals, in a session of its own
set ::env(CLOCK_TREE_SLEWS) $slews
if {[catch {exec openroad -no_init -no_splash -exit $script 2>@1} output]} {
  puts $output
  puts "clock_tree: FAIL, the partition session stopped"
  exit 1
}
unset ::env(CLOCK_TREE_SLEWS)
set bank_load ""
foreach line [split $output "\n"] {
  if {[string match partition:* $line]} {
    puts $line
  }
  if {[lindex $line 0] eq "partition_clk_load"} {
    set bank_load [lindex $line 1]
  }
  if {[lindex $line 0] ne "partition_sinks"} {
    continue
  }
  lassign $line - name count unclocked early early_pin late late_pin
  lassign [dict get $banks $name] pin_early pin_late
  dict set groups $name [list \
    [list "$name/$early_pin" [expr {$pin_early + $early}]] \
    [list "$name/$late_pin" [expr {$pin_late + $late}]] $count $unclocked]
}
foreach name [dict keys $banks] {
  if {![dict exists $groups $name]} {
    puts $output
    puts "clock_tree: FAIL, no partition arrivals for $name"
    exit 1
  }
}

# report
puts [format "%-16s %7s %10s %10s %10s %10s" group sinks "clk pin" "pin slew" earliest latest]
set all {}
set unclocked_total 0
dict for {name group} $groups {
  lassign $group earliest latest count unclocked
  incr unclocked_total $unclocked
  if {$count == 0} {
    puts [format "%-16s %7d" $name 0]
    continue
  }
  lappend all $earliest $latest
  set pin_arrival --
  set pin_slew --
  if {[dict exists $banks $name]} {
    set pin_arrival [format %.1f [lindex [dict get $banks $name] 1]]
    set pin_slew [dict get $slews $name]
    if {[string is double -strict $pin_slew]} {
      set pin_slew [format %.1f $pin_slew]
    }
  }
  puts [format "%-16s %7d %10s %10s %10.1f %10.1f" $name $count $pin_arrival $pin_slew [lindex $earliest 1] [lindex $latest 1]]
}
set sorted [lsort -real -index 1 $all]
lassign [lindex $sorted 0] min_pin min_arrival
lassign [lindex $sorted end] max_pin max_arrival
set skew [expr {$max_arrival - $min_arrival}]
puts [format "latest   %.1f ps at %s" $max_arrival $max_pin]
puts [format "earliest %.1f ps at %s" $min_arrival $min_pin]

# The top times its tree against the abstract's clk pin, and a view
# written before the partition's tree shows the whole clock net there.
set checks {}
if {[info exists view_load]} {
  set ok [expr {$bank_load ne "" && abs($view_load - $bank_load) <= max($view_load_tolerance * $bank_load, 2.0)}]
  lappend checks abstract $ok [format "clk pin %.1f fF in the top's view of the partition, %s fF at the partition's clk port" \
    $view_load [expr {$bank_load eq "" ? "no figure" : [format %.1f $bank_load]}]]
}

set failures 0
foreach {name ok detail} [concat $checks [list \
  insertion [expr {$max_arrival <= $insertion_limit}] [format "%.1f ps, at most %.0f" $max_arrival $insertion_limit] \
  skew [expr {$skew <= $skew_limit}] [format "%.1f ps, at most %.0f" $skew $skew_limit] \
  clocked [expr {$unclocked_total == 0}] "sinks without a clock arrival: $unclocked_total"]] {
  puts [format "%-4s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}
if {$failures} {
  puts "clock_tree: $failures failed"
  exit 1
}
puts "clock_tree: all passed"
exit 0
