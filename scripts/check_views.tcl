# A level's hand-off views read back as the next user reads them.
# openroad -no_init -exit scripts/check_views.tcl, with DESIGN, VIEWS, DEF and CHECK (abstract or netlist) set.

set design $::env(DESIGN)
set views $::env(VIEWS)
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join [file dirname [info script]] check_lib.tcl]
set corners {SS TT FF}

# die of the final DEF, in microns
proc die_of {def} {
  set handle [open $def]
  while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      close $handle
      return [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $units}}]
    }
  }
  close $handle
  error "$def: no DIEAREA"
}

proc pin_boxes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] {*}[box_um $box]]
    }
  }
  return $boxes
}

# LEF and timing models
if {$::env(CHECK) eq "abstract"} {
  set lef [expr {[info exists ::env(LEF)] && $::env(LEF) ne "" ? $::env(LEF) : "$views/$design.lef"}]
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  set master NULL
  if {[catch {read_lef $lef} message]} {
    result lef-read 0 "$lef does not read: $message"
  } else {
    set master [[ord::get_db] findMaster $design]
    result lef-read [expr {$master ne "NULL"}] "$lef, macro $design [expr {$master eq "NULL" ? "missing" : "found"}]"
  }
  if {$master eq "NULL"} {
    result lef-abstract 0 "not checked: no macro $design in $lef"
    puts "check_views: $failures failed"
    exit 1
  }

  lassign [die_of $::env(DEF)] die_x0 die_y0 die_x1 die_y1
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  result lef-size [expr {abs($width - ($die_x1 - $die_x0)) < 0.001 && abs($height - ($die_y1 - $die_y0)) < 0.001}] \
    "$width x $height um, die [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}] um"

  # signal pins on the die's edges, supplies on one layer
  set signals {}
  set supplies {}
  set sides {}
  set inside {}
  set supply_layers {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies $name 1
      foreach box [pin_boxes $mterm] {
        dict set supply_layers [lindex $box 0] 1
      }
      continue
    }
    lappend signals $name
    set side ""
    foreach box [pin_boxes $mterm] {
      lassign $box layer x0 y0 x1 y1
      foreach {edge touches} [list W [expr {$x0 <= 0.001}] E [expr {$x1 >= $width - 0.001}] \
                                   S [expr {$y0 <= 0.001}] N [expr {$y1 >= $height - 0.001}]] {
        if {$touches} {
          set side $edge
        }
      }
    }
    if {$side eq ""} {
      lappend inside $name
    } else {
      dict incr sides $side
    }
  }
  result lef-pin-edges [expr {[llength $signals] > 0 && [llength $inside] == 0}] \
    "[llength $signals] signal pins, by edge: [lsort -stride 2 $sides][expr {[llength $inside] ? ", off the edges: [lrange $inside 0 4]" : ""}]"
  set layers [dict keys $supply_layers]
  result lef-supplies [expr {[dict size $supplies] == 2 && $layers eq $::env(SUPPLY_LAYER)}] \
    "[lsort [dict keys $supplies]] on [lsort $layers], expected $::env(SUPPLY_LAYER)"

  # each model read alone, with the LEF's pins; its clock-to-output falls from SS to FF
  set clock_to_output {}
  foreach corner $corners {
    set lib $views/${design}_$corner.lib
    check liberty-$corner {
      read_liberty $lib
      set cell [get_lib_cells -quiet ${design}_$corner/$design]
      set pins [lsort [lmap pin [get_lib_pins -quiet ${design}_$corner/$design/*] {get_property $pin name}]]
      set missing [lmap name $signals {if {$name in $pins} continue; set name}]
      # a bus stands in the model beside its bits
      set extra [lmap name $pins {
        if {$name in $signals || [dict exists $supplies $name] || [lsearch -glob $signals "$name\\\[*"] >= 0} continue
        set name
      }]
      set handle [open $lib]
      set delays [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([-0-9.]+)} [read $handle]]
      close $handle
      set delays [lmap {match value} $delays {set value}]
      set mean [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : 0}]
      dict set clock_to_output $corner $mean
      result liberty-$corner [expr {$cell ne "" && [llength $missing] == 0 && [llength $extra] == 0 && [llength $delays]}] \
        "$lib, [llength $pins] pins, [llength $delays] clock-to-output arcs, mean [format %.1f $mean] ps[expr {[llength $missing] ? ", not in the model: [lrange $missing 0 4]" : ""}][expr {[llength $extra] ? ", not in the LEF: [lrange $extra 0 4]" : ""}]"
    }
  }
  check liberty-corners {
    lassign [lmap corner $corners {dict get $clock_to_output $corner}] slow typical fast
    result liberty-corners [expr {$slow > $typical && $typical > $fast}] \
      "mean clock-to-output SS [format %.1f $slow] ps, TT [format %.1f $typical] ps, FF [format %.1f $fast] ps"
  }
}

# A netlist linked against the kit's and the SRAMs' LEF and Liberty at SS, and
# the partitions' views, under the libraries' own names, as a reader has them.
# Taps and fill have no timing model and stand on their LEF.
if {$::env(CHECK) eq "netlist"} {
  set netlist $::env(NETLIST)
  source $flow_dir/$design/setup.tcl
  source $flow_dir/lib/kit.tcl
  source $flow_dir/lib/checks.tcl
  set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 2}]
  suppress_message STA 1212
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach lef [concat [kit_cell_lefs] [lmap name $macro_masters {macro_lef $name}] \
      [lmap name $block_masters {file join $::env(BLOCK_VIEWS) $name.lef}]] {
    read_lef $lef
  }
  foreach vt $kit_vts {
    foreach lib [kit_liberty SS $vt] {
      read_liberty $lib
    }
  }
  foreach lib [concat [lmap name $macro_masters {macro_liberty $name}] \
      [lmap name $block_masters {file join $::env(BLOCK_VIEWS) ${name}_SS.lib}]] {
    read_liberty $lib
  }
  if {[catch {read_verilog $netlist; link_design $design} message]} {
    result netlist-link 0 "$netlist does not link: $message"
  } else {
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] {
      dict incr masters [[$inst getMaster] getName]
    }
    set unresolved {}
    set physical 0
    dict for {name count} $masters {
      set master [[ord::get_db] findMaster $name]
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
        incr physical $count
      } elseif {[get_lib_cells -quiet */$name] eq ""} {
        lappend unresolved $name
      }
    }
    result netlist-link [expr {[llength $unresolved] == 0}] \
      "$netlist, [llength [$block getInsts]] instances of [dict size $masters] cells, $physical taps and fill[expr {[llength $unresolved] ? ", no timing model: [lrange $unresolved 0 4]" : ""}]"

    # Every supply pin tied, in the netlist for LVS. The linker drops the ties
    # of cells whose Liberty has no supply pins (the SRAMs and partitions), so
    # the netlist's own ties are counted as well.
    if {[info exists ::env(SUPPLIES)]} {
      set expected 0
      set untimed {}
      set open 0
      foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            incr expected
            set master [[$inst getMaster] getName]
            if {[$iterm getNet] ne "NULL"} {
              continue
            } elseif {[get_lib_pins -quiet */$master/[$mterm getName]] eq ""} {
              dict incr untimed $master
            } else {
              incr open
            }
          }
        }
      }
      set handle [open $netlist]
      set ties [regexp -all {\.(?:VDD|VSS)\((?:VDD|VSS)\)} [read $handle]]
      close $handle
      result netlist-supplies [expr {$expected > 0 && $open == 0 && $ties == $expected}] \
        "$ties of $expected supply pins tied in the netlist, $open open after linking[expr {[dict size $untimed] ? ", kept by the netlist alone: $untimed" : ""}]"
    }

    # Each corner's parasitics and each mode's SDC are read over the last
    # ones, and the clock that the SDC defines is read back.
    if {[info exists ::env(TIMING)]} {
      foreach corner $corners {
        check spef-$corner {
          read_spef $views/${design}_$corner.spef
          sta::redirect_string_begin
          report_parasitic_annotation -report_unannotated
          set annotation [sta::redirect_string_end]
          set counts {}
          foreach kind {unannotated {partially unannotated}} {
            if {![regexp "Found (\\d+) $kind drivers.\n((?: \\S+\n)*)" $annotation -> count names]} {
              error "annotation report not understood"
            }
            set loaded 0
            foreach name $names {
              set net [expr {[get_ports -quiet $name] ne "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins -quiet $name]]}]
              set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]
              if {$net ne "" && [llength $loads]} {
                incr loaded
              }
            }
            lappend counts $count $loaded
          }
          lassign $counts unannotated loaded partial partial_loaded
          result spef-$corner [expr {$loaded == 0 && $partial_loaded == 0}] \
            "$views/${design}_$corner.spef, drivers unannotated $unannotated ($loaded with loads), partially $partial ($partial_loaded with loads)"
        }
      }
      foreach mode {func mbist shift} {
        set period [expr {$mode eq "shift" ? 10000 : 1000}]
        foreach corner $corners {
          check sdc-${mode}-$corner {
            read_constraints $views/${design}_${mode}_$corner.sdc
            set read [get_property [get_clocks clk] period]
            result sdc-${mode}-$corner [expr {abs($read - $period) < 0.01}] \
              "${design}_${mode}_$corner.sdc, clk period [format %g $read] ps, expected $period"
          }
        }
      }
    }
  }
}

if {$failures} {
  puts "check_views: $failures failed"
  exit 1
}
puts "check_views: all passed"
exit 0
