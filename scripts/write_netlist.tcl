# Verilog netlist of a database for the netlist simulations, without taps, fill and decaps.
# ODB=... NETLIST=... openroad -no_init -exit scripts/write_netlist.tcl

read_db $::env(ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances in $::env(ODB)"
