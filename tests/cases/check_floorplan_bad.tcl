# A placed btb_bank that breaks the floorplan and scan targets, for
# scripts/check_floorplan.tcl to fail on:
#   openroad -no_init -exit tests/cases/check_floorplan_bad.tcl
#   DESIGN=btb_bank ODB=build/btb_bank/bad_floorplan.odb \
#     openroad -no_init -exit scripts/check_floorplan.tcl
# The check must print FAIL for keep-outs, pin-sides, pin-layers,
# macro-orientation and scan-chains, and exit with 1.

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
read_db $build/btb_bank/place.odb
set block [ord::get_db_block]

# one SRAM of the north row turned the wrong way
set ram [$block findInst u_ram_h0_q1.u_macro]
$ram setPlacementStatus PLACED
$ram setOrient MY
$ram setPlacementStatus FIRM

# req_valid moved to the north edge
set port [$block findBTerm req_valid]
set pin [lindex [$port getBPins] 0]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x [expr {[$die yMax] - 200}] [expr {$x + 24}] [$die yMax]
$pin setPlacementStatus PLACED

# one scan flop dropped from its chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# a buffer pushed into the halo of u_ram_h1_q0
set box [[$block findInst u_ram_h1_q0.u_macro] getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + 270}] [expr {[$box yMax] - 2700}]
    break
  }
}

write_db $build/btb_bank/bad_floorplan.odb
