# Broken inputs for the checks after the clock tree and routing, one per CASE
# (hold, missing, unread, markers, unrouted), each of which must stop with
# the FLW error that tests/cases/route_checks_bad.sh looks for.

set flow_dir flow
source $flow_dir/btb_bank/setup.tcl
source $flow_dir/lib/load.tcl

set build_dir $::env(BUILD_DIR)
set case $::env(CASE)
set cases $build_dir/cases
file mkdir $cases
set ::clock_tree_built 1
load_design $build_dir/cts.odb
set block [ord::get_db_block]

proc write_report {name text} {
  set handle [open $::cases/$name w]
  puts -nonewline $handle $text
  close $handle
  return $::cases/$name
}

switch $case {
  hold {
    # a hold repair run away: 2,000 large buffers under the repair's names
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
    for {set i 0} {$i < 2000} {incr i} {
      odb::dbInst_create $block $master hold_case_$i
    }
    check_hold_buffers $hold_buffer_limit
  }
  missing {
    check_routing $cases/no_such_report.rpt
  }
  unread {
    # a marker in a layout that the check does not know
    check_routing [write_report unread.rpt "Short M2 (1.0 2.0) (3.0 4.0) net_a net_b\n"]
  }
  markers {
    check_routing [write_report markers.rpt [join {
      "violation type: Short"
      "\tsrcs: net:_1234_ net:_1235_"
      "\tbbox = ( 10.1, 20.2 ) - ( 10.2, 20.3 ) on Layer M2"
      "violation type: Metal Spacing"
      "\tsrcs: net:_1236_ net:VSS"
      "\tbbox = ( 11.1, 21.2 ) - ( 11.2, 21.3 ) on Layer M3"
      ""} "\n"]]
  }
  unrouted {
    # a clean report beside a database that has no detailed routes
    check_routing [write_report clean.rpt ""]
  }
}
puts "route_checks_bad: $case passed its check"
exit 0
