# Stage reports under the level's build folder

proc report_instance_count {} {
  set cells 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    } else {
      incr cells
    }
  }
  puts "instances: $cells cells, $macros macros"
}

proc report_stage {stage {timing 0}} {
  set file $::env(BUILD_DIR)/reports/$stage.rpt
  tee -file $file {report_design_area}
  tee -file $file -append {report_instance_count}
  if {!$timing} {
    return
  }
  tee -file $file -append {report_worst_slack -max -digits 1}
  tee -file $file -append {report_tns -max -digits 1}
  tee -file $file -append {report_corners}
  tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 20 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
  tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $file -append -quiet {check_setup -verbose}
}

# setup and hold at each corner
proc report_corners {} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend values [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]] / 1000.0}]
    }
    puts [format "corner %s: setup WNS %.1f ps, TNS %.3f ns; hold WNS %.1f ps, TNS %.3f ns" $name {*}$values]
  }
}

# insertion delay and skew at the registers
proc report_clock_tree {} {
  report_clock_latency -digits 1
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}

# clock arrival at the registers, SRAMs aside, at each corner
proc report_register_latency {} {
  set found [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $found {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [sta::time_sta_ui $time]
      }
    }
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "register clock %s at %s: %d pins, insertion %.1f to %.1f ps, mean %.1f, spread %.1f" \
        $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        $mean [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
  }
}
