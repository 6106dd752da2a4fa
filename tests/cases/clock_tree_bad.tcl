# A partition after clock tree synthesis with two faults, for scripts/clock_tree.tcl to fail on:
# a detour of sixteen buffers in front of one pseudo-LRU flop's clock pin (insertion), and
# a write-data flop whose clock pin is left open (clocked). Reads BANK_ODB, writes OUT.

read_db $::env(BANK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

proc first_flop {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no flop matches $pattern"
}

set flop [first_flop u_lru.state*]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
set master [$db findMaster BUFx2_ASAP7_75t_R]
for {set i 0} {$i < 16} {incr i} {
  set buffer [odb::dbInst_create $block $master clock_detour_$i]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_detour_net_$i]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
$clock_pin connect $net

[[first_flop u_write.*] findITerm CLK] disconnect

write_db $::env(OUT)
