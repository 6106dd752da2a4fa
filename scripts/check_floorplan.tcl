# Floorplan and scan targets, held against a placed database and the flow's settings.
# openroad -no_init -exit scripts/check_floorplan.tcl, with DESIGN and ODB set.

set design $::env(DESIGN)
source [file join [file dirname [info script]] .. flow $design setup.tcl]
read_db $::env(ODB)

set block [ord::get_db_block]
source [file join [file dirname [info script]] check_lib.tcl]

set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# targets
if {$design eq "btb_bank"} {
  set target_max_layer M6
  set target_pin_layers {M4 M6}
  set target_power_pin_layer M6
  set target_utilization 0.52
  set utilization_tolerance 0.02
  set route_growth 1.10
  set minimum_halo 2.0
  set channel_range {26.0 34.0}
} else {
  set target_max_layer M7
  set target_pin_layers {M4 M5 M6 M7}
  set target_power_pin_layer M9
  set minimum_halo 1.0
  set maximum_channel 12.0
  set aspect_range {1.0 1.3}
}
if {![info exists pin_layers]} {
  set pin_layers [concat $hor_pin_layers $ver_pin_layers]
}
set target_chains 8
set chain_balance 0.10

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
proc layer_index {name} {
  lsearch $::layer_order $name
}

# utilization: standard cells and taps without fill, plus macros, over the core
check utilization {
  if {![info exists target_utilization]} {
    return
  }
  set parts [area_parts]
  set macro_area [dict get $parts macro]
  set tap_area [dict get $parts tap]
  set logic_area [dict get $parts logic]
  set placed [expr {($macro_area + $tap_area + $logic_area) / $core_area}]
  set routed [expr {($macro_area + $tap_area + $route_growth * $logic_area) / $core_area}]
  set ok [expr {abs($routed - $target_utilization) <= $utilization_tolerance}]
  result utilization $ok [format "placed %.1f%%, routed estimate %.1f%% (logic +%.0f%%), target %.0f +/- %.0f%%" \
    [expr {100 * $placed}] [expr {100 * $routed}] [expr {100 * ($route_growth - 1)}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# keep-outs: no cell or row within the halo of a macro, macros inside the core
check keep-outs {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set intruders 0
  set bad_rows 0
  set outside 0
  set fixed 1
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      incr outside
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      set fixed 0
    }
    set hx0 [expr {$x0 - $minimum_halo}]
    set hy0 [expr {$y0 - $minimum_halo}]
    set hx1 [expr {$x1 + $minimum_halo}]
    set hy1 [expr {$y1 + $minimum_halo}]
    foreach row [$block getRows] {
      lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
      if {$rx0 < $hx1 && $rx1 > $hx0 && $ry0 < $hy1 && $ry1 > $hy0} {
        incr bad_rows
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
      if {$cx0 < $hx1 && $cx1 > $hx0 && $cy0 < $hy1 && $cy1 > $hy0} {
        incr intruders
      }
    }
  }
  set ok [expr {$intruders == 0 && $bad_rows == 0 && $outside == 0 && $fixed && $macro_halo >= $minimum_halo}]
  result keep-outs $ok "[llength $macros] macros, halo $macro_halo um (at least $minimum_halo), $intruders cells and $bad_rows rows inside a halo, $outside macros outside the core"
}

# pin sides and layers
# The partition's band lies between its two rows of SRAMs.
if {$design eq "btb_bank"} {
  set band_bottom $core_y0
  set band_top $core_y1
  foreach ram [macros_of fakeram7_64x256] {
    lassign [box_um [$ram getBBox]] x0 y0 x1 y1
    if {$y1 < ($core_y0 + $core_y1) / 2} {
      set band_bottom [expr {max($band_bottom, $y1)}]
    } else {
      set band_top [expr {min($band_top, $y0)}]
    }
  }
}

proc pin_side {bterm} {
  lassign $::die x0 y0 x1 y1
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] bx0 by0 bx1 by1
      if {$bx1 >= $x1 - 0.001} { lappend sides east }
      if {$bx0 <= $x0 + 0.001} { lappend sides west }
      if {$by1 >= $y1 - 0.001} { lappend sides north }
      if {$by0 <= $y0 + 0.001} { lappend sides south }
    }
  }
  lsort -unique $sides
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

