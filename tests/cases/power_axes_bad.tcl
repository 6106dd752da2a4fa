# A copy of the top's scan result with the east partitions moved 1 um east,
# off the M7 and M9 pitches that the west partitions' axes set. The power
# stage must stop at its axis check (FLW-0031) on it.

read_db $::env(BUILD_DIR)/scan.odb
set block [ord::get_db_block]
foreach name {u_bank1 u_bank3} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$box xMin] + 1000}] [$box yMin]
  $inst setPlacementStatus $status
}
file mkdir $::env(CASE_DIR)
write_db $::env(CASE_DIR)/scan.odb
