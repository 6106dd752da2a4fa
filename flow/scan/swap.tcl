# Scan stage: every DFFHQN becomes the SDFH of the same drive and Vt, with
# its scan enable on scan_en. scan_replace crashes on ASAP7, so the swap is
# done on the database. SI stays open until the stitch after placement.

set flow_dir [file dirname [file dirname [info script]]]
set design $::env(DESIGN)
source $flow_dir/$design/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl

load_design $::env(BUILD_DIR)/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQNx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
}
puts "scan swap: [llength $flops] flops to SDFH"

report_stage scan
write_db $::env(BUILD_DIR)/scan.odb
