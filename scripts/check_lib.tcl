# Procedures of the target checks (floorplan and structure)

set failures 0

proc result {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# A check that cannot run fails.
proc check {name body} {
  if {[catch {uplevel 1 $body} message] == 1} {
    result $name 0 "did not run: $message"
  }
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Follow a scan path from a net through buffers and inverters to the next
# scan element: an SI pin, a lockup latch's D or a partition's scan_in pin.
proc next_scan_pin {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        return $iterm
      }
      if {[string match DLL* [$master getName]] && $pin eq "D"} {
        return $iterm
      }
      if {[$master isBlock] && [string match scan_in* $pin]} {
        return $iterm
      }
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# Output ports that a net reaches through buffers and inverters
proc reached_ports {net} {
  set nets [list $net]
  set ports {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $ports
}

proc trace_chain {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set end "open"
  while {1} {
    set iterm [next_scan_pin $net]
    if {$iterm eq ""} {
      break
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set end "[$inst getName]/[[$iterm getMTerm] getName]"
      break
    }
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set end "lockup, [join [reached_ports [[$inst findITerm Q] getNet]] {, }]"
      break
    }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  list $length $end
}

# Scan chains of a level: count, balance, coverage and ends, as a pass flag
# and a line. A partition's chain ends in its lockup latch at scan_out, a top
# segment at the first partition's scan_in.
proc scan_chain_result {design chains balance} {
  set lengths {}
  set bad_ends 0
  for {set i 0} {$i < $chains} {incr i} {
    if {[$::block findBTerm "scan_in\[$i\]"] eq "NULL"} {
      lappend lengths 0
      continue
    }
    lassign [trace_chain $i] length end
    lappend lengths $length
    if {$design eq "btb_bank"} {
      set good [expr {$end eq "lockup, scan_out\[$i\]"}]
    } else {
      set good [expr {$end eq "u_bank0/scan_in\[$i\]"}]
    }
    if {!$good} {
      incr bad_ends
    }
  }
  set scan_flops 0
  set plain_flops 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan_flops
    } elseif {[string match DFF* $master]} {
      incr plain_flops
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set stitched [tcl::mathop::+ {*}$lengths]
  set balanced [expr {$shortest > 0 && $longest <= (1 + $balance) * $shortest}]
  set ok [expr {$balanced && $bad_ends == 0 && $stitched == $scan_flops && $plain_flops == 0}]
  list $ok "[llength $lengths] chains of $shortest to $longest flops (within [expr {round(100 * $balance)}]%), $stitched of $scan_flops scan flops stitched, $plain_flops plain flops, $bad_ends wrong ends"
}

# Areas in um2 as the specification counts utilization: macros, taps and
# end caps, other standard cells; fill is left out.
proc area_parts {} {
  set parts [dict create macro 0.0 tap 0.0 logic 0.0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    switch -glob -- [$master getType] {
      BLOCK* { dict set parts macro [expr {[dict get $parts macro] + $area}] }
      CORE_SPACER { }
      CORE_WELLTAP - ENDCAP* { dict set parts tap [expr {[dict get $parts tap] + $area}] }
      default { dict set parts logic [expr {[dict get $parts logic] + $area}] }
    }
  }
  return $parts
}

# Gaps around the top's four partitions in um: spine, east-west channel, and
# the west and east strips, both to the core's edge and to the die's.
proc top_channel_widths {} {
  foreach bank [macros_of btb_bank] {
    set boxes([$bank getName]) [box_um [$bank getBBox]]
  }
  lassign $boxes(u_bank0) ax0 ay0 ax1 ay1
  lassign $boxes(u_bank1) bx0 by0 bx1 by1
  lassign $boxes(u_bank2) cx0 cy0 cx1 cy1
  lassign $boxes(u_bank3) dx0 dy0 dx1 dy1
  lassign [box_um [$::block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  lassign [box_um [$::block getDieArea]] die_x0 die_y0 die_x1 die_y1
  dict create \
    spine [expr {max($bx0 - $ax1, $dx0 - $cx1)}] \
    east-west [expr {max($ay0 - $cy1, $by0 - $dy1)}] \
    west [expr {max($ax0, $cx0) - $core_x0}] \
    east [expr {$core_x1 - min($bx1, $dx1)}] \
    west-die [expr {max($ax0, $cx0) - $die_x0}] \
    east-die [expr {$die_x1 - min($bx1, $dx1)}]
}
