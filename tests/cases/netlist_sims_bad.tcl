# Broken copies of the placed partition, one per CASE, for the netlist simulations to fail on:
#   scan   chain 3 cut halfway, at the SI pin of its 348th flop
#   mbist  bist_fail[6], the fail bit of macro (1, 2), tied low
#   reset  the flop behind rsp_valid loads its own output, so it never leaves X
# CASE=scan BUILD=build openroad -no_init -exit tests/cases/netlist_sims_bad.tcl
# writes build/sims/cases/scan_bad.odb.

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set case $::env(CASE)
read_db $build/btb_bank/place.odb
set block [ord::get_db_block]

proc master_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

proc is_repeater {iterm} {
  regexp {^(BUF|INV)} [master_of $iterm]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives nothing"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

# the flop behind a port, through buffers and inverters
proc port_flop {name} {
  set driver [driver_of [[$::block findBTerm $name] getNet]]
  while {[is_repeater $driver]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {![string match SDFH* [master_of $driver]]} {
    error "$name comes from [master_of $driver], not a flop"
  }
  return [$driver getInst]
}

# the next SI pin along a scan path, through buffers and inverters
proc next_scan_input {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match SDFH* [master_of $iterm]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[is_repeater $iterm]} {
        lappend nets [output_net [$iterm getInst]]
      }
    }
  }
  error "scan path from [$net getName] ends without a flop"
}

switch $case {
  scan {
    set net [[$block findBTerm "scan_in\[3\]"] getNet]
    for {set flop 1} {$flop < 348} {incr flop} {
      set net [output_net [[next_scan_input $net] getInst]]
    }
    set iterm [next_scan_input $net]
    puts "netlist_sims_bad: SI of [[$iterm getInst] getName] left open"
    $iterm disconnect
  }
  mbist {
    set net [[$block findBTerm "bist_fail\[6\]"] getNet]
    set driver [driver_of $net]
    puts "netlist_sims_bad: bist_fail\[6\] taken from [[$driver getInst] getName] to a tie cell"
    $driver disconnect
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] bad_fail_tie]
    [$tie findITerm L] connect $net
  }
  reset {
    set flop [port_flop rsp_valid]
    puts "netlist_sims_bad: [$flop getName] loads its own QN"
    set data [$flop findITerm D]
    $data disconnect
    $data connect [[$flop findITerm QN] getNet]
  }
  default {
    error "no case $case"
  }
}

file mkdir $build/sims/cases
write_db $build/sims/cases/${case}_bad.odb
