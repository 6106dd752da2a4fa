# btb_bank power grid: M1/M2 rails, M5/M6 straps, block pins on M6

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/btb_bank/setup.tcl
source $flow_dir/lib/load.tcl
source $flow_dir/lib/report.tcl

load_design $::env(BUILD_DIR)/scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to the M5 straps land on the M3 and M4 tracks.
# Centred on a rail, whose 0.27 um pitch the 0.048 um M4 pitch does not
# divide, a landing comes within the 24 nm spacing of the wire on the next
# M4 track. The SRAM pins fill every M4 track of the channels, and run 36 had
# such a landing 6 nm from the track of rd_out[36] of u_ram_h0_q1.
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 supply rails join the M5 straps that cross them
define_pdn_grid -name ram -macro -cells fakeram7_64x256 \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid ram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_rail_feeds M2 12.0

report_stage power
write_db $::env(BUILD_DIR)/power.odb
