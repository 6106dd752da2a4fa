# Checks that stop a stage. Each ends in utl::error, so openroad exits
# non-zero and make stops at the stage.

# An SDC lookup that matches nothing would drop its constraint without a
# word, so every "not found" warning while the SDC is read is an error.
proc read_constraints {file} {
  set ::unmatched_lookups {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched_lookups [format "STA-%04d %s" $id $message]
    }
    ::sta::sta_warn_plain $id $message
  }
  set status [catch {read_sdc $file} result options]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$status} {
    return -options $options $result
  }
  set count [llength $::unmatched_lookups]
  if {$count} {
    foreach line $::unmatched_lookups {
      puts "unmatched: $line"
    }
    utl::error FLW 10 "$file: SDC lookups that match nothing: $count, first: [lindex $::unmatched_lookups 0]"
  }
}

# constraints: every endpoint timed, every register clocked
proc check_constraints {} {
  tee -variable text -quiet {check_setup -verbose}
  set problems [regexp -all -line {^Warning: .*} $text]
  if {$problems} {
    puts $text
    utl::error FLW 11 "check_setup: [join [regexp -all -inline -line {^Warning: .*} $text] { }]"
  }
  puts "constraints: check_setup clean"
}

# macros: fixed, inside the core, apart from each other, turned as the
# floorplan plans, and every signal pin centred on a track of its layer
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set problems {}
  set tracks {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }

    set planned [planned_orientation $name]
    if {$planned eq ""} {
      lappend problems "$name has no planned orientation"
    } elseif {[$macro getOrient] ne $planned} {
      lappend problems "$name is [$macro getOrient], planned $planned"
    }

    set off_track {}
    foreach iterm [$macro getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      set layer_name [$layer getName]
      set pin [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set axis y
        set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
      } else {
        set axis x
        set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
      }
      if {![dict exists $tracks $layer_name $axis]} {
        set grid [$block findTrackGrid $layer]
        set coordinates [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
        dict set tracks $layer_name $axis [lsort -integer -unique $coordinates]
      }
      if {[lsearch -sorted -integer [dict get $tracks $layer_name $axis] $center] < 0} {
        lappend off_track "[$mterm getName] ($layer_name $axis [ord::dbu_to_microns $center])"
      }
    }
    if {[llength $off_track]} {
      lappend problems "$name has [llength $off_track] pins off track: [join [lrange $off_track 0 2] {, }]"
    }
  }

  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }

  if {[llength $problems]} {
    foreach problem $problems {
      puts "macro: $problem"
    }
    utl::error FLW 12 "[llength $problems] macro placement problems, first: [lindex $problems 0]"
  }
  puts "macros: $count fixed, inside the core, apart, as planned, pins on tracks"
}

# supplies: every supply pin of a cell, macro or partition on VDD or VSS
proc check_supplies {} {
  set block [ord::get_db_block]
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        set expected VDD
      } elseif {$type eq "GROUND"} {
        set expected VSS
      } else {
        continue
      }
      set net [$iterm getNet]
      set actual [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
      if {$actual ne $expected} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on $actual"
      }
    }
  }
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
      puts "supply: $problem"
    }
    utl::error FLW 13 "[llength $problems] supply pins not on VDD or VSS, first: [lindex $problems 0]"
  }
  puts "supplies: every supply pin on VDD or VSS"
}

# share of one threshold voltage among the logic cells, taps and fill aside
proc check_vt_share {vt limit} {
  set tag [vt_tag $vt]
  set cells 0
  set matching 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_$tag [$master getName]]} {
      incr matching
    }
  }
  set share [expr {$cells ? double($matching) / $cells : 0.0}]
  puts [format "vt share: %d of %d cells %s (%.1f%%, at most %.0f%%)" $matching $cells $vt \
    [expr {100 * $share}] [expr {100 * $limit}]]
  if {$share > $limit} {
    utl::error FLW 15 [format "%s share %.1f%% above %.0f%%" $vt [expr {100 * $share}] [expr {100 * $limit}]]
  }
}

# hold buffers' share of the standard-cell area, taps and fill aside
proc check_hold_buffers {limit} {
  set total 0.0
  set hold 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set total [expr {$total + $area}]
    if {[string match $::hold_buffer_pattern [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  set share [expr {$total > 0 ? $hold / $total : 0.0}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "hold buffers: %d, %.1f um2 of %.1f um2 (%.1f%%, under %.0f%%)" $count \
    [expr {$hold / $dbu / $dbu}] [expr {$total / $dbu / $dbu}] [expr {100 * $share}] [expr {100 * $limit}]]
  if {$share >= $limit} {
    utl::error FLW 16 [format "hold buffers take %.1f%% of the cell area, limit %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
  }
}

# the router's violation report: every line read, no marker left
proc check_routing {report} {
  if {![file exists $report]} {
    utl::error FLW 21 "$report: no violation report from the router"
  }
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set types {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      dict incr types [string trim $type]
    } elseif {![regexp {^\s*$|^\s+srcs:|^\s+bbox = } $line]} {
      utl::error FLW 22 "$report line $number not understood: $line"
    }
  }
  set count [tcl::mathop::+ 0 {*}[dict values $types]]
  dict for {type markers} $types {
    puts "routing: $markers $type"
  }
  puts "routing: $count violations"
  if {$count} {
    utl::error FLW 23 "$count routing violations in $report"
  }
  if {![design_is_routed]} {
    utl::error FLW 24 "signal nets left unrouted"
  }
}

# Rail feeds: every point of a standard-cell rail on layer rail_layer lies
# within limit microns of a via that joins the rail to the layer above.
# pdngen drops a rail's vias where they would come too near another grid's
# halo and trims the straps back to the next via, without a warning: on
# run 57's top, the first rows above the north partitions, 56 nm above the
# partitions' grid halo, had a VSS rail fed only at the spine for 210 um,
# and sign-off read 5.04% of static drop on it.
proc check_rail_feeds {rail_layer limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($limit * $dbu)}]
  set starved {}
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set rails {}
    set feeds [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq $rail_layer} {
            dict lappend feeds [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        } elseif {[[$box getTechLayer] getName] eq $rail_layer && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    foreach rail $rails {
      lassign $rail x0 x1 y
      incr count
      set xs {}
      if {[dict exists $feeds $y]} {
        foreach x [lsort -integer [dict get $feeds $y]] {
          if {$x >= $x0 && $x <= $x1} {
            lappend xs $x
          }
        }
      }
      if {![llength $xs]} {
        set gap [expr {$x1 - $x0}]
      } else {
        set gap [expr {max([lindex $xs 0] - $x0, $x1 - [lindex $xs end])}]
        for {set i 1} {$i < [llength $xs]} {incr i} {
          set gap [expr {max($gap, ([lindex $xs $i] - [lindex $xs $i-1]) / 2)}]
        }
      }
      if {$gap > $reach} {
        lappend starved [format "%s rail at y = %.3f um, x = %.3f to %.3f um: %d vias, a point %.1f um from the nearest" \
          [$net getName] [expr {double($y) / $dbu}] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
          [llength $xs] [expr {double($gap) / $dbu}]]
      }
    }
  }
  if {!$count} {
    utl::error FLW 42 "no followpin rails on $rail_layer"
  }
  foreach line [lrange $starved 0 19] {
    puts "rail feeds: $line"
  }
  if {[llength $starved]} {
    utl::error FLW 43 "[llength $starved] of $count rails on $rail_layer have a point more than $limit um from a via to the layer above"
  }
  puts "rail feeds: $count rails on $rail_layer, each point within $limit um of a via"
}