proc pin_center {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lassign [box_um $box] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc expected_side {name} {
  if {$::design eq "btb_bank"} {
    return east
  }
  foreach {pattern side} {
    lkp* north pred* north upd_* east axi_* south aclken south scan_* south
    test_mode south mbist_* south clk southwest rst_n southwest
  } {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return any
}

check pin-sides {
  set wrong {}
  set signal 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal
    set name [$bterm getName]
    set sides [pin_side $bterm]
    set expected [expected_side $name]
    if {[llength $sides] == 0} {
      lappend wrong "$name (unplaced)"
      continue
    }
    if {$expected eq "southwest"} {
      lassign [pin_center $bterm] px py
      set near [expr {($px - $die_x0) + ($py - $die_y0) <= 30.0}]
      if {!$near || ([lsearch $sides south] < 0 && [lsearch $sides west] < 0)} {
        lappend wrong "$name ($sides)"
      }
    } elseif {$expected ne "any" && [lsearch $sides $expected] < 0} {
      lappend wrong "$name ($sides)"
    }
    if {$design eq "btb_bank" && [llength $sides]} {
      lassign [pin_center $bterm] px py
      if {$py < $band_bottom || $py > $band_top} {
        lappend wrong "$name (outside the band)"
      }
    }
  }
  result pin-sides [expr {[llength $wrong] == 0}] \
    "$signal signal pins, [llength $wrong] misplaced[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"
}

check pin-layers {
  set wrong {}
  foreach bterm [$block getBTerms] {
    set layers [pin_layers $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layers ne $target_power_pin_layer} {
        lappend wrong "[$bterm getName] ($layers)"
      }
    } else {
      foreach layer $layers {
        if {$layer ni $target_pin_layers} {
          lappend wrong "[$bterm getName] ($layer)"
        }
      }
    }
  }
  set ok [expr {[llength $wrong] == 0}]
  foreach layer $pin_layers {
    if {$layer ni $target_pin_layers} {
      set ok 0
      lappend wrong "setting pin_layers $layer"
    }
  }
  result pin-layers $ok "signal pins on $target_pin_layers, supply on $target_power_pin_layer[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"
}

# macro rows, columns and orientation

