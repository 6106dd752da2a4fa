# Netlist and placement-estimated SPEF of a database, for flat timing before routing.
# openroad -no_init -exit scripts/write_views.tcl, with DESIGN, ODB, OUT_DIR and BUILD_DIR set.

set flow_dir [file join [file dirname [info script]] .. flow]
set ::env(FLOW_CORNERS) SS
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/lib/load.tcl

read_db $::env(ODB)
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

file mkdir $::env(OUT_DIR)
estimate_parasitics -placement -spef_file $::env(OUT_DIR)/$design.spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT_DIR)/$design.v
