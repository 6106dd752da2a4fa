# Scan chains by location, after global placement. The flops are split by x,
# then by y, into groups of equal count, and each group is walked in stripes
# of alternating direction. Chain i goes between port scan_in[i] and what that
# port drove; with a lockup latch, the DLLx1 drives scan_out[i] in place of
# the tie cell from synthesis.

set scan_stripe 10.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc location_key {inst axis} {
  lindex [$inst getLocation] [expr {$axis eq "x" ? 0 : 1}]
}

proc sort_by {insts axis} {
  set keyed [lmap inst $insts {list [location_key $inst $axis] $inst}]
  lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}
}

proc split_even {insts parts} {
  set count [llength $insts]
  set groups {}
  for {set i 0} {$i < $parts} {incr i} {
    set first [expr {$i * $count / $parts}]
    set last [expr {($i + 1) * $count / $parts - 1}]
    lappend groups [lrange $insts $first $last]
  }
  return $groups
}

proc serpentine {insts} {
  set stripe [expr {round($::scan_stripe * $::dbu)}]
  set stripes {}
  foreach inst $insts {
    dict lappend stripes [expr {[location_key $inst y] / $stripe}] $inst
  }
  set order {}
  set forward 1
  foreach index [lsort -integer [dict keys $stripes]] {
    set row [sort_by [dict get $stripes $index] x]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block scan_[$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# A level whose scan pins sit on one edge names it in scan_entry: each chain
# then starts at whichever of its end flops is nearer that edge's middle.
proc entry_point {edge} {
  set die [$::block getDieArea]
  set xmid [expr {([$die xMin] + [$die xMax]) / 2}]
  set ymid [expr {([$die yMin] + [$die yMax]) / 2}]
  switch $edge {
    left   { return [list [$die xMin] $ymid] }
    right  { return [list [$die xMax] $ymid] }
    bottom { return [list $xmid [$die yMin]] }
    top    { return [list $xmid [$die yMax]] }
  }
  error "scan stitch: unknown scan_entry edge $edge"
}

proc distance {inst point} {
  lassign [$inst getLocation] x y
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

set columns 2
set rows [expr {$scan_chains / $columns}]
set chains {}
set reversed 0
foreach column [split_even [sort_by $flops x] $columns] {
  foreach group [split_even [sort_by $column y] $rows] {
    set chain [serpentine $group]
    if {[info exists scan_entry]} {
      set point [entry_point $scan_entry]
      if {[distance [lindex $chain end] $point] < [distance [lindex $chain 0] $point]} {
        set chain [lreverse $chain]
        incr reversed
      }
    }
    lappend chains $chain
  }
}

set lockup_master [[ord::get_db] findMaster $lockup_cell]
set clock_net [port_net clk]

set lengths {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set chain [lindex $chains $i]
  set in_net [port_net "scan_in\[$i\]"]
  set loads [$in_net getITerms]

  set net $in_net
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
  }

  if {$scan_lockup} {
    set out_net [port_net "scan_out\[$i\]"]
    foreach iterm [$out_net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_$i]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm Q] connect $out_net
    $latch setLocation {*}[[lindex $chain end] getLocation]
    $latch setPlacementStatus PLACED
  } else {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
  }
  lappend lengths [llength $chain]
}
puts "scan stitch: $scan_chains chains of [join $lengths {, }] flops, $reversed started from their far end"
