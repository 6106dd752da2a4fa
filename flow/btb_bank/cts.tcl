# btb_bank clock tree: register tree, SRAM clocks, setup and hold repair at both corners

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/btb_bank/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl

load_design $::env(BUILD_DIR)/place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, balanced
# apart from the flops. They are hung on the register tree afterwards.
set ram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ram_pins $pin
    $pin disconnect
  }
}

# clock tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# SRAM clocks on the register tree
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# ungated register tree $ram_clock_lead levels above the leaf buffer nearest
# to it. Hung on a tree net directly, the long wire to its 25 fF pin gave a
# slew above the SRAM's limit and clocked it 85 ps after the flops' mean. Clocked
# level with them or a little ahead, its inputs (50 ps of hold) need few
# hold buffers, and its read paths have slack to spare.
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

set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || ![ungated $inst]} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" &&
        [[[$iterm getInst] getMaster] getName] ni $clock_buffers} {
      set box [$inst getBBox]
      lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
      break
    }
  }
}

set ram_buffer_master [[ord::get_db] findMaster $ram_clock_buffer]
set offset [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
set index 0
foreach pin $ram_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
    list [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}] [lindex $leaf 2]
  }]] 0 1]
  set source [[$nearest findITerm A] getNet]
  for {set level 1} {$level < $ram_clock_lead} {incr level} {
    set driver [net_driver $source]
    if {$driver eq "" || [[$driver getMaster] getName] ni $clock_buffers} {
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

# legal tree
detailed_placement

# port budgets from the built tree
set ::clock_tree_built 1
apply_constraints
estimate_parasitics -placement
report_clock_tree
report_register_latency
report_corners

# setup and hold repair
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose
global_connect

# checks
estimate_parasitics -placement
report_corners
check_constraints
check_supplies
report_register_latency
check_vt_share SLVT $slvt_limit
check_hold_buffers $hold_buffer_limit

write_db $::env(BUILD_DIR)/cts.odb
report_stage cts 1
