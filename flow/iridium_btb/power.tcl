# iridium_btb power grid: own rails and M5/M6 straps between the partitions,
# M7 down to the partitions' M6 pins, M8/M9 mesh with pins on M9

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/iridium_btb/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl

load_design $::env(BUILD_DIR)/scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The static drop analysis draws a partition's current from the middle of
# its M6 pins, so each M7 and M9 pair straddles the partitions' vertical axes.
set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set axes {}
foreach inst [$block getInsts] {
  if {![string match $bank_pattern [$inst getName]]} continue
  set box [$inst getBBox]
  lappend axes [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set axes [lsort -real -unique $axes]
if {[llength $axes] == 0} {
  utl::error FLW 30 "no partition matches $bank_pattern"
}
foreach axis $axes {
  foreach pitch [list $upper_strap_pitch $mesh_column_pitch] {
    set steps [expr {([lindex $axes end] - $axis) / $pitch}]
    if {abs($steps - round($steps)) > 1e-4} {
      utl::error FLW 31 "partition axes at $axis and [lindex $axes end] um are [format %.3f $steps] pitches of $pitch um apart"
    }
  }
}
set axis [lindex $axes 0]
set upper_strap_offset [expr {fmod($axis - (0.544 + 0.096) / 2 - $core_x, $upper_strap_pitch)}]
set mesh_column_offset [expr {fmod($axis - (1.6 + 0.4) / 2 - $core_x, $mesh_column_pitch)}]

# Cut pitches on V6 and V8: pdngen's default via arrays break the cut
# spacing rules there (V6 cuts 34 nm apart against 45).
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $upper_strap_pitch -offset $upper_strap_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch $mesh_row_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch $mesh_column_pitch -offset $mesh_column_offset
add_pdn_connect -grid core -layers {M1 M2}
# landings on the M3 and M4 tracks, as in the partition
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: M7 straps onto their M6 pins
# The core grid stops at this halo. Above and below a partition it is half
# the placement halo, so that the straps cross the rail of the first row
# beyond it: at the full halo (1.0 um) the first row above each partition
# stood 56 nm past the grid's edge, pdngen left its rail's vias out and
# trimmed the straps back to the next rail, and on run 57 that VSS rail was
# fed only at the spine for 210 um (5.04% static drop at sign-off, S65).
define_pdn_grid -name bank -macro -cells btb_bank -halo "$macro_halo [expr {$macro_halo / 2}] $macro_halo [expr {$macro_halo / 2}]"
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}

# region tables: M5 straps across their M4 supply rails
define_pdn_grid -name table -macro -cells fakeram7_256x34 -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_rail_feeds M2 12.0

report_stage power
write_db $::env(BUILD_DIR)/power.odb
