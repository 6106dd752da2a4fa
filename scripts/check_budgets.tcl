# The partition's port budgets against the final top, for each pin of the four copies.
# openroad -no_init -exit scripts/check_budgets.tcl, with TOP_ODB, TOP_SPEF, BANK_ODB, BANK_SPEF,
# BLOCK_VIEWS, BANK_SDC and OUT_DIR set; "{corner}" in a SPEF path stands for SS or FF.
#
# A budget in the partition's SDC counts from the clock's arrival at a reference register, the
# one nearest the mean arrival (at_mean_arrival), which the partition's sign-off picks at each
# corner in a session of its own. The partition times a -max input delay and an output delay
# from that register's late arrival and a -min input delay from its early arrival. In the top
# the same register is clocked at the top's arrival at the copy's clk pin plus the partition's
# insertion from its clk port to that register. So the partition is loaded alone first, as its
# sign-off loads it, and the insertion is its reference register's arrival less its clk port's,
# late at SS and early at FF. The top's arrivals, required times and clk pin arrivals come from
# the final top on the partition's timing views with propagated clocks, one corner a session,
# with the SDC read after the SPEF as sign-off does. The top is timed in the repair view (mode
# flow, without case analysis), as make budgets reads it; BUDGET_MODE picks another mode.
#
# An input passes setup if the top's latest arrival at SS, less the reference, is at most its
# -max delay, and hold if the earliest arrival at FF, less the reference, is at least its -min
# delay. For an output the partition requires its data by the period plus the reference, less
# the output delay and the setup uncertainty; the top's required time at the pin must not be
# earlier. Both required times hold the 30 ps uncertainty, so it is counted once on each side.
#
# An input budget is the arrival at the input of the SDC's driving cell, and the partition's
# sign-off adds that cell's delay into the port's load, while the top's arrival at the pin
# already holds its own driver. So an input is compared at the pin: the budget plus the driving
# cell's delay, late at SS and early at FF, as the partition session reads them. The driving
# cell's slew is not compared to the top's and is listed only: flat timing counts the top's.

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set flow_dir $root/flow
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set mode [expr {[info exists ::env(BUDGET_MODE)] ? $::env(BUDGET_MODE) : "flow"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 2}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks/budgets"}]

# groups of the budget report
set groups {req_valid req_op* req_port req_set* req_tag* req_thread* req_wr_* rst_n cfg_* bist_en bist_ce
  bist_we bist_wdata bist_check bist_expect bist_clear bist_addr* rsp_* repair_req evt_* bist_fail*}

# Outputs that only the top's assertions read have no required time there (specification,
# Partition port budgets); they keep the first budgets and are listed, not compared.
set unread_outputs {rsp_valid rsp_port}

proc budget_port {name} {
  expr {$name ni {clk scan_en test_mode VDD VSS} && ![string match scan_* $name]}
}

proc spef_path {name corner} {
  string map [list "{corner}" $corner] $::env($name)
}

proc write_rows {file rows} {
  set handle [open $file w]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
}

# latest or earliest rising arrival of clk at a pin
proc clock_arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# data arrival, latest at max and earliest at min, over both edges; "" without timing
proc data_arrival {pin side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::$side {*}$values
}

# earliest setup required time over both edges, in ps; "" without one
proc setup_required {pin} {
  set vertex [lindex [$pin vertices] 0]
  set values {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set required [sta::time_sta_ui [[$paths next] required]]
      if {abs($required) < 1e6} {
        lappend values $required
      }
    }
    $paths finish
  }
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::min {*}$values
}