check macro-orientation {
  set wrong {}
  if {$design eq "btb_bank"} {
    set rams [macros_of fakeram7_64x256]
    set columns {}
    foreach ram $rams {
      set name [$ram getName]
      if {![regexp {u_ram_h(\d)_q(\d)} $name -> half quarter]} {
        lappend wrong "$name (name)"
        continue
      }
      lassign [box_um [$ram getBBox]] x0 y0 x1 y1
      set expected [expr {$quarter % 2 == 0 ? "MY" : "R0"}]
      if {[$ram getOrient] ne $expected} {
        lappend wrong "$name [$ram getOrient]"
      }
      set north [expr {$y0 > ($core_y0 + $core_y1) / 2}]
      if {$north != ($half == 0)} {
        lappend wrong "$name (row)"
      }
      dict set columns $half $quarter [list $x0 $x1]
    }
    set widths {}
    dict for {half row} $columns {
      set order [lsort -real -index 1 [lmap q [dict keys $row] {list $q [lindex [dict get $row $q] 0]}]]
      if {[lmap pair $order {lindex $pair 0}] ne {0 1 2 3}} {
        lappend wrong "half $half columns out of order"
        continue
      }
      foreach {west east} {0 1 2 3} {
        lappend widths [expr {[lindex [dict get $row $east] 0] - [lindex [dict get $row $west] 1]}]
      }
    }
    foreach width $widths {
      if {$width < [lindex $channel_range 0] || $width > [lindex $channel_range 1]} {
        lappend wrong [format "channel %.1f um" $width]
      }
    }
    set ok [expr {[llength $rams] == 8 && [llength $wrong] == 0}]
    result macro-orientation $ok "[llength $rams] fakeram7_64x256, pairs MY/R0 facing channels of [lmap w $widths {format %.1f $w}] um[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"
  } else {
    set expected {u_bank0 {R0 west north} u_bank1 {MY east north} u_bank2 {R0 west south} u_bank3 {MY east south}}
    set banks [macros_of btb_bank]
    set boxes {}
    foreach bank $banks {
      set name [$bank getName]
      dict set boxes $name [box_um [$bank getBBox]]
      lassign [dict get $expected $name] orient
      if {[$bank getOrient] ne $orient} {
        lappend wrong "$name [$bank getOrient]"
      }
    }
    lassign [dict get $boxes u_bank0] ax0 ay0 ax1 ay1
    lassign [dict get $boxes u_bank1] bx0 by0 bx1 by1
    set widths [top_channel_widths]
    set spine [dict get $widths spine]
    set middle [dict get $widths east-west]
    set west_strip [dict get $widths west]
    set east_strip [dict get $widths east]
    foreach {what width} [list spine $spine east-west $middle west $west_strip east $east_strip] {
      if {$width > $maximum_channel || $width < 0} {
        lappend wrong [format "%s %.1f um" $what $width]
      }
    }
    set aspect [expr {max($die_x1 - $die_x0, $die_y1 - $die_y0) / min($die_x1 - $die_x0, $die_y1 - $die_y0)}]
    if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
      lappend wrong [format "aspect %.2f" $aspect]
    }
    set tables [macros_of fakeram7_256x34]
    set sides {}
    foreach table $tables {
      lassign [box_um [$table getBBox]] x0 y0 x1 y1
      if {[$table getOrient] ni {R0 MY}} {
        lappend wrong "[$table getName] [$table getOrient]"
      }
      if {$y0 < max($ay1, $by1)} {
        lappend wrong "[$table getName] (not in the north band)"
      }
      lappend sides [expr {$x1 <= ($ax1 + $bx0) / 2 ? "west" : "east"}]
    }
    if {[lsort $sides] ne {east west}} {
      lappend wrong "region tables on $sides of the spine"
    }
    set ok [expr {[llength $banks] == 4 && [llength $tables] == 2 && [llength $wrong] == 0}]
    result macro-orientation $ok [format "4 partitions 2x2, spine %.1f, east-west %.1f, strips %.1f and %.1f um, aspect %.2f%s" \
      $spine $middle $west_strip $east_strip $aspect [expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]]
  }
}

# scan chains: count, balance, coverage, ends
check scan-chains {
  result scan-chains {*}[scan_chain_result $design $target_chains $chain_balance]
}

# routing layers: the flow's settings and the wires present
check routing-layers {
  set wrong {}
  if {$max_routing_layer ne $target_max_layer} {
    lappend wrong "setting max_routing_layer $max_routing_layer"
  }
  set signal_top [layer_index $target_max_layer]
  set supply_top [expr {$design eq "btb_bank" ? $signal_top : [layer_index M9]}]
  foreach net [$block getNets] {
    set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [layer_index [$layer getName]] > $limit} {
          lappend wrong "[$net getName] on [$layer getName]"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      set shape [odb::dbShape]
      while {[$shapes next $shape]} {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [layer_index [$layer getName]] > $limit} {
          lappend wrong "[$net getName] on [$layer getName]"
          break
        }
      }
    }
  }
  set wrong [lsort -unique $wrong]
  result routing-layers [expr {[llength $wrong] == 0}] \
    "signals $min_routing_layer to $max_routing_layer (target M1 to $target_max_layer)[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
