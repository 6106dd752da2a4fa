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
  tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 20 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
  tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $file -append -quiet {check_setup -verbose}
}
