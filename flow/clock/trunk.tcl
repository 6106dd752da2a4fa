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
# registers' mean lies at the partitions' clk pins plus the shortest clock
# tree path of the partition's timing view, the insertion of its earliest
# registers. Those are the collars' enable registers, which capture the
# request from the top's bands in the cycle that binds the block: balanced
# to the middle of the partition's range (190.6 ps against 161.6 ps), the
# north band launched head_select[26] 98 ps after u_bank2's collar registers
# captured it, and flat timing read -41.2 ps on that path (run 57), while
# the partitions' outputs into the top's registers kept +77 ps of setup at
# SS and the top's paths into the partitions +106 ps of hold at FF (run 56).
#
# A band's tree is built over the box of its sinks. Two registers in the
# spine (rst_q and bank_rst_n) stretched the south band's box from 20 to 174
# um in height, and the tree's upper buffers stood in the east-west channel,
# 100 um from the band's east registers, which came 60 to 80 ps after its
# west ones; in the north band, table 0's 34 capture registers, 90 um west of
# the band's other registers, shared leaves with the arbiter's and came 55 ps
# after the band's mean (run 49, global route). Registers in a group's box
# (clock_groups) therefore hang on a root of their own at their centroid,
# fed by a tap beside the branch's last buffer, and balance_trunk times each
# group apart.
#
# Settings (setup.tcl), in microns:
#   clock_trunk          {x y ...} from the clk pin to the branch point
#   clock_branches       {name {x y ...} ...} from the branch point to the band
#   clock_pin_tap        index of the branch buffer beside the partition pins
#   clock_trunk_buffer   master of every trunk, tap and delay buffer
#   clock_groups         {name {xmin ymin xmax ymax} ...} registers with a root
#                        of their own, on the branch of their side
#   clock_delay_step     ps that balance_trunk counts per delay buffer when it
#                        adds several in one round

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
  dict set ::trunk_plan $name [list $left $bottom]
  return $net
}

# The tree builder may move the driver of a root net: the trunk's buffers
# that it moved by more than 2 um go back to their planned places, for the
# legalizer to settle.
proc restore_trunk {} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu 2.0]
  dict for {name plan} $::trunk_plan {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lassign $plan px py
    set moved [expr {abs($x - $px) + abs($y - $py)}]
    if {$moved > $limit} {
      puts [format "trunk: %s stood %.1f um from its planned place, moved back" $name [ord::dbu_to_microns $moved]]
      $inst setLocation $px $py
    }
  }
}

