# btb_bank abstract: LEF and one timing view per session (VIEW = LEF, SS, FF or TT)

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/btb_bank/setup.tcl
set view $::env(VIEW)
if {$view ne "LEF"} {
  set ::env(FLOW_CORNERS) $view
}
source $flow_dir/lib/load.tcl
source $flow_dir/lib/views.tcl

set stage $::env(ABSTRACT_STAGE)
if {$stage in {cts groute route eco}} {
  set ::clock_tree_built 1
}
load_design $::env(BUILD_DIR)/$stage.odb
set views $::env(BLOCK_VIEWS)

if {$view eq "LEF"} {
  write_block_lef $views/btb_bank.lef
  # the routed partition's netlist and layout, for the top
  if {$stage in {route eco}} {
    global_connect
    write_def $views/btb_bank.def
    write_netlist $views/btb_bank.v
    write_gds $views/btb_bank.def $views/btb_bank.gds
  }
} else {
  if {$stage in {route eco}} {
    extract_corners $views/btb_bank
  } else {
    # The clock wires are estimated with the clock layer's RC, as the
    # partition's clock tree stage builds them. With the platform's default
    # clock RC (51 ohm/um, the lower layers) the early view put the clock
    # tree paths at 185.8 to 264.9 ps at SS, against 161.6 to 219.5 ps in the
    # routed partition's, and the top balanced its registers 35 ps late
    # against the partitions' (run 56).
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }
  write_timing_model -library_name btb_bank_$view $views/btb_bank_$view.lib

  # Before the tree the partition's arcs count from an ideal clock, yet the
  # model still gives its clk pin the unbuffered net's delay as a clock tree
  # path (745 ps at SS), which the top, with ideal clocks, took off every
  # output. The placed view drops it.
  if {$stage eq "place"} {
    set handle [open $views/btb_bank_$view.lib]
    set text [read $handle]
    close $handle
    set dropped [regsub -all {\n\s*timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}\s*\}} $text {} text]
    if {$dropped != 2} {
      error "abstract: expected 2 clock tree paths in the $view view, found $dropped"
    }
    set handle [open $views/btb_bank_$view.lib w]
    puts -nonewline $handle $text
    close $handle
  }
}
