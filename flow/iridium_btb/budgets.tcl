# Partition port budgets from the top's placed timing
#
# An input's budget is the top's latest arrival at that pin of any partition.
# An output's budget is what the top needs after the pin: the period minus
# the earliest required time at that pin of any partition. Both are read in
# the repair view with ideal clocks, where the partition's abstract gives its
# own clock-to-output and setup times.

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/iridium_btb/setup.tcl
source $flow_dir/lib/load.tcl

load_design $::env(BUILD_DIR)/$::env(BUDGET_STAGE).odb
estimate_parasitics -placement

set period_ps 1000.0
set report $::env(BUILD_DIR)/reports/budgets.rpt
set handle [open $report w]
puts $handle "# partition port budgets from $::env(BUDGET_STAGE).odb (ps)"
puts $handle [format "%-14s %-6s %6s %8s  %s" group dir pins budget worst_pin]

# port groups as the partition's configuration lists them
set groups {
  req_*       in
  rst_n       in
  cfg_*       in
  bist_en     in
  bist_ce     in
  bist_we     in
  bist_wdata  in
  bist_check  in
  bist_expect in
  bist_clear  in
  bist_addr*  in
  rsp_*       out
  repair_req  out
  evt_*       out
  bist_fail*  out
}

foreach {group direction} $groups {
  set worst ""
  set worst_pin ""
  set count 0
  foreach pin [get_pins $bank_pattern/$group] {
    set arrivals {}
    foreach edge {rise fall} {
      set value [get_property $pin arrival_max_$edge]
      if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
        lappend arrivals $value
      }
    }
    if {![llength $arrivals]} {
      continue
    }
    set arrival [tcl::mathfunc::max {*}$arrivals]
    if {$direction eq "in"} {
      set value $arrival
    } else {
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      set value [expr {$period_ps - ($arrival + $slack)}]
    }
    incr count
    if {$worst eq "" || $value > $worst} {
      set worst $value
      set worst_pin [get_full_name $pin]
    }
  }
  if {!$count} {
    puts $handle [format "%-14s %-6s %6d %8s  %s" $group $direction 0 -- "no timed pin"]
    continue
  }
  puts $handle [format "%-14s %-6s %6d %8.1f  %s" $group $direction $count $worst $worst_pin]
}
close $handle
puts [read [open $report]]
