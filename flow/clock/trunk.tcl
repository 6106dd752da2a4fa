# Clock trunk of the top
#
# The tree builder's H-tree over sinks in two thin bands put its fourth-level
# branch points inside the partitions, and its branches from there to the leaf
# buffers took up to 177 ps: the top's registers were clocked 603 to 886 ps at
# SS on global-route parasitics (run 39). The top's own trunk runs instead
# from the clk pin along the south band to the spine, up the spine to the
# middle of the die, and from there in two mirrored branches of equal length,
# north and south. Each branch feeds its two partitions' clk pins from a tap
# buffer beside them, and ends in the band beyond, where the tree builder
# builds the band's register tree under the branch's last buffer.
#
# The band trees come out earlier than the partitions' own insertion, so
# balance_trunk puts delay buffers ahead of each band's root until its
# registers' mean lies at the partitions' clk pins plus the middle of the
# partition's own range, which its timing view gives as clock tree paths.
#
# Settings (setup.tcl), in microns:
#   clock_trunk          {x y ...} from the clk pin to the branch point
#   clock_branches       {name {x y ...} ...} from the branch point to the band
#   clock_pin_tap        index of the branch buffer beside the partition pins
#   clock_trunk_buffer   master of every trunk, tap and delay buffer

proc trunk_buffer {name x y source} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_trunk_buffer]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  set left [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}]
  set bottom [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  return $net
}

proc inst_centre_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# Builds the trunk and moves the clk net's sinks onto it. Returns the band
# root nets for clock_tree_synthesis -clk_nets.
proc build_trunk {} {
  set block [ord::get_db_block]
  set clk [$block findNet clk]
  set sinks [$clk getITerms]
  foreach iterm $sinks {
    $iterm disconnect
  }

  set source $clk
  set index 0
  foreach {x y} $::clock_trunk {
    set source [trunk_buffer clkt_$index $x $y $source]
    incr index
  }
  set branch_point $source

  # each branch serves the sinks on its side of the branch point
  set middle [ord::microns_to_dbu [lindex $::clock_trunk end]]
  set ::trunk_groups {}
  set roots {}
  foreach {name points} $::clock_branches {
    set source $branch_point
    set index 0
    foreach {x y} $points {
      if {$index == $::clock_pin_tap} {
        set pin_net [trunk_buffer clkt_${name}_pins $x $y $source]
      }
      set source [trunk_buffer clkt_${name}_$index $x $y $source]
      incr index
    }
    set north [expr {[lindex $points end] > [lindex $::clock_trunk end]}]
    set registers {}
    set partitions {}
    foreach iterm $sinks {
      set inst [$iterm getInst]
      if {([inst_centre_y $inst] > $middle) != $north} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        $iterm connect $pin_net
        lappend partitions [$inst getName]
      } else {
        $iterm connect $source
        lappend registers [$inst getName]
      }
    }
    dict set ::trunk_groups $name [dict create root [$source getName] \
      pins [$pin_net getName] partitions $partitions registers $registers]
    puts [format "clock branch %s: %d registers on %s, partitions %s on %s" \
      $name [llength $registers] [$source getName] $partitions [$pin_net getName]]
    lappend roots [$source getName]
  }
  global_connect
  return $roots
}

# The partition's own clock insertion at SS, from its timing view: the middle
# of the rising min and max clock tree paths, in ps.
proc block_clock_middle {master} {
  set lib [file join $::env(BLOCK_VIEWS) ${master}_SS.lib]
  set text [read [open $lib]]
  set paths {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\);" \
          $text -> value]} {
      error "no ${kind}_clock_tree_path in $lib"
    }
    lappend paths $value
  }
  puts [format "%s clock tree paths at SS: %.1f to %.1f ps" $master {*}$paths]
  expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}
}

proc mean_arrival {pins} {
  set values [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc delay_ahead {head name} {
  set block [ord::get_db_block]
  set input [$head findITerm A]
  set source [$input getNet]
  set master [[ord::get_db] findMaster $::clock_trunk_buffer]
  set delay [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $source
  [$delay findITerm Y] connect $net
  $input connect $net
  $delay setLocation {*}[$head getLocation]
  $delay setPlacementStatus PLACED
  if {[set group [$head getGroup]] ne "NULL"} {
    $group addInst $delay
  }
  global_connect
}

# Delay buffers ahead of the earlier branch's partition tap, then ahead of
# each band's root, until each group lies within clock_trunk_tolerance ps of
# its target. Needs the constraints with the clock tree built.
proc balance_trunk {} {
  set block [ord::get_db_block]
  set middle [block_clock_middle btb_bank]
  set added 0
  for {set round 0} {$round < $::clock_trunk_rounds} {incr round} {
    estimate_parasitics -placement
    set pins {}
    set bands {}
    dict for {name group} $::trunk_groups {
      dict set pins $name [mean_arrival [lmap inst [dict get $group partitions] {string cat $inst /clk}]]
      dict set bands $name [mean_arrival [lmap inst [dict get $group registers] {string cat $inst /CLK}]]
    }
    set latest_pins [tcl::mathfunc::max {*}[dict values $pins]]
    set pin_mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set target [expr {$pin_mean + $middle}]
    set changed 0
    dict for {name group} $::trunk_groups {
      set pin_arrival [dict get $pins $name]
      set band_arrival [dict get $bands $name]
      puts [format "trunk round %d, branch %s: partition pins %.1f ps, registers' mean %.1f ps, target %.1f ps" \
        $round $name $pin_arrival $band_arrival $target]
      if {$pin_arrival < $latest_pins - $::clock_trunk_tolerance} {
        delay_ahead [net_driver [$block findNet [dict get $group pins]]] clkt_delay_$added
        incr added
        incr changed
      } elseif {$band_arrival < $target - $::clock_trunk_tolerance} {
        set root [net_driver [$block findNet [dict get $group root]]]
        delay_ahead $root clkt_delay_$added
        incr added
        incr changed
      } elseif {$band_arrival > $target + $::clock_trunk_tolerance} {
        puts [format "trunk: branch %s's registers are %.1f ps late, which no delay buffer mends" \
          $name [expr {$band_arrival - $target}]]
      }
    }
    if {!$changed} {
      break
    }
  }
  detailed_placement
  puts "clock trunk: $added delay buffers in $round rounds"
}
