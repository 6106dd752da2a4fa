# Supply vias and straps over each partition of the top: V6 onto the
# partitions' M6 pins, V7 and V8 of the mesh, and the straps on M7 to M9.
# Usage: ODB=<database> openroad -no_init -no_splash -exit scripts/grid_vias.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set bank_master btb_bank

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# partitions and their outlines
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set bbox [$inst getBBox]
  dict set banks [$inst getName] [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] [$inst getOrient]]
}
if {[dict size $banks] == 0} {
  puts "ERROR no $bank_master instances"
  exit 1
}

# cut layer of a via shape
proc via_layer {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  foreach via_box [$via getBoxes] {
    set layer [$via_box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      return [list [$layer getName] $via]
    }
  }
  return [list "" $via]
}

proc cut_count {via layer_name} {
  set count 0
  foreach via_box [$via getBoxes] {
    if {[[$via_box getTechLayer] getName] eq $layer_name} {
      incr count
    }
  }
  return $count
}

puts [format "%-8s %-4s %-4s %6s %7s %6s %7s %6s %7s %5s %5s %5s" \
  bank orient net V6 V6cuts V7 V7cuts V8 V8cuts M7 M8 M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  dict for {bank outline} $banks {
    set box [lrange $outline 0 3]
    lassign $box bx0 by0 bx1 by1
    foreach key {V6 V7 V8} {
      set vias($key) 0
      set cuts($key) 0
    }
    foreach key {M7 M8 M9} {
      set straps($key) 0
    }
    foreach wire [$net getSWires] {
      foreach sbox [$wire getWires] {
        if {[$sbox isVia]} {
          lassign [via_layer $sbox] layer via
          if {![info exists vias($layer)]} continue
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          if {![inside $x $y $box]} continue
          incr vias($layer)
          incr cuts($layer) [cut_count $via $layer]
        } else {
          set layer [[$sbox getTechLayer] getName]
          if {![info exists straps($layer)]} continue
          # straps that cross the partition from edge to edge
          if {$layer eq "M8"} {
            set hit [expr {[$sbox yMin] >= $by0 && [$sbox yMax] <= $by1 && [$sbox xMin] < $bx0 && [$sbox xMax] > $bx1}]
          } else {
            set hit [expr {[$sbox xMin] >= $bx0 && [$sbox xMax] <= $bx1 && [$sbox yMin] < $by1 && [$sbox yMax] > $by0}]
            if {$layer eq "M7"} {
              set hit [expr {[$sbox xMin] >= $bx0 && [$sbox xMax] <= $bx1 && [$sbox yMin] <= $by0 + 1000 && [$sbox yMax] >= $by1 - 1000}]
            }
          }
          incr straps($layer) $hit
        }
      }
    }
    puts [format "%-8s %-4s %-4s %6d %7d %6d %7d %6d %7d %5d %5d %5d" \
      $bank [lindex $outline 4] $net_name $vias(V6) $cuts(V6) $vias(V7) $cuts(V7) $vias(V8) $cuts(V8) \
      $straps(M7) $straps(M8) $straps(M9)]
  }
}

# M7 strap positions relative to each partition's own x origin
set net [$block findNet VDD]
dict for {bank outline} $banks {
  lassign $outline bx0 by0 bx1 by1 orient
  set offsets {}
  foreach wire [$net getSWires] {
    foreach sbox [$wire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} continue
      if {[$sbox xMin] < $bx0 || [$sbox xMax] > $bx1 || [$sbox yMax] < $by0 || [$sbox yMin] > $by1} continue
      lappend offsets [format %.3f [microns [expr {[$sbox xMin] - $bx0}]]]
    }
  }
  set offsets [lsort -real -unique $offsets]
  puts "$bank $orient VDD M7 x from origin: [llength $offsets] straps, first [lrange $offsets 0 1] last [lindex $offsets end]"
}

# M7 supply width in the spine, between the west and east partitions, and
# across the die, which the bands see
set west_edge 0
set east_edge [[$block getDieArea] xMax]
dict for {bank outline} $banks {
  lassign $outline bx0 by0 bx1 by1
  if {$bx1 <= $east_edge / 2 && $bx1 > $west_edge} {
    set west_edge $bx1
  }
  if {$bx0 >= $east_edge / 2 && $bx0 < $east_edge} {
    set east_edge $bx0
  }
}
set die_width [[$block getDieArea] dx]
foreach net_name {VDD VSS} {
  set spine_straps 0
  set spine_width 0
  set die_straps 0
  set die_strap_width 0
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach sbox [$wire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} continue
      incr die_straps
      incr die_strap_width [$sbox getDX]
      if {[$sbox xMax] > $west_edge && [$sbox xMin] < $east_edge} {
        incr spine_straps
        incr spine_width [expr {min([$sbox xMax], $east_edge) - max([$sbox xMin], $west_edge)}]
      }
    }
  }
  puts [format "%s M7 spine %.3f-%.3f um: %d straps, %.3f um; die: %d straps, %.3f um of %.3f um" \
    $net_name [microns $west_edge] [microns $east_edge] $spine_straps [microns $spine_width] \
    $die_straps [microns $die_strap_width] [microns $die_width]]
}
