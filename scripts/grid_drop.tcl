# Static drop on the top's supply nets for a grid comparison, with the
# currents of the sign-off power report: each partition at its own figure,
# the top's cells and tables at theirs. The M9 supply pins are the sources.
# Usage: ODB=<database> POWER_TSV=<instances.tsv> BANK_POWER_MW=<mW>
#   [NETS="VDD VSS"] [OUT_DIR=<dir>] openroad -no_init -no_splash -exit scripts/grid_drop.tcl

set supply_volts 0.7
set bank_master btb_bank

# Resistance per square and per cut, as in the sign-off's ir check. The
# technology LEF carries none, and the kit's set_layer_rc values are per
# micron of a minimum-width wire, which the solver does not read.
set sheet_ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}

foreach name {ODB POWER_TSV BANK_POWER_MW} {
  if {![info exists ::env($name)]} {
    puts "ERROR $name is not set"
    exit 1
  }
}
set nets [expr {[info exists ::env(NETS)] ? $::env(NETS) : "VDD VSS"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "."}]

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
dict for {layer ohms} $sheet_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# instance power
set watts {}
set handle [open $::env(POWER_TSV)]
gets $handle header
if {[lindex [split $header \t] 5] ne "total_w"} {
  puts "ERROR $::env(POWER_TSV): no total_w column"
  exit 1
}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    puts "ERROR $::env(POWER_TSV): unparsed line: $line"
    exit 1
  }
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $handle

set placed 0
set unplaced 0
set placed_watts 0.0
set banks {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq $bank_master} {
    set power [expr {$::env(BANK_POWER_MW) * 1e-3}]
    lappend banks $name
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
  } else {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  set placed_watts [expr {$placed_watts + $power}]
  incr placed
}
if {[llength $banks] == 0} {
  puts "ERROR no $bank_master instances"
  exit 1
}
puts [format "CURRENTS %d placed instances, %.2f mW; %d unplaced instances left at 0" \
  $placed [expr {$placed_watts * 1e3}] $unplaced]

# drop per net, worst and per partition
foreach net $nets {
  set csv $out_dir/$net.voltage.csv
  analyze_power_grid -net $net -voltage_file $csv
  set handle [open $csv]
  gets $handle header
  set worst_drop 0.0
  set worst_where ""
  array unset bank_drop
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {$net eq "VSS" ? $volts : $supply_volts - $volts}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_where "$inst ($x, $y)"
    }
    if {[lsearch -exact $banks $inst] >= 0} {
      set bank_drop($inst) $drop
    }
  }
  close $handle
  if {$worst_where eq ""} {
    puts "ERROR $net: no node voltages in $csv"
    exit 1
  }
  puts [format "DROP %s worst %.3f mV (%.3f %%) at %s" $net [expr {$worst_drop * 1e3}] \
    [expr {100 * $worst_drop / $supply_volts}] $worst_where]
  foreach bank [lsort $banks] {
    if {![info exists bank_drop($bank)]} {
      puts "ERROR $net: no voltage for $bank"
      exit 1
    }
    puts [format "DROP %s %s %.3f mV (%.3f %%)" $net $bank [expr {$bank_drop($bank) * 1e3}] \
      [expr {100 * $bank_drop($bank) / $supply_volts}]]
  }
}
