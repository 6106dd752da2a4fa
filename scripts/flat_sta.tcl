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

# One session: a corner and a mode. The last line gives the figures.
if {[info exists ::env(FLAT_STA_SESSION)]} {
  lassign $::env(FLAT_STA_SESSION) corner mode
  suppress_msg 1212

  foreach vt $kit_vts {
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

  # The port budgets follow the tree once it is built (the SDC reads clock_tree_built).
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  set ::env(SIGNOFF_MODE) $mode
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
  read_spef [spef_path TOP_SPEF $corner]
  foreach bank $banks {
    read_spef -path $bank [spef_path BANK_SPEF $corner]
  }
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

  puts [format "figures %s %s %.1f %.1f %.1f %.1f %d %d %d" $corner $mode \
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

file mkdir $log_dir
set failures 0
puts [format "%-6s %-4s %10s %10s %10s %10s %12s %9s" mode corner "setup ps" "TNS ps" "hold ps" "TNS ps" unannotated unchecked]
foreach corner $corners {
  foreach mode $modes {
    set log $log_dir/${mode}_$corner.log
    set ::env(FLAT_STA_SESSION) [list $corner $mode]
    set status [catch {exec sta -no_init -no_splash -threads $threads -exit $script > $log 2>@1}]
    set line ""
    set handle [open $log]
    foreach text [split [read $handle] "\n"] {
      if {[string match "figures *" $text]} {
        set line $text
      }
    }
    close $handle
    if {$status || $line eq ""} {
      puts [format "%-6s %-4s did not finish, see %s" $mode $corner $log]
      incr failures
      continue
    }
    lassign $line - - - setup setup_tns hold hold_tns unannotated partial unchecked
    set ok [expr {$setup >= 0 && $hold >= 0 && $unannotated == 0 && $partial == 0 && $unchecked == 0}]
    puts [format "%-6s %-4s %10.1f %10.1f %10.1f %10.1f %12s %9d  %s" $mode $corner $setup $setup_tns \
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
