# Broken copies of the partition's gplace result, one per CASE (sdc,
# unconstrained, macro, supply), each of which must stop at its check with
# the FLW error that tests/cases/gplace_checks_bad.sh looks for.

set flow_dir flow
source $flow_dir/btb_bank/setup.tcl
source $flow_dir/lib/load.tcl

set build_dir $::env(BUILD_DIR)
set case $::env(CASE)
file mkdir $build_dir/cases

if {$case eq "sdc"} {
  # request ports under a name that the netlist does not have
  set text [read [open $::env(SDC)]]
  set handle [open $build_dir/cases/unmatched.sdc w]
  puts -nonewline $handle [string map {{get_ports {req_*}} {get_ports {request_*}}} $text]
  close $handle
  set ::env(SDC) $build_dir/cases/unmatched.sdc
}
load_design $build_dir/gplace.odb
set block [ord::get_db_block]

proc first_instance {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

switch $case {
  unconstrained {
    # one pseudo-LRU flop without its clock
    [[first_instance u_lru.state*] findITerm CLK] disconnect
    estimate_parasitics -placement
    check_constraints
  }
  macro {
    # one SRAM 5 nm off its tracks, one turned, one across the core's
    # edge and one on top of its neighbour
    set dbu [$block getDbUnitsPerMicron]
    foreach {name dx dy orientation} [list \
      u_ram_h0_q1.u_macro 0 [expr {round(0.005 * $dbu)}] "" \
      u_ram_h0_q2.u_macro 0 0 R0 \
      u_ram_h1_q0.u_macro [expr {-round(1.0 * $dbu)}] 0 "" \
      u_ram_h1_q2.u_macro [expr {-round(10.0 * $dbu)}] 0 ""] {
      set ram [$block findInst $name]
      $ram setPlacementStatus PLACED
      lassign [$ram getLocation] x y
      $ram setLocation [expr {$x + $dx}] [expr {$y + $dy}]
      if {$orientation ne ""} {
        $ram setOrient $orientation
      }
      $ram setPlacementStatus FIRM
    }
    check_macros
  }
  supply {
    # a logic cell's VDD and an SRAM's VSS left open
    [[first_instance u_match.*] findITerm VDD] disconnect
    [[$block findInst u_ram_h0_q0.u_macro] findITerm VSS] disconnect
    check_supplies
  }
}
puts "gplace_checks_bad: $case passed its check"
exit 0
