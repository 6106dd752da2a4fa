# Routing blockages on the top's tracks that run just outside a partition's
# obstruction. The top's tracks count from the die's origin, so they do not
# line up with the partitions' edges, and the obstruction blocks only the
# router's nodes inside it. A via on a track whose centre line stays outside
# the edge can still land its pad in the obstruction: the M7 track at
# x = 220.688, 12 nm west of u_bank1, takes a V6 whose M6 pad reaches 15 nm
# into the partition (the M6 short of req_tag[65] in runs 41 and 42). Each such
# track gets a blockage on its own layer along the edge, so that the router
# has no node on it. A shape that stays outside the edge must also keep the
# obstructed layer's spacing to it, and an obstruction is a wide shape: on
# M4 to M7 the spacing table asks 72 nm beside a shape wider than 32 nm, not
# the 32 nm of two minimum wires. The M7 track at x = 220.624, 76 nm west of
# u_bank1, lands a V6 pad whose M6 end stays 49 nm from the obstruction (the
# M6 spacing marker of run 52, at (220.68, 367.44) um). A track is therefore
# blocked when its wire or pad comes nearer the edge than that spacing.
# Sourced by the floorplan once the partitions are placed.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lowest_level [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest_level [[$tech findLayer $max_routing_layer] getRoutingLevel]

# pads of the default vias: half extents in x and y on each layer, per pair
set pad_reach [dict create]
foreach via [$tech getVias] {
  if {![$via isDefault]} {
    continue
  }
  set bottom [[$via getBottomLayer] getName]
  set top [[$via getTopLayer] getName]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set other [expr {[$layer getName] eq $bottom ? $top : $bottom}]
    set key [list $other [$layer getName]]
    set reach_x [expr {max(-[$box xMin], [$box xMax])}]
    set reach_y [expr {max(-[$box yMin], [$box yMax])}]
    if {[dict exists $pad_reach $key]} {
      lassign [dict get $pad_reach $key] old_x old_y
      set reach_x [expr {max($reach_x, $old_x)}]
      set reach_y [expr {max($reach_y, $old_y)}]
    }
    dict set pad_reach $key [list $reach_x $reach_y]
  }
}

# How far the shapes that a track of layer track_layer brings onto layer
# obstructed reach across an edge (axis x or y) and along it: the track's own
# wire when the two are one layer, else the pad of the via between them.
proc track_reach {track_layer obstructed axis pad_reach} {
  if {[$track_layer getName] eq [$obstructed getName]} {
    set half_width [expr {[$track_layer getWidth] / 2}]
    return [list $half_width $half_width]
  }
  set key [list [$track_layer getName] [$obstructed getName]]
  if {![dict exists $pad_reach $key]} {
    return {0 0}
  }
  lassign [dict get $pad_reach $key] reach_x reach_y
  return [expr {$axis eq "x" ? [list $reach_x $reach_y] : [list $reach_y $reach_x]}]
}

# blockages by partition, layer and track line, with their span along the edge
set keepouts [dict create]
foreach bank [get_cells -filter "ref_name == btb_bank" $bank_pattern] {
  set name [get_full_name $bank]
  set inst [$block findInst $name]
  set transform [$inst getTransform]
  foreach obstruction [[$inst getMaster] getObstructions] {
    set obstructed [$obstruction getTechLayer]
    if {[$obstructed getType] ne "ROUTING"} {
      continue
    }
    set corner0 [odb::new_Point [$obstruction xMin] [$obstruction yMin]]
    set corner1 [odb::new_Point [$obstruction xMax] [$obstruction yMax]]
    $transform apply $corner0
    $transform apply $corner1
    set x0 [expr {min([$corner0 x], [$corner1 x])}]
    set x1 [expr {max([$corner0 x], [$corner1 x])}]
    set y0 [expr {min([$corner0 y], [$corner1 y])}]
    set y1 [expr {max([$corner0 y], [$corner1 y])}]
    # sides: axis across the edge, edge position, outward sense, span along it
    set sides [list [list x $x0 -1 $y0 $y1] [list x $x1 1 $y0 $y1] \
      [list y $y0 -1 $x0 $x1] [list y $y1 1 $x0 $x1]]
    set obstructed_level [$obstructed getRoutingLevel]
    # spacing to the obstruction: the layer's table at the obstruction's
    # width, over a run along the edge as long as the obstruction
    set obs_width [expr {min($x1 - $x0, $y1 - $y0)}]
    set obs_length [expr {max($x1 - $x0, $y1 - $y0)}]
    set obs_spacing [$obstructed getSpacing $obs_width $obs_length]
    for {set level [expr {max($lowest_level, $obstructed_level - 1)}]} \
        {$level <= min($highest_level, $obstructed_level + 1)} {incr level} {
      set track_layer [$tech findRoutingLayer $level]
      set grid [$block findTrackGrid $track_layer]
      if {$grid eq "NULL"} {
        continue
      }
      foreach side $sides {
        lassign $side axis edge sense along0 along1
        # Only tracks that run along the edge can sit beside it.
        if {($axis eq "x") != ([$track_layer getDirection] eq "VERTICAL")} {
          continue
        }
        lassign [track_reach $track_layer $obstructed $axis $pad_reach] across along
        if {$across == 0} {
          continue
        }
        set across [expr {$across + $obs_spacing}]
        set along [expr {$along + $obs_spacing}]
        set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
        foreach line $lines {
          set gap [expr {$sense * ($line - $edge)}]
          if {$gap < 0 || $gap >= $across} {
            continue
          }
          set key [list $name [$track_layer getName] $axis $line]
          set low [expr {$along0 - $along}]
          set high [expr {$along1 + $along}]
          if {[dict exists $keepouts $key]} {
            lassign [dict get $keepouts $key] old_low old_high
            set low [expr {min($low, $old_low)}]
            set high [expr {max($high, $old_high)}]
          }
          dict set keepouts $key [list $low $high]
        }
      }
    }
  }
}

foreach key [dict keys $keepouts] {
  lassign $key bank layer_name axis line
  lassign [dict get $keepouts $key] low high
  set layer [$tech findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  if {$axis eq "x"} {
    odb::dbObstruction_create $block $layer [expr {$line - $half_width}] $low [expr {$line + $half_width}] $high
  } else {
    odb::dbObstruction_create $block $layer $low [expr {$line - $half_width}] $high [expr {$line + $half_width}]
  }
  puts [format "keep-out track %s %s %s = %.3f um, %.3f to %.3f um" $bank $layer_name $axis \
    [ord::dbu_to_microns $line] [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}
puts "keep-out tracks beside the partitions: [dict size $keepouts]"
