# A copy of the partition's power grid with the vias of one VSS rail in the
# middle of the core taken out, as pdngen leaves a rail next to another
# grid's halo. The rail-feed check must stop on it (FLW-0043).

source flow/lib/checks.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set net [$block findNet VSS]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set target ""
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$target eq "" || abs($y - $middle) < abs($target - $middle)} {
        set target $y
      }
    }
  }
}
set removed 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    if {[[$via getBottomLayer] getName] eq "M2" && ([$box yMin] + [$box yMax]) / 2 == $target} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "rail feeds case: $removed vias taken off the VSS rail at y = [expr {double($target) / [$block getDbUnitsPerMicron]}] um"
if {!$removed} {
  utl::error FLW 44 "no via found on the chosen rail"
}
check_rail_feeds M2 12.0
