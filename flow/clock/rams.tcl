# SRAM clocks on the register tree
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# ungated register tree $ram_clock_lead levels above the leaf buffer nearest
# to it. The wire from that level differs from SRAM to SRAM, so
# balance_ram_clocks then puts delay buffers ahead of each SRAM's buffer until
# its clock comes no more than $ram_clock_max_lead ps before the registers'
# mean. Hung on a tree net directly, the long wire to its 25 fF pin gave a
# slew above the SRAM's limit and clocked it 85 ps after the flops' mean. Clocked
# level with them or a little ahead, its inputs (50 ps of hold) need few
# hold buffers, and its read paths have slack to spare.

proc ram_clock_pins {masters} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

proc ungated {inst} {
  while {[[$inst getMaster] getName] in $::clock_buffers} {
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq ""} {
      return 1
    }
    set inst $driver
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc hang_ram_clocks {ram_pins} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_buffers} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ![ungated $inst]} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" &&
          [[[$iterm getInst] getMaster] getName] ni $::clock_buffers} {
        set box [$inst getBBox]
        lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
        break
      }
    }
  }

  set ram_buffer_master [[ord::get_db] findMaster $::ram_clock_buffer]
  set offset [ord::microns_to_dbu [expr {$::macro_halo + 1.0}]]
  set index 0
  foreach pin $ram_pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
      list [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}] [lindex $leaf 2]
    }]] 0 1]
    set source [[$nearest findITerm A] getNet]
    for {set level 1} {$level < $::ram_clock_lead} {incr level} {
      set driver [net_driver $source]
      if {$driver eq "" || [[$driver getMaster] getName] ni $::clock_buffers} {
        break
      }
      set source [[$driver findITerm A] getNet]
    }

    # the buffer stands outside the halo, level with the pin
    set ram [[$pin getInst] getBBox]
    if {$x - [$ram xMin] < [$ram xMax] - $x} {
      set buffer_x [expr {[$ram xMin] - $offset - [$ram_buffer_master getWidth]}]
    } else {
      set buffer_x [expr {[$ram xMax] + $offset}]
    }
    set buffer [odb::dbInst_create $block $ram_buffer_master clkbuf_ram_$index]
    set net [odb::dbNet_create $block clknet_ram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts "[[$pin getInst] getName]/clk: [$buffer getName] on [$source getName]"
    incr index
  }
  global_connect
}

# clock arrival at an SRAM's clock pin and the registers' mean, at the slow
# corner, in ps
proc ram_clock_arrival {pin} {
  set vertex [lindex [[sta::find_pin "[[$pin getInst] getName]/clk"] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  sta::time_sta_ui [dict get $found clk SS]
}

proc register_clock_mean {} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend values [sta::time_sta_ui [dict get $corners SS]]
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc balance_ram_clocks {ram_pins} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::ram_clock_delay_buffer]
  set added 0
  for {set round 0} {$round < $::ram_clock_rounds} {incr round} {
    estimate_parasitics -placement
    set mean [register_clock_mean]
    set early {}
    foreach pin $ram_pins {
      set arrival [ram_clock_arrival $pin]
      puts [format "%s/clk: %.1f ps, registers' mean %.1f ps" [[$pin getInst] getName] $arrival $mean]
      if {$arrival < $mean - $::ram_clock_max_lead} {
        lappend early $pin
      }
    }
    if {![llength $early]} {
      break
    }

    # one delay buffer ahead of each early SRAM's clock buffer
    foreach pin $early {
      set head [net_driver [$pin getNet]]
      while {[set driver [net_driver [[$head findITerm A] getNet]]] ne "" &&
             [string match clkbuf_ram_* [$driver getName]]} {
        set head $driver
      }
      set input [$head findITerm A]
      set source [$input getNet]
      set delay [odb::dbInst_create $block $delay_master clkbuf_ram_delay_$added]
      set net [odb::dbNet_create $block clknet_ram_delay_$added]
      $net setSigType CLOCK
      $input disconnect
      [$delay findITerm A] connect $source
      [$delay findITerm Y] connect $net
      $input connect $net
      $delay setLocation {*}[$head getLocation]
      $delay setPlacementStatus PLACED
      # A cell outside a region's group may not stand in the region, so the
      # delay buffer joins its head's band; else it is legalized out of reach.
      if {[set group [$head getGroup]] ne "NULL"} {
        $group addInst $delay
      }
      incr added
    }
    global_connect
    detailed_placement
  }
  puts "SRAM clocks: $added delay buffers in $round rounds"
}
