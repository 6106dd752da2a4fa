# btb_bank global placement: scan stitch, pins, buffer trees, timing-driven placement

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/btb_bank/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/fanout.tcl

load_design $::env(BUILD_DIR)/power.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# macros and supply grid
# check_power_grid fails on a placed cell that is not yet on its row, so the
# grid is checked while only macros, taps and endcaps are placed.
check_macros
check_power_grid -net VDD
check_power_grid -net VSS

# ABC's buffers go, so that repair buffers by the placed wires.
remove_buffers

# first placement, pins free
global_placement -skip_io -density $place_density

# scan chains by location
source $flow_dir/scan/stitch.tcl

# pins by the placed cells
source $flow_dir/btb_bank/pins.tcl

# A buffer at each port, so that the top's wires meet no logic of the
# partition directly.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer trees for the scan enable, the reset and wide selects
buffer_high_fanout $fanout_limit $fanout_leaf_buffer $fanout_trunk_buffer $fanout_leaf $fanout_branch
global_connect

# timing-driven placement
# Not routability-driven: its congestion estimate flags the SRAM pin edges,
# which global routing passes without overflow, and the extra spreading
# costs wire length and slack.
global_placement -density $place_density -timing_driven

# Lockup latches beside their scan_out pins. A latch opens at the falling
# edge, so the path from it through the next partition's scan_in has half a
# cycle; the wire from the chain's last flop to the latch has the whole cycle.
# Detailed placement after repair legalises them.
set core [$block getCoreArea]
# Buffers that timing-driven placement put between a latch and its pin go
# there too.
for {set i 0} {$i < $scan_chains} {incr i} {
  set inst [$block findInst scan_lockup_$i]
  set box [[lindex [[$block findBTerm "scan_out\[$i\]"] getBPins] 0] getBBox]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax]))}]
  while {1} {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {min([$box xMin], [$core xMax] - $width)}] $y
    set net [[lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }] 0] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength [$net getBTerms]] == 1 && [llength $loads] == 0} {
      break
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
      error "scan_out\[$i\]: [$net getName] is not a single-load path to the pin"
    }
    set inst [[lindex $loads 0] getInst]
  }
}

# The buffers that the timing-driven passes add have no supply yet.
global_connect

# checks
estimate_parasitics -placement
check_constraints
check_supplies

write_db $::env(BUILD_DIR)/gplace.odb
report_stage gplace 1
