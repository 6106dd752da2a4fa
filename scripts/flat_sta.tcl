# Flat timing of the top with its four partitions, every mode at every corner.
# sta -no_init -exit scripts/flat_sta.tcl, with TOP_NETLIST, BANK_NETLIST, TOP_SPEF and BANK_SPEF set.
# "{corner}" in a SPEF path stands for the corner whose SPEF is read (SS or FF). CLOCKS=ideal times a design
# without a clock tree; the default is propagated.

set script [file normalize [info script]]
source [file join [file dirname $script] .. flow lib kit.tcl]

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS TT FF}}]
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : {func mbist shift}}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/iridium_btb.sdc"}]
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set log_dir [expr {[info exists ::env(LOG_DIR)] ? $::env(LOG_DIR) : "build/checks/flat_sta"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 2}]

# ASAP7 has one set of extraction rules, so every corner's SPEF holds the
# same RC. The final stage writes SS and FF; TT is timed on the SS file.
set spef_corner {SS SS TT SS FF FF}
proc spef_path {name corner} {
  string map [list "{corner}" [dict get $::spef_corner $corner]] $::env($name)
}

# both levels' netlists on one corner's cells
proc link_flat {corner} {
  suppress_msg 1212
  foreach vt $::kit_vts {
    foreach lib [kit_liberty $corner $vt] {
      read_liberty $lib
    }
  }
  foreach name {fakeram7_64x256 fakeram7_256x34} {
    read_liberty [macro_liberty $name]
  }
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(BANK_NETLIST)
  link_design iridium_btb
}

proc read_flat_spef {corner} {
  read_spef [spef_path TOP_SPEF $corner]
  foreach bank $::banks {
    read_spef -path $bank [spef_path BANK_SPEF $corner]
  }
}

# The port budgets' reference register. The top's SDC counts its port budgets
# from the register nearest the mean clock arrival (at_mean_arrival), and at
# the top's sign-off, where the partitions are timing views, that mean is the
# top's own registers' (the sign-off's helper leaves out every block: the
# partitions and the SRAMs). The integration notes give the core that
# register's arrival as the insertion to balance to. In the flat netlist the
# same helper would take the mean over both levels' registers, most of them
# in the partitions, 73 ps later at SS than the top's (run 62), and time every
# port against a core clock that the hand-off does not ask for. So this
# session picks the register as the top's sign-off does, from the flat
# netlist's registers outside the partitions and the SRAMs, on the extracted
# clock tree, and the flat sessions of its corner count the budgets from it.
# The last line gives the register, its arrival and the mean, in ps.
if {[info exists ::env(FLAT_STA_REFERENCE)]} {
  set corner $::env(FLAT_STA_REFERENCE)
  link_flat $corner
  source /opt/signoff/sdc.tcl
  create_clock -name clk -period 1000 [get_ports clk]
  set_propagated_clock [all_clocks]
  read_flat_spef $corner
  set found [::clock_arrival::latencies {fakeram7_64x256 fakeram7_256x34}]
  if {![dict exists $found clk]} {
    puts "flat_sta: no register arrival of clk"
    exit 1
  }
  set arrivals {}
  dict for {pin corners} [dict get $found clk] {
    set name [sta::get_full_name $pin]
    if {[lsearch -exact $banks [lindex [split $name /] 0]] >= 0} {
      continue
    }
    if {[dict size $corners] != 1} {
      puts "flat_sta: $name has [dict size $corners] corners, expected 1"
      exit 1
    }
    dict set arrivals $name [lindex [dict values $corners] 0]
  }
  if {![dict size $arrivals]} {
    puts "flat_sta: no register of the top outside the partitions"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set ranked [lsort -real -index 0 [lsort -index 1 [lmap {name time} $arrivals {list [expr {abs($time - $mean)}] $name $time}]]]
  lassign [lindex $ranked 0] - name time
  if {[llength [get_pins -quiet $name]] != 1} {
    puts "flat_sta: the reference register's clock pin $name is not found again by its name"
    exit 1
  }
  puts [format "reference %s %.1f %.1f %d" $name [sta::time_sta_ui $time] [sta::time_sta_ui $mean] [dict size $arrivals]]
  exit 0
}

# One session: a corner and a mode. The last line gives the figures.
if {[info exists ::env(FLAT_STA_SESSION)]} {
  lassign $::env(FLAT_STA_SESSION) corner mode
  link_flat $corner

  # The port budgets follow the tree once it is built (the SDC reads clock_tree_built).
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  set ::env(SIGNOFF_MODE) $mode
  if {[info exists ::env(FLAT_STA_REFERENCE_PIN)]} {
    # the SDC with its reference register named, from the corner's reference session
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set call {[at_mean_arrival clk]}
    if {[llength [regexp -all -inline -indices {\[at_mean_arrival clk\]} $text]] != 1} {
      puts "flat_sta: $sdc does not call at_mean_arrival once"
      exit 1
    }
    set text [string map [list $call "\[list -clock clk -reference_pin \[get_pins {$::env(FLAT_STA_REFERENCE_PIN)}\]\]"] $text]
    set sdc $::env(LOG_DIR)/${mode}_$corner.sdc
    set handle [open $sdc w]
    puts -nonewline $handle $text
    close $handle
  }
  read_sdc $sdc
  # The top's constraints derate only its own SRAMs; the partitions' SRAMs
  # have the same typical-only view.
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]
  if {$mode eq "shift"} {
    # OpenSTA passes no clock edge through an ICG whose test enable is held
    # at 1, which would leave the gated flops out of shift timing. test_mode
    # is left free instead and timed as an input to the gates.
    unset_case_analysis [get_ports test_mode]
  }
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  # parasitics after the SDC, so that its loads are timed with them
  read_flat_spef $corner
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts $annotation
  # An input port or pin that drives nothing has no parasitics to annotate.
  set unannotated {}
  set unloaded 0
  foreach kind {unannotated {partially unannotated}} {
    if {![regexp "Found (\\d+) $kind drivers.\n((?: \\S+\n)*)" $annotation -> count names]} {
      puts "flat_sta: annotation report not understood"
      exit 1
    }
    foreach name $names {
      if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      }
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {$net eq "" || [llength $loads] == 0} {
        incr count -1
        incr unloaded
      }
    }
    lappend unannotated $count
  }
  puts "unannotated drivers without loads: $unloaded"

  report_checks -path_delay max -group_path_count 5 -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
  check_setup -verbose -no_clock -unconstrained_endpoints
  sta::redirect_string_begin
  check_setup -no_clock -unconstrained_endpoints
  set unchecked [regexp -all -line {^Warning: } [sta::redirect_string_end]]

  # Slacks leave unrounded, so that a slack just below zero is not read as 0.
  puts [format "figures %s %s %.6f %.6f %.6f %.6f %d %d %d" $corner $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
    {*}$unannotated $unchecked]
  exit 0
}

