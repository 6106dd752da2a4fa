# Scan chains of a database as stitched, for the shift simulation to compare with.
# ODB=... openroad -no_init -exit scripts/scan_trace.tcl
# prints one line a chain: "scan_trace: chain I FLOPS flops to END".

read_db $::env(ODB)
set block [ord::get_db_block]

proc master_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  expr {$net eq "NULL" ? "" : $net}
}

# Scan loads of a net, through buffers: SI pins, lockup latches, a partition's
# scan_in pins and scan_out ports. Functional loads are passed over.
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [master_of $iterm]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend loads [list flop [$iterm getInst]]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend loads [list lockup [$iterm getInst]]
      } elseif {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend loads [list block "[[$iterm getInst] getName]/$pin"]
      } elseif {[string match BUF* $master]} {
        set next [output_net [$iterm getInst] Y]
        if {$next ne ""} {
          lappend nets $next
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
  }
  return $loads
}

for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set end open
  while {$net ne "NULL" && $net ne ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end [expr {[llength $loads] ? "a fork of [llength $loads] scan loads" : "open"}]
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "flop"} {
      incr flops
      set net [output_net $target QN]
    } elseif {$kind eq "lockup"} {
      set net [output_net $target Q]
    } else {
      set end $target
      break
    }
  }
  puts "scan_trace: chain $chain $flops flops to $end"
}
