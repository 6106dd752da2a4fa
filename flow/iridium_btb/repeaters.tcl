# Repeaters of the nets between the bands and the partition pins
#
# Repair's slew and length fixes left the spine's request nets with a BUFx4
# every 30 um, 34 ps a stage (320 ps from the north band to u_bank3 in run
# 41), and global-route repair later took some of them out, which left one
# 273 um wire on M3 at 300 ps. These nets get their chain of buffers replaced
# by repeaters at a spacing set from the wire's RC, placed on the straight
# route through the spine and kept out of later buffer removal.

proc is_buffer {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp {^BUF} [$master getName]]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc inst_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# The chain of single-load buffers in front of a sink pin, back to the first
# gate, port or partition pin that drives it.
proc buffer_chain {sink} {
  set chain {}
  set net [$sink getNet]
  while {1} {
    if {[llength [$net getBTerms]] || [llength [net_loads $net]] != 1} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list $driver $chain]
    }
    lappend chain $inst
    set net [[inst_input $inst] getNet]
  }
}

# Sinks of the partitions' signal pins: the input pins themselves, and the
# single load at the end of each output pin's chain.
proc partition_sinks {pattern skip} {
  set block [ord::get_db_block]
  set sinks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[lsearch -glob $skip $pin] >= 0} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
        continue
      }
      while {[llength [$net getBTerms]] == 0 && [llength [net_loads $net]] == 1} {
        set load [lindex [net_loads $net] 0]
        if {![is_buffer [$load getInst]]} {
          lappend sinks $load
          break
        }
        set net [[inst_output [$load getInst]] getNet]
      }
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Repeaters every spacing microns or less on the route from the driver to the
# sink: across to the spine, along it, and across to the sink. Points that
# fall beyond the spine's ends are held at them. A gate that drives the net
# gets one more repeater beside it: in run 45 the request mux's last AOI21x1,
# which has no larger size, drove the wire from the north band to the first
# repeater at the spine's end in 150 ps (380 ps of slew). The caller joins
# these repeaters to the band they stand in.
proc plan_spine_repeaters {pattern skip spine_x spine_low spine_high spacing cell beside_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set planned {}
  set removed 0
  set beside 0
  foreach sink [partition_sinks $pattern $skip] {
    set found [buffer_chain $sink]
    if {$found eq ""} {
      continue
    }
    lassign $found driver chain
    lassign [iterm_centre $driver] driver_x driver_y
    lassign [iterm_centre $sink] sink_x sink_y
    set spine [expr {round($spine_x * $dbu)}]
    set across_driver [expr {abs($driver_x - $spine)}]
    set along [expr {abs($driver_y - $sink_y)}]
    set across_sink [expr {abs($sink_x - $spine)}]
    set length [expr {double($across_driver + $along + $across_sink) / $dbu}]
    set count [expr {int(ceil($length / $spacing)) - 1}]
    if {$count < 1 && ![llength $chain]} {
      continue
    }
    if {[llength $chain]} {
      foreach inst $chain {
        remove_buffers [get_cells [$inst getName]]
      }
      incr removed [llength $chain]
    }
    set load $sink
    for {set k 1} {$k <= $count} {incr k} {
      set distance [expr {$k * $length / ($count + 1) * $dbu - $across_sink}]
      set y [expr {$sink_y + ($driver_y > $sink_y ? 1 : -1) * max(0, min($distance, $along))}]
      set y [expr {max($spine_low * $dbu, min($spine_high * $dbu, $y))}]
      set name [format "spine_repeater_%d" [llength $planned]]
      insert_buffer -buffer_cell $cell -load_pins [sta_pin $load] \
        -location [list $spine_x [expr {double($y) / $dbu}]] -buffer_name $name
      set inst [[net_driver [$load getNet]] getInst]
      lappend planned $inst
      set load [inst_input $inst]
    }
    if {![[[$driver getInst] getMaster] isBlock] && ($count >= 1 || [llength $chain])} {
      set name [format "spine_repeater_%d" [llength $planned]]
      insert_buffer -buffer_cell $beside_cell -load_pins [sta_pin $load] \
        -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] -buffer_name $name
      lappend planned [[net_driver [$load getNet]] getInst]
      incr beside
    }
  }
  puts "spine repeaters: [llength $planned] placed, $beside of them beside their driving gate, $removed chain buffers removed"
  return $planned
}