proc inst_centre_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# The register group whose box holds the instance's centre, or "".
proc sink_group {inst} {
  if {![info exists ::clock_groups]} {
    return ""
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach {name area} $::clock_groups {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return ""
}

# Builds the trunk and moves the clk net's sinks onto it. Returns the root
# nets for clock_tree_synthesis -clk_nets: each branch's band, and each
# register group of more sinks than a leaf takes (smaller groups hang on their
# root buffer alone).
proc build_trunk {} {
  set block [ord::get_db_block]
  set clk [$block findNet clk]
  set sinks [$clk getITerms]
  foreach iterm $sinks {
    $iterm disconnect
  }

  set ::trunk_plan {}
  set source $clk
  set index 0
  foreach {x y} $::clock_trunk {
    set source [trunk_buffer clkt_$index $x $y $source]
    incr index
  }
  set branch_point $source

  # each branch serves the sinks on its side of the branch point
  set middle [ord::microns_to_dbu [lindex $::clock_trunk end]]
  set ::trunk_branches {}
  set ::trunk_groups {}
  set roots {}
  foreach {name points} $::clock_branches {
    set source $branch_point
    set index 0
    foreach {x y} $points {
      if {$index == $::clock_pin_tap} {
        set pin_net [trunk_buffer clkt_${name}_pins $x $y $source]
      }
      set ahead $source
      set source [trunk_buffer clkt_${name}_$index $x $y $source]
      incr index
    }
    set north [expr {[lindex $points end] > [lindex $::clock_trunk end]}]
    set registers {}
    set partitions {}
    set grouped {}
    foreach iterm $sinks {
      set inst [$iterm getInst]
      if {([inst_centre_y $inst] > $middle) != $north} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        $iterm connect $pin_net
        lappend partitions [$inst getName]
      } elseif {[set group [sink_group $inst]] ne ""} {
        dict lappend grouped $group $iterm
      } else {
        $iterm connect $source
        lappend registers [$inst getName]
      }
    }
    dict set ::trunk_branches $name [dict create pins [$pin_net getName] partitions $partitions]
    dict set ::trunk_groups $name [dict create root [$source getName] registers $registers]
    puts [format "clock branch %s: %d registers on %s, partitions %s on %s" \
      $name [llength $registers] [$source getName] $partitions [$pin_net getName]]
    lappend roots [$source getName]

    # register groups: a root at the centroid, fed by a tap buffer beside the
    # branch's last buffer from the net ahead of it. Fed directly, table 0's
    # root put 80 um more wire on that net, and the north band's registers came
    # 23 ps after the south band's on the global routes (run 51).
    dict for {group iterms} $grouped {
      set xs {}
      set ys {}
      foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
      set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      set tap [trunk_buffer clkt_${group}_tap [lindex $points end-1] [lindex $points end] $ahead]
      set root [trunk_buffer clkt_$group $x $y $tap]
      set registers {}
      foreach iterm $iterms {
        $iterm connect $root
        lappend registers [[$iterm getInst] getName]
      }
      dict set ::trunk_groups $group [dict create root [$root getName] registers $registers]
      puts [format "clock group %s: %d registers on %s at (%.1f, %.1f) um, branch %s" \
        $group [llength $registers] [$root getName] $x $y $name]
      if {[llength $registers] > $::clock_cluster_size} {
        lappend roots [$root getName]
      }
    }
  }
  global_connect
  return $roots
}

# The partition's own clock insertion at SS, from its timing view: its
# rising min clock tree path, in ps.
proc block_clock_earliest {master} {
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
  lindex $paths 0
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

# Delay buffers ahead of the earlier branch's partition tap, and ahead of
# each register group's root, until each lies within clock_trunk_tolerance
# ps of its target. A group more than two steps early gets one buffer for
# every 2 x clock_delay_step ps it lacks in one round, so that it approaches
# from below. Needs the constraints with the clock tree built.
proc balance_trunk {} {
  set block [ord::get_db_block]
  set earliest [block_clock_earliest btb_bank]
  set added 0
  for {set round 0} {$round < $::clock_trunk_rounds} {incr round} {
    estimate_parasitics -placement
    set pins {}
    dict for {name branch} $::trunk_branches {
      dict set pins $name [mean_arrival [lmap inst [dict get $branch partitions] {string cat $inst /clk}]]
    }
    set latest_pins [tcl::mathfunc::max {*}[dict values $pins]]
    set pin_mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set target [expr {$pin_mean + $earliest}]
    set delays {}
    dict for {name branch} $::trunk_branches {
      set pin_arrival [dict get $pins $name]
      puts [format "trunk round %d, branch %s: partition pins %.1f ps, target for registers %.1f ps" \
        $round $name $pin_arrival $target]
      if {$pin_arrival < $latest_pins - $::clock_trunk_tolerance} {
        lappend delays [net_driver [$block findNet [dict get $branch pins]]] 1
      }
    }
    dict for {name group} $::trunk_groups {
      set arrival [mean_arrival [lmap inst [dict get $group registers] {string cat $inst /CLK}]]
      puts [format "trunk round %d, group %s: registers' mean %.1f ps" $round $name $arrival]
      set lack [expr {$target - $arrival}]
      if {$lack > $::clock_trunk_tolerance} {
        set count [expr {max(1, int($lack / (2.0 * $::clock_delay_step)))}]
        lappend delays [net_driver [$block findNet [dict get $group root]]] $count
      } elseif {$lack < -$::clock_trunk_tolerance} {
        puts [format "trunk: group %s's registers are %.1f ps late, which no delay buffer mends" \
          $name [expr {-$lack}]]
      }
    }
    if {![llength $delays]} {
      break
    }
    foreach {head count} $delays {
      for {set i 0} {$i < $count} {incr i} {
        delay_ahead $head clkt_delay_$added
        incr added
      }
    }
  }
  detailed_placement
  puts "clock trunk: $added delay buffers in $round rounds"
}
