# Band regions of the top. Synthesis flattens the design and names only the
# flops, so a module's cells are its flops and the gates whose fan-out ends in
# those flops alone. Gates that drive only partition pins stay free and settle
# in the spine. The global and detailed placers keep every cell outside a
# group out of its region, so later buffers join the band they stand in
# (join_bands), or they would be pushed into the channels.

proc is_register {inst} {
  regexp {^(SDFH|DFF|DLL|ICG)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] eq "CORE" && ![is_register $inst]}
}

# Gates of the fan-in cones of a set of flops, up to other flops, ports and
# macros. Scan and clock pins are not followed.
proc fan_in_cone {flops} {
  set found {}
  set queue $flops
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
          continue
        }
        set next [$other getInst]
        if {![is_gate $next] || [dict exists $found $next]} {
          continue
        }
        dict set found $next 1
        lappend queue $next
      }
    }
  }
  dict keys $found
}

proc band_regions {bands {port_bands {}} {pin_bands {}}} {
  set block [ord::get_db_block]
  set owner {}
  set members {}
  foreach {band box patterns} $bands {
    set flops {}
    foreach inst [$block getInsts] {
      if {![is_register $inst]} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend flops $inst
          dict set owner $inst $band
          break
        }
      }
    }
    dict set members $band $flops
  }

  # A gate in the cones of both bands stays free.
  foreach {band box patterns} $bands {
    foreach gate [fan_in_cone [dict get $members $band]] {
      if {![dict exists $owner $gate]} {
        dict set owner $gate $band
      } elseif {[dict get $owner $gate] ne $band} {
        dict set owner $gate shared
      }
    }
  }

  # The gates that drive a band's output ports join that band, even where a
  # register in the other band also reads them. Left free, the shared gates
  # settled halfway down the spine, far from the pins.
  foreach {band patterns} $port_bands {
    set drivers {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        continue
      }
      foreach pattern $patterns {
        if {![string match $pattern [$bterm getName]]} {
          continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
          if {[$iterm isOutputSignal] && [is_gate [$iterm getInst]]} {
            lappend drivers [$iterm getInst]
          }
        }
        break
      }
    }
    foreach gate [concat $drivers [fan_in_cone $drivers]] {
      dict set owner $gate $band
    }
  }

  # The gates that drive a band's partition input pins, back to the flops,
  # join that band too. Left free, the four partitions' request selects
  # settled in the north end of the spine, and the nets to and from them asked
  # 885 tracks of it 20 um below the band, where its three vertical layers
  # offer about 540 after the routing adjustments (run 34).
  foreach {band patterns} $pin_bands {
    set drivers {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        foreach pattern $patterns {
          if {![string match $pattern $pin]} {
            continue
          }
          foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [is_gate [$other getInst]]} {
              lappend drivers [$other getInst]
            }
          }
          break
        }
      }
    }
    set drivers [lsort -unique $drivers]
    set joined 0
    foreach gate [concat $drivers [fan_in_cone $drivers]] {
      if {![dict exists $owner $gate] || [dict get $owner $gate] ne $band} {
        incr joined
      }
      dict set owner $gate $band
    }
    puts "band $band: $joined gates by partition pins $patterns"
  }

  foreach {band box patterns} $bands {
    set region [odb::dbRegion_create $block $band]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region $band]
    set count 0
    dict for {inst name} $owner {
      if {$name eq $band} {
        $group addInst $inst
        incr count
      }
    }
    puts [format "band %s: %d cells in %.1f %.1f %.1f %.1f" $band $count {*}$box]
  }
}

# Cells outside any group join the band that their centre lies in.
proc join_bands {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![is_gate $inst] && ![is_register $inst]} {
          continue
        }
        set bounds [$inst getBBox]
        set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
        set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  puts "bands: $joined cells joined by location"
}

# Port buffers stand at their pins, moved inside the core, so that they join
# the band that holds the pin.
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match {input*} [$inst getName]] && ![string match {output*} [$inst getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
