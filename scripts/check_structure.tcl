# Structural targets that sign-off does not measure, on a database of either level.
# openroad -no_init -exit scripts/check_structure.tcl, with ODB set (DESIGN defaults to the block's name).
#
# read-capture   every rd_out bit of an SRAM reaches exactly one load, the D pin of a flop,
#                through nothing but single-load buffers or inverters
# bist-mux       at most one BIST mux between a launch flop and any SRAM input (clk aside).
#                The BIST enable is a port or register named bist_en or bist_en_q, its select
#                nets are those it reaches through buffers and inverters, and a BIST mux cell
#                is any cell but a buffer or inverter with an input on one. ASAP7 has no mux
#                cell, and synthesis builds a 2:1 mux from an AND-OR pair with inverters on
#                the select, so every input needs a BIST mux cell and none may lie more than
#                two cells (buffers and inverters aside) from the pin. The bank macros
#                (fakeram7_64x256) must also be at most two cells deep from at most three start
#                points (flops, ports, macro pins, constants aside), as their launch flops sit
#                right before the mux.
# hold-buffers   area of the cells that repair_timing -hold inserts (it names them hold<n>)
#                over all standard cells but taps and fill, under 10% (the flow's check_hold_buffers)
# slvt-share     SLVT cells among logic cells, at most 32% (the flow's check_vt_share)
# utilization    partition: macros, standard cells and taps (fill aside) over the core, 52 +/- 1%
# channels       top: spine and east-west channel, and the west and east strips to the die edge,
#                at most 12 um
# scan-chains    eight chains, within 10% (the floorplan check's own tracing)
#
# Not checked here: the logic function of the cone, and hold buffers that other tools
# name differently.

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow lib kit.tcl]
source [file join $script_dir .. flow lib checks.tcl]
source [file join $script_dir check_lib.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : [$block getName]}]

# targets
set mux_depth 2
set mux_start_points 3
set hold_buffer_pattern hold*
set hold_limit 0.10
set slvt_limit 0.32
set target_utilization 0.52
set utilization_tolerance 0.01
set maximum_channel 12.0
set target_chains 8
set chain_balance 0.10
set start_point_cap 64

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]
}

proc is_constant {inst} {
  regexp {^TIE} [[$inst getMaster] getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SRAMs of this level; the top's partitions are checked at their own level
set rams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend rams $inst
  }
}

# every rd_out bit to one capture flop
proc read_loads {net} {
  set hops 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
    if {[llength $loads] != 1 || [string match *dbBTerm* [lindex $loads 0]]} {
      return [list $loads $hops]
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_repeater $inst]} {
      return [list $loads $hops]
    }
    set next "NULL"
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set next [$output getNet]
      }
    }
    if {$next eq "NULL"} {
      return [list {} $hops]
    }
    set net $next
    incr hops
  }
}

check read-capture {
  set bits 0
  set good 0
  set repeated 0
  set wrong {}
  foreach ram $rams {
    foreach iterm [$ram getITerms] {
      if {![string match rd_out* [[$iterm getMTerm] getName]]} {
        continue
      }
      incr bits
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend wrong "[pin_name $iterm] open"
        continue
      }
      lassign [read_loads $net] loads hops
      set load [lindex $loads 0]
      if {[llength $loads] == 1 && ![string match *dbBTerm* $load] &&
          [is_register [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
        incr good
        if {$hops} {
          incr repeated
        }
      } else {
        set names [lmap item [lrange $loads 0 2] {
          expr {[string match *dbBTerm* $item] ? [$item getName] : [pin_name $item]}
        }]
        lappend wrong "[pin_name $iterm] drives [llength $loads] loads ([join $names {, }])"
      }
    }
  }
  set ok [expr {$bits > 0 && $good == $bits}]
  result read-capture $ok "$good of $bits rd_out bits of [llength $rams] SRAMs drive one flop's D ($repeated through buffers)[expr {[llength $wrong] ? ", wrong: [join [lrange $wrong 0 2] {; }]" : ""}]"
}

# Depth and start points of the fan-in cone of a net, through combinational
# cells back to flops, ports and macro or partition pins. Buffers and
# inverters add no depth.
proc cone {net} {
  set name [$net getName]
  if {[info exists ::cone_memo($name)]} {
    return $::cone_memo($name)
  }
  set ::cone_memo($name) {0 {}}
  set depth 0
  set starts {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set starts "port [$bterm getName]" 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_register $inst]} {
      dict set starts [pin_name $iterm] 1
      continue
    }
    if {[is_constant $inst]} {
      continue
    }
    set step [expr {[is_repeater $inst] ? 0 : 1}]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      lassign [cone [$input getNet]] input_depth input_starts
      set depth [expr {max($depth, $input_depth + $step)}]
      if {[dict size $starts] < $::start_point_cap} {
        set starts [dict merge $starts $input_starts]
      }
    }
  }
  set ::cone_memo($name) [list $depth $starts]
  return $::cone_memo($name)
}

proc histogram {counts} {
  join [lmap key [lsort -dictionary [dict keys $counts]] {format "%s:%d" $key [dict get $counts $key]}] " "
}

