# A btb_bank grid with one landing of the rail stack put back between two M4
# tracks, 2.8 um west of rd_out[36] of u_ram_h0_q1, where run 36 had it.
#   openroad -no_init -exit tests/cases/check_pin_tracks_bad.tcl
#   ODB=build/btb_bank/bad_pin_tracks.odb openroad -no_init -exit scripts/check_pin_tracks.tcl
# The check must list that VDD M4 landing 6 nm from the track of
# u_ram_h0_q1.u_macro/rd_out[36] (at (60.380 127.698) (60.484 127.722) on run
# 36's outline) and exit with 1.

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
read_db $build/btb_bank/power.odb
set block [ord::get_db_block]

set pin [[$block findInst u_ram_h0_q1.u_macro] findITerm {rd_out[36]}]
set box [$pin getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2 - 30}]
set x [expr {[$box xMin] - 2868}]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M4] \
  [expr {$x - 52}] [expr {$y - 12}] [expr {$x + 52}] [expr {$y + 12}] STRIPE

write_db $build/btb_bank/bad_pin_tracks.odb
