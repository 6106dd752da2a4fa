# Supply shapes beside the tracks that leave the macros' signal pins.
# openroad -no_init -exit scripts/check_pin_tracks.tcl, with ODB set.
#
# A pin's track runs from its inner end, less the layer's end-of-line keep-out,
# out of the macro to the facing macro or the die edge. A supply shape on the
# pin's layer that covers the whole track only blocks it. One that comes
# closer to the track than the layer's spacing without covering it leaves the
# router a gap that no wire on the track can meet.

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {$dbu / 2}]
set die [$block getDieArea]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc nm {value} {
  format %.0f [expr {1000.0 * $value / $::dbu}]
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  puts "FAIL pin-tracks          no macro in $::env(ODB)"
  exit 1
}

# A master rectangle in die coordinates
proc placed_box {inst x0 y0 x1 y1} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] left bottom
  switch [$inst getOrient] {
    R0 { list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}] }
    MY { list [expr {$left + $width - $x1}] [expr {$bottom + $y0}] [expr {$left + $width - $x0}] [expr {$bottom + $y1}] }
    MX { list [expr {$left + $x0}] [expr {$bottom + $height - $y1}] [expr {$left + $x1}] [expr {$bottom + $height - $y0}] }
    R180 { list [expr {$left + $width - $x1}] [expr {$bottom + $height - $y1}] [expr {$left + $width - $x0}] [expr {$bottom + $height - $y0}] }
    default { error "[$inst getName] is [$inst getOrient], which the check does not handle" }
  }
}

# pin tracks: layer, track box, pin name
set tracks {}
set pin_layers {}
foreach inst $macros {
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        lassign [placed_box $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        set keep_out [$layer getSpacing]
        foreach rule [$layer getTechLayerEolKeepOutRules] {
          set keep_out [expr {max($keep_out, [$rule getForwardExt])}]
        }

        # outward to the facing macro or the die edge
        if {$x0 <= [$macro_box xMin]} {
          set end [$die xMin]
          foreach other $macros {
            set box [$other getBBox]
            if {$other ne $inst && [$box xMax] <= $x0 && [$box yMax] > $y0 && [$box yMin] < $y1} {
              set end [expr {max($end, [$box xMax])}]
            }
          }
          set track [list $end $y0 [expr {$x1 + $keep_out}] $y1]
        } elseif {$x1 >= [$macro_box xMax]} {
          set end [$die xMax]
          foreach other $macros {
            set box [$other getBBox]
            if {$other ne $inst && [$box xMin] >= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
              set end [expr {min($end, [$box xMin])}]
            }
          }
          set track [list [expr {$x0 - $keep_out}] $y0 $end $y1]
        } elseif {$y0 <= [$macro_box yMin]} {
          set end [$die yMin]
          foreach other $macros {
            set box [$other getBBox]
            if {$other ne $inst && [$box yMax] <= $y0 && [$box xMax] > $x0 && [$box xMin] < $x1} {
              set end [expr {max($end, [$box yMax])}]
            }
          }
          set track [list $x0 $end $x1 [expr {$y1 + $keep_out}]]
        } elseif {$y1 >= [$macro_box yMax]} {
          set end [$die yMax]
          foreach other $macros {
            set box [$other getBBox]
            if {$other ne $inst && [$box yMin] >= $y1 && [$box xMax] > $x0 && [$box xMin] < $x1} {
              set end [expr {min($end, [$box yMin])}]
            }
          }
          set track [list $x0 [expr {$y0 - $keep_out}] $x1 $end]
        } else {
          set track [list [expr {$x0 - $keep_out}] [expr {$y0 - $keep_out}] [expr {$x1 + $keep_out}] [expr {$y1 + $keep_out}]]
        }
        lappend tracks [list [$layer getName] {*}$track "[$inst getName]/[$mterm getName]" [list $x0 $y0 $x1 $y1]]
        dict set pin_layers [$layer getName] 1
      }
    }
  }
}
if {![llength $tracks]} {
  puts "FAIL pin-tracks          no macro signal pin on a routing layer"
  exit 1
}

# supply shapes on the pin layers, binned by half micron
set supply_count 0
set bins {}
proc add_supply {net layer x0 y0 x1 y1} {
  if {![dict exists $::pin_layers [$layer getName]]} {
    return
  }
  set shape [list $net [$layer getName] $x0 $y0 $x1 $y1]
  for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
      dict lappend ::bins "[$layer getName] $i $j" $shape
    }
  }
  incr ::supply_count
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        add_supply [$net getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          add_supply [$net getName] $layer [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
        }
      }
    }
  }
}
if {!$supply_count} {
  puts "FAIL pin-tracks          no supply shape on [dict keys $pin_layers]"
  exit 1
}

# near misses
set found {}
foreach track $tracks {
  lassign $track layer_name x0 y0 x1 y1 pin pin_box
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {($x1 - $x0) >= ($y1 - $y0)}]
  set reach [$layer getSpacing 0 0]
  set seen {}
  for {set i [expr {($x0 - 3 * $reach) / $bin}]} {$i <= ($x1 + 3 * $reach) / $bin} {incr i} {
    for {set j [expr {($y0 - 3 * $reach) / $bin}]} {$j <= ($y1 + 3 * $reach) / $bin} {incr j} {
      if {![dict exists $bins "$layer_name $i $j"]} {
        continue
      }
      foreach shape [dict get $bins "$layer_name $i $j"] {
        if {[dict exists $seen $shape]} {
          continue
        }
        dict set seen $shape 1
        lassign $shape net - sx0 sy0 sx1 sy1
        if {$horizontal} {
          set run [expr {min($x1, $sx1) - max($x0, $sx0)}]
          set gap [expr {max($sy0 - $y1, $y0 - $sy1)}]
          set covers [expr {$sy0 <= $y0 && $sy1 >= $y1}]
        } else {
          set run [expr {min($y1, $sy1) - max($y0, $sy0)}]
          set gap [expr {max($sx0 - $x1, $x0 - $sx1)}]
          set covers [expr {$sx0 <= $x0 && $sx1 >= $x1}]
        }
        set width [expr {min($sx1 - $sx0, $sy1 - $sy0)}]
        set spacing [$layer getSpacing $width [expr {max($run, 0)}]]
        if {$run < 0 || $covers || $gap >= $spacing} {
          continue
        }
        lassign $pin_box px0 py0 px1 py1
        set distance [expr {max($sx0 - $px1, $px0 - $sx1, $sy0 - $py1, $py0 - $sy1, 0)}]
        lappend found [format "  %s %s (%s %s) (%s %s) %s the track of %s, spacing %s nm, %s um from the pin" \
          $net $layer_name [um $sx0] [um $sy0] [um $sx1] [um $sy1] [expr {$gap < 0 ? "into" : "[nm $gap] nm from"}] $pin \
          [nm $spacing] [um $distance]]
      }
    }
  }
}

set detail "[llength $tracks] pin tracks on [dict keys $pin_layers] of [llength $macros] macros, $supply_count supply shapes"
if {[llength $found]} {
  puts "FAIL pin-tracks          [llength $found] near misses of a supply shape and a pin track ($detail)"
  foreach line $found {
    puts $line
  }
  exit 1
}
puts "PASS pin-tracks          no supply shape too near a pin track ($detail)"
exit 0