# Partition session at one corner: reference register, insertion, budgets and required times
if {[info exists ::env(BUDGET_SESSION)] && [lindex $::env(BUDGET_SESSION) 0] eq "bank"} {
  set corner [lindex $::env(BUDGET_SESSION) 1]
  set ::env(FLOW_CORNERS) $corner
  set ::env(FLOW_THREADS) $threads
  set ::env(BUILD_DIR) $out_dir/btb_bank
  set ::env(SDC) $::env(BANK_SDC)
  set ::env(SIGNOFF_MODE) func
  source $flow_dir/btb_bank/setup.tcl
  source $flow_dir/lib/load.tcl

  read_db $::env(BANK_ODB)
  read_spef -corner $corner [spef_path BANK_SPEF $corner]
  set ::clock_tree_built 1
  apply_constraints
  sta::find_requireds

  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    error "the SDC chose [llength $chosen] reference registers for clk"
  }
  set reference $::clock_arrival::chosen([lindex $chosen 0])
  # The driving cell's delay shows at the clk net's loads, not at the port, so the nearest load
  # stands for the port; the net's wire to that load is counted out of the insertion.
  set clock_net [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
  set clock_loads [get_pins -of_objects $clock_net -filter "direction == input"]
  set rows {}
  foreach side {max min} {
    set port_arrival [tcl::mathfunc::min {*}[lmap load $clock_loads {clock_arrival $load $side}]]
    lappend rows [list reference $side [get_full_name $reference] [clock_arrival $reference $side] $port_arrival]
  }

  # budgets of the generated section; a later line overrides an earlier one
  set handle [open $::env(BANK_SDC)]
  set text [read $handle]
  close $handle
  if {![regexp {\n# begin generated budgets\n(.*)\n# end generated budgets\n} $text -> section]} {
    error "$::env(BANK_SDC): no generated budget section"
  }
  set budgets {}
  foreach line [split $section \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) \[get_ports \{([^\}]+)\}\]$} \
           $line -> kind side delay patterns]} {
      error "$::env(BANK_SDC): budget line not understood: $line"
    }
    foreach pattern $patterns {
      set ports [get_ports -quiet $pattern]
      if {![llength $ports]} {
        error "$::env(BANK_SDC): $pattern matches no port"
      }
      foreach port $ports {
        dict set budgets [get_full_name $port] $side $delay
      }
    }
  }

  set side [expr {$corner eq "SS" ? "max" : "min"}]
  set reference_arrival [clock_arrival $reference $side]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {![budget_port $name] || $direction ni {input output}} {
      continue
    }
    if {![dict exists $budgets $name max]} {
      error "$name has no budget in the generated section"
    }
    set delay [dict get $budgets $name max]
    if {$direction eq "input"} {
      # The SDC's -min 0 on every data input stands where the section gives none.
      set early [expr {[dict exists $budgets $name min] ? [dict get $budgets $name min] : 0}]
      # The driving cell's delay shows at the port net's load, on the worst path from the port.
      set paths [find_timing_paths -from $port -path_delay $side]
      set points [expr {[llength $paths] ? [get_property [lindex $paths 0] points] : {}}]
      if {[llength $points] < 2} {
        error "$name has no timed path from its port"
      }
      set driver [expr {[get_property [lindex $points 1] arrival] - [get_property [lindex $points 0] arrival]}]
      lappend rows [list input $name $delay $early $driver]
    } else {
      set required [setup_required [sta::get_port_pin $port]]
      if {$required eq ""} {
        error "$name has no required time in the partition"
      }
      lappend rows [list output $name $delay $required]
    }
  }

  # the driving cell's slews at the inputs
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {VDD VSS}} {
      lappend rows [list slew $name [get_property [sta::get_port_pin $port] slew_$side]]
    }
  }
  write_rows $out_dir/btb_bank_$corner.tsv $rows
  exit 0
}

