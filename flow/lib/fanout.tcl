# Buffer trees for high-fanout nets, built by location after the first
# global placement. repair_design reduces a net's parasitics again after every
# buffer it adds, which takes tens of minutes on the scan enable (5,600 loads)
# and the registered reset, and leaves a chain rather than a tree. Here the
# loads are split by recursive bisection into groups, each group gets a buffer
# at its centre, and the buffers are grouped again until the driver sees few.
# The leaves are small buffers near their loads, the levels above drive long
# wires and get a stronger cell. Pins of macros and partitions stay on the
# driver's net, so that a partition input is not delayed by a tree that
# serves the flops around it.

set fanout_count 0

proc bisect {nodes size} {
  if {[llength $nodes] <= $size} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]
}

proc instance_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc buffer_tree {net leaf_master trunk_master leaf_size branch_size} {
  set block [ord::get_db_block]
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend nodes [concat [instance_center [$iterm getInst]] $iterm]
    }
  }

  set size $leaf_size
  set master $leaf_master
  set buffers 0
  while {[llength $nodes] > $branch_size} {
    set next {}
    foreach group [bisect $nodes $size] {
      set x [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master fanout_buffer_$::fanout_count]
      set output [odb::dbNet_create $block fanout_net_$::fanout_count]
      incr ::fanout_count
      incr buffers
      [$buffer findITerm Y] connect $output
      foreach node $group {
        set iterm [lindex $node 2]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
    }
    set nodes $next
    set size $branch_size
    set master $trunk_master
  }
  foreach node $nodes {
    set iterm [lindex $node 2]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $net
    }
  }
  return $buffers
}

# Every signal net with more than the given loads, clock nets aside
proc buffer_high_fanout {limit leaf_name trunk_name leaf_size branch_size} {
  set block [ord::get_db_block]
  set leaf_master [[ord::get_db] findMaster $leaf_name]
  set trunk_master [[ord::get_db] findMaster $trunk_name]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set loads 0
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
        break
      }
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$clock && $loads > $limit} {
      lappend nets [list $loads $net]
    }
  }
  foreach pair [lsort -integer -decreasing -index 0 $nets] {
    lassign $pair loads net
    set name [$net getName]
    set buffers [buffer_tree $net $leaf_master $trunk_master $leaf_size $branch_size]
    puts "fanout: $name, $loads loads, $buffers buffers"
  }
}
