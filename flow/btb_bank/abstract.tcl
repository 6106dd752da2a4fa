# btb_bank abstract: LEF and one timing view per session (VIEW = LEF, SS or FF)

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/btb_bank/setup.tcl
set view $::env(VIEW)
if {$view ne "LEF"} {
  set ::env(FLOW_CORNERS) $view
}
source $flow_dir/lib/load.tcl

load_design $::env(BUILD_DIR)/$::env(ABSTRACT_STAGE).odb

if {$view eq "LEF"} {
  write_abstract_lef -bloat_occupied_layers $::env(BLOCK_VIEWS)/btb_bank.lef
} else {
  estimate_parasitics -placement
  write_timing_model -library_name btb_bank_$view $::env(BLOCK_VIEWS)/btb_bank_$view.lib
}