# every corner and mode in a session of its own
set missing {}
foreach name {TOP_NETLIST BANK_NETLIST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    lappend missing $name
  }
}
foreach name {TOP_SPEF BANK_SPEF} {
  foreach corner $corners {
    if {![info exists ::env($name)] || ![file readable [spef_path $name $corner]]} {
      lappend missing "$name ($corner)"
    }
  }
}
if {![file readable $sdc]} {
  lappend missing $sdc
}
if {[llength $missing]} {
  puts "flat_sta: FAIL, missing [join $missing {, }]"
  exit 1
}

# one session of this script in sta: its exit status, and the last line of its log that
# starts with the word given
proc run_session {log word} {
  set status [catch {exec sta -no_init -no_splash -threads $::threads -exit $::script > $log 2>@1}]
  set line ""
  set handle [open $log]
  foreach text [split [read $handle] "\n"] {
    if {[string match "$word *" $text]} {
      set line $text
    }
  }
  close $handle
  return [list $status $line]
}

file mkdir $log_dir
set failures 0
puts [format "%-6s %-4s %11s %11s %11s %11s %12s %9s" mode corner "setup ps" "TNS ps" "hold ps" "TNS ps" unannotated unchecked]
foreach corner $corners {
  array unset ::env FLAT_STA_REFERENCE_PIN
  if {$clocks eq "propagated"} {
    set log $log_dir/reference_$corner.log
    set ::env(FLAT_STA_REFERENCE) $corner
    lassign [run_session $log reference] status line
    unset ::env(FLAT_STA_REFERENCE)
    if {$status || [llength $line] != 5} {
      puts [format "%-6s %-4s reference register not found, see %s" - $corner $log]
      incr failures [llength $modes]
      continue
    }
    lassign $line - pin arrival mean count
    puts [format "%-6s %-4s reference %s at %.1f ps, the mean of the top's %d registers %.1f ps" - $corner $pin $arrival $count $mean]
    set ::env(FLAT_STA_REFERENCE_PIN) $pin
  }
  foreach mode $modes {
    set log $log_dir/${mode}_$corner.log
    set ::env(FLAT_STA_SESSION) [list $corner $mode]
    lassign [run_session $log figures] status line
    if {$status || $line eq ""} {
      puts [format "%-6s %-4s did not finish, see %s" $mode $corner $log]
      incr failures
      continue
    }
    lassign $line - - - setup setup_tns hold hold_tns unannotated partial unchecked
    # The slacks are compared as read, and printed to 0.001 ps, which is enough to tell a
    # slack of a few hundredths below zero from zero.
    set ok [expr {$setup >= 0 && $hold >= 0 && $setup_tns == 0 && $hold_tns == 0 \
      && $unannotated == 0 && $partial == 0 && $unchecked == 0}]
    puts [format "%-6s %-4s %11.3f %11.3f %11.3f %11.3f %12s %9d  %s" $mode $corner $setup $setup_tns \
      $hold $hold_tns "$unannotated+$partial" $unchecked [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} {
      incr failures
    }
  }
}
if {$clocks ne "propagated"} {
  puts "flat_sta: clocks ideal, not a sign-off figure"
}
if {$failures} {
  puts "flat_sta: $failures of [expr {[llength $corners] * [llength $modes]}] sessions failed"
  exit 1
}
puts "flat_sta: all passed"
exit 0