# Top session at one corner: arrivals and required times at the copies' pins, and their clk
if {[info exists ::env(BUDGET_SESSION)] && [lindex $::env(BUDGET_SESSION) 0] eq "top"} {
  set corner [lindex $::env(BUDGET_SESSION) 1]
  set ::env(FLOW_CORNERS) $corner
  set ::env(FLOW_THREADS) $threads
  set ::env(BUILD_DIR) $out_dir/iridium_btb
  set ::env(SDC) $::env(TOP_SDC)
  set ::env(SIGNOFF_MODE) $mode
  source $flow_dir/iridium_btb/setup.tcl
  source $flow_dir/lib/load.tcl

  read_db $::env(TOP_ODB)
  read_spef -corner $corner [spef_path TOP_SPEF $corner]
  set ::clock_tree_built 1
  apply_constraints
  set_propagated_clock [all_clocks]
  sta::find_requireds

  set rows {}
  set side [expr {$corner eq "SS" ? "max" : "min"}]
  foreach bank $banks {
    lappend rows [list clock $bank [clock_arrival [get_pins $bank/clk] max] [clock_arrival [get_pins $bank/clk] min]]
    foreach pin [get_pins $bank/*] {
      set port [get_property $pin lib_pin_name]
      set direction [get_property $pin direction]
      if {$direction eq "input" && $port ni {VDD VSS}} {
        lappend rows [list slew $bank $port [get_property $pin slew_$side]]
      }
      if {![budget_port $port] || $direction ni {input output}} {
        continue
      }
      if {$direction eq "input"} {
        set value [data_arrival $pin [expr {$corner eq "SS" ? "max" : "min"}]]
      } elseif {$corner eq "SS"} {
        set value [setup_required $pin]
      } else {
        continue
      }
      lappend rows [list $direction $bank $port [expr {$value eq "" ? "none" : $value}]]
    }
  }
  write_rows $out_dir/iridium_btb_$corner.tsv $rows
  exit 0
}

# inputs
set missing {}
foreach name {TOP_ODB BANK_ODB BANK_SDC TOP_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    lappend missing $name
  }
}
foreach name {TOP_SPEF BANK_SPEF} {
  foreach corner {SS FF} {
    if {![info exists ::env($name)] || ![file readable [spef_path $name $corner]]} {
      lappend missing "$name ($corner)"
    }
  }
}
foreach corner {SS FF} {
  if {![info exists ::env(BLOCK_VIEWS)] || ![file readable $::env(BLOCK_VIEWS)/btb_bank_$corner.lib]} {
    lappend missing "BLOCK_VIEWS (btb_bank_$corner.lib)"
  }
}
if {[llength $missing]} {
  puts "check_budgets: FAIL, missing [join $missing {, }]"
  exit 1
}

# sessions, the top's one at a time
file mkdir $out_dir
foreach session {{bank SS} {bank FF} {top SS} {top FF}} {
  lassign $session level corner
  set name [expr {$level eq "bank" ? "btb_bank" : "iridium_btb"}]_$corner
  file delete $out_dir/$name.tsv
  set ::env(BUDGET_SESSION) $session
  set status [catch {exec openroad -no_init -no_splash -exit $script > $out_dir/$name.log 2>@1}]
  if {$status || ![file readable $out_dir/$name.tsv]} {
    puts "check_budgets: FAIL, the $level session at $corner did not finish, see $out_dir/$name.log"
    exit 1
  }
  set handle [open $out_dir/$name.tsv]
  set table($name) [lmap line [split [string trim [read $handle]] \n] {split $line \t}]
  close $handle
}

# budgets and the partition's reference
set budget {}
set bank_required {}
foreach corner {SS FF} {
  foreach row $table(btb_bank_$corner) {
    switch [lindex $row 0] {
      reference {
        lassign $row - side pin arrival port_arrival
        set reference($corner,$side) $arrival
        set insertion($corner,$side) [expr {$arrival - $port_arrival}]
        set reference_pin($corner) $pin
      }
      input {
        lassign $row - port delay early driver
        dict set budget $port [list input $delay $early]
        set driver_delay($corner,$port) $driver
      }
      output {
        lassign $row - port delay required
        dict set budget $port [list output $delay]
        if {$corner eq "SS"} {
          dict set bank_required $port $required
        }
      }
      slew {
        lassign $row - port value
        set transition($corner,$port) $value
      }
    }
  }
}
foreach key {SS,max FF,min} {
  if {![info exists insertion($key)]} {
    puts "check_budgets: FAIL, no reference register at $key"
    exit 1
  }
}
puts [format "reference register: %s at SS (%.1f ps late from the clk port), %s at FF (%.1f ps early)" \
  $reference_pin(SS) $insertion(SS,max) $reference_pin(FF) $insertion(FF,min)]

foreach corner {SS FF} {
  foreach row $table(iridium_btb_$corner) {
    lassign $row kind bank port value
    if {$kind eq "clock"} {
      set clock($corner,$bank,max) $port
      set clock($corner,$bank,min) $value
    } elseif {$kind eq "slew"} {
      set top_slew($corner,$bank/$port) $value
    } else {
      set top($corner,$bank/$port) $value
    }
  }
}

# margin of each pin of each copy
set margins {}
set untimed {}
set stale {}
set unread {}
dict for {port entry} $budget {
  lassign $entry direction delay early
  foreach bank $banks {
    set pin $bank/$port
    if {![info exists clock(SS,$bank,max)] || ![info exists clock(FF,$bank,min)]} {
      puts "check_budgets: FAIL, no clk arrival at $bank/clk"
      exit 1
    }
    set late_reference [expr {$clock(SS,$bank,max) + $insertion(SS,max)}]
    set early_reference [expr {$clock(FF,$bank,min) + $insertion(FF,min)}]
    if {$direction eq "input"} {
      foreach {corner check} {SS setup FF hold} {
        if {![info exists top($corner,$pin)] || $top($corner,$pin) eq "none"} {
          lappend untimed "$pin ($check)"
        } elseif {$check eq "setup"} {
          set latest [expr {$delay + $driver_delay(SS,$port)}]
          dict lappend margins $port [list setup $pin [expr {$latest - ($top($corner,$pin) - $late_reference)}]]
        } else {
          set earliest [expr {$early + $driver_delay(FF,$port)}]
          dict lappend margins $port [list hold $pin [expr {($top($corner,$pin) - $early_reference) - $earliest}]]
        }
      }
      continue
    }
    set timed [expr {[info exists top(SS,$pin)] && $top(SS,$pin) ne "none"}]
    if {$port in $unread_outputs} {
      lappend [expr {$timed ? "stale" : "unread"}] $pin
    } elseif {!$timed} {
      lappend untimed "$pin (setup)"
    } else {
      # the partition's required time, from its own reference to this copy's
      set needed [expr {[dict get $bank_required $port] - $reference(SS,max) + $late_reference}]
      dict lappend margins $port [list setup $pin [expr {$top(SS,$pin) - $needed}]]
    }
  }
}

# the top's slews at SS against the driving cell's, listed
set slew_rows {}
set slower {}
foreach key [lsort [array names transition SS,*]] {
  set port [string range $key 3 end]
  foreach bank $banks {
    set pin $bank/$port
    if {![info exists top_slew(SS,$pin)]} {
      lappend untimed "$pin (slew)"
      continue
    }
    set excess [expr {$top_slew(SS,$pin) - $transition(SS,$port)}]
    lappend slew_rows [list $pin [format %.1f $top_slew(SS,$pin)] [format %.1f $transition(SS,$port)]]
    if {$excess > 0} {
      lappend slower [list $pin $excess]
    }
  }
}
write_rows $out_dir/slews.tsv $slew_rows

# every margin, for the record
set rows {}
dict for {port items} $margins {
  foreach item $items {
    lassign $item check pin margin
    lappend rows [list $pin $check [format %.1f $margin]]
  }
}
write_rows $out_dir/margins.tsv [lsort -dictionary -index 0 $rows]

# worst of each group
set failures 0
set broken 0
dict for {port items} $margins {
  foreach item $items {
    if {[lindex $item 2] < 0} {
      incr broken
    }
  }
}
puts [format "%-12s %-6s %5s %9s  %-26s %9s  %s" group dir pins "setup ps" "at" "hold ps" "at"]
foreach group $groups {
  set count 0
  set direction ""
  array unset worst
  dict for {port entry} $budget {
    if {![string match $group $port] || ![dict exists $margins $port]} {
      continue
    }
    set direction [lindex $entry 0]
    foreach item [dict get $margins $port] {
      lassign $item check pin margin
      if {$check eq "setup"} {
        incr count
      }
      if {![info exists worst($check)] || $margin < [lindex $worst($check) 1]} {
        set worst($check) [list $pin $margin]
      }
    }
  }
  if {!$count} {
    puts [format "%-12s %-6s %5d  FAIL, no timed pin" $group - 0]
    incr failures
    continue
  }
  set line [format "%-12s %-6s %5d %9.1f  %-26s" $group $direction $count \
    [lindex $worst(setup) 1] [lindex $worst(setup) 0]]
  if {[info exists worst(hold)]} {
    append line [format " %9.1f  %s" [lindex $worst(hold) 1] [lindex $worst(hold) 0]]
  }
  foreach check {setup hold} {
    if {[info exists worst($check)] && [lindex $worst($check) 1] < 0} {
      append line "  FAIL $check"
    }
  }
  puts $line
}

if {[llength $slower]} {
  set worst_slew [lindex [lsort -real -decreasing -index 1 $slower] 0]
  puts [format "not compared: at %d input pins the top's slew at SS exceeds the driving cell's, by up to %.1f ps at %s" \
    [llength $slower] [lindex $worst_slew 1] [lindex $worst_slew 0]]
}

# ports outside every group
dict for {port entry} $budget {
  set grouped 0
  foreach group $groups {
    if {[string match $group $port]} {
      set grouped 1
    }
  }
  if {!$grouped} {
    puts "check_budgets: $port is in no group"
    incr failures
  }
}

if {[llength $unread]} {
  puts "not compared, no register of the top reads them: [join $unread {, }]"
}
if {[llength $stale]} {
  puts "check_budgets: timed at the top although listed as unread: [join $stale {, }]"
  incr failures
}
if {[llength $untimed]} {
  puts "check_budgets: no timing at [llength $untimed] pins: [join [lrange $untimed 0 9] {, }]"
  incr failures
}

set compared [tcl::mathop::+ 0 {*}[lmap {port items} $margins {llength $items}]]
if {$broken || $failures} {
  puts "check_budgets: FAIL, $broken pin budgets broken, $failures other failures (mode $mode)"
  exit 1
}
puts "check_budgets: PASS, $compared checks on [dict size $margins] ports of [llength $banks] copies (mode $mode)"
exit 0