# The deepest BIST cell in the fan-in cone of a net, counted in logic cells
# from the net, and its name. 0 means none.
proc bist_level {net} {
  set name [$net getName]
  if {[info exists ::bist_memo($name)]} {
    return $::bist_memo($name)
  }
  set ::bist_memo($name) {0 {}}
  set level 0
  set deepest {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_register $inst] || [is_constant $inst]} {
      continue
    }
    set repeater [is_repeater $inst]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {!$repeater && [dict exists $::is_select [[$input getNet] getName]]} {
        dict set ::bist_cells [$inst getName] 1
        if {$level < 1} {
          set level 1
          set deepest [$inst getName]
        }
      }
      lassign [bist_level [$input getNet]] input_level input_cell
      if {$input_level && $input_level + !$repeater > $level} {
        set level [expr {$input_level + !$repeater}]
        set deepest $input_cell
      }
    }
  }
  set ::bist_memo($name) [list $level $deepest]
  return $::bist_memo($name)
}

check bist-mux {
  # BIST enable and select nets
  # The partition's muxes select on bist_en_q, the collar's registered copy of the
  # bist_en port, so a register of either name counts as the enable.
  set enables {}
  set select_nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^bist_en(_q)?$} [$bterm getName]]} {
      lappend enables [$bterm getName]
      lappend select_nets [$bterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    regsub {\$.*$} [$inst getName] {} name
    if {[is_register $inst] && [regexp {^bist_en(_q)?$} [lindex [split $name .] end]]} {
      lappend enables [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend select_nets [$iterm getNet]
        }
      }
    }
  }

  set is_select {}
  while {[llength $select_nets]} {
    set net [lindex $select_nets 0]
    set select_nets [lrange $select_nets 1 end]
    if {$net eq "NULL" || [dict exists $is_select [$net getName]]} {
      continue
    }
    dict set is_select [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend select_nets [$output getNet]
          }
        }
      }
    }
  }

  set bist_cells {}
  set pins 0
  set levels {}
  set depths {}
  set widths {}
  set wrong {}
  foreach ram $rams {
    set bank [expr {[[$ram getMaster] getName] eq "fakeram7_64x256"}]
    foreach iterm [$ram getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin eq "clk"} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend wrong "[pin_name $iterm] open"
        continue
      }
      set reasons {}

      # BIST mux at the pins, every SRAM
      lassign [bist_level $net] level cell
      dict incr levels $level
      if {$level == 0} {
        lappend reasons "no BIST cell"
      } elseif {$level > $mux_depth} {
        lappend reasons "BIST cell $cell ([[[$block findInst $cell] getMaster] getName]) $level cells from the pin"
      }

      # depth and start points, bank macros
      lassign [cone $net] depth starts
      set count [dict size $starts]
      set width [expr {$count >= $start_point_cap ? "${start_point_cap}+" : $count}]
      dict incr depths $depth
      dict incr widths $width
      if {$bank && ($depth > $mux_depth || $count > $mux_start_points || $count == 0)} {
        lappend reasons "$depth deep from $width start points"
      }

      if {[llength $reasons]} {
        lappend wrong "[pin_name $iterm] [join $reasons {, }]"
      }
    }
  }
  set ok [expr {$pins > 0 && [llength $enables] > 0 && [llength $wrong] == 0}]
  result bist-mux $ok "$pins inputs of [llength $rams] SRAMs, [dict size $bist_cells] BIST mux cells on the select of [expr {[llength $enables] ? [join $enables {, }] : "no bist_en port or register"}], deepest BIST cell [histogram $levels], depth [histogram $depths], start points [histogram $widths][expr {[llength $wrong] ? ", [llength $wrong] wrong: [join [lrange $wrong 0 2] {; }]" : ""}]"
}

check hold-buffers {
  set line ""
  set ok [expr {[catch {tee -variable line -quiet "check_hold_buffers $hold_limit"} message] == 0}]
  result hold-buffers $ok [string trim "$line [expr {$ok ? "" : $message}]"]
}

check slvt-share {
  set line ""
  set ok [expr {[catch {tee -variable line -quiet "check_vt_share SLVT $slvt_limit"} message] == 0}]
  result slvt-share $ok [string trim "$line [expr {$ok ? "" : $message}]"]
}

# utilization of a partition, channels of the top
check [expr {$design eq "btb_bank" ? "utilization" : "channels"}] {
  if {$design eq "btb_bank"} {
    set parts [area_parts]
    lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
    set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set used [expr {([dict get $parts macro] + [dict get $parts tap] + [dict get $parts logic]) / $core_area}]
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    result utilization [expr {abs($used - $target_utilization) <= $utilization_tolerance}] [format \
      "%.1f%% %s (macros %.0f, taps %.0f, cells %.0f of %.0f um2), target %.0f +/- %.0f%%" \
      [expr {100 * $used}] [expr {$routed ? "routed" : "before routing"}] [dict get $parts macro] \
      [dict get $parts tap] [dict get $parts logic] $core_area \
      [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
  } else {
    set widths [top_channel_widths]
    set wrong {}
    foreach name {spine east-west west-die east-die} {
      set width [dict get $widths $name]
      if {$width > $maximum_channel || $width < 0} {
        lappend wrong [format "%s %.2f" $name $width]
      }
    }
    result channels [expr {[llength $wrong] == 0}] [format \
      "spine %.2f, east-west %.2f, strips to the die edge %.2f and %.2f um (to the core edge %.2f and %.2f), at most %.0f%s" \
      [dict get $widths spine] [dict get $widths east-west] [dict get $widths west-die] [dict get $widths east-die] \
      [dict get $widths west] [dict get $widths east] $maximum_channel \
      [expr {[llength $wrong] ? ", over: [join $wrong {, }]" : ""}]]
  }
}

check scan-chains {
  result scan-chains {*}[scan_chain_result $design $target_chains $chain_balance]
}

if {$failures} {
  puts "check_structure: $failures failed"
  exit 1
}
puts "check_structure: all passed"
exit 0
