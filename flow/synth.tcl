# Yosys synthesis at the slow corner (yosys -c flow/synth.tcl)
package require json
yosys -import

set flow_dir [file dirname [info script]]
source $flow_dir/lib/kit.tcl
set design $::env(DESIGN)
source $flow_dir/$design/setup.tcl
set out_dir $::env(BUILD_DIR)

proc option_list {flag values} {
  set options {}
  foreach value $values {
    lappend options $flag $value
  }
  return $options
}

set design_json [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set rtl_files [dict get $design_json files]

# ABC reads no compressed Liberty, so it gets run-time copies.
file mkdir $out_dir/liberty
set cell_libs {}
foreach vt $kit_vts {
  foreach lib [kit_liberty SS $vt] {
    set copy $out_dir/liberty/[file tail [string map {.gz {}} $lib]]
    exec gunzip -cf $lib > $copy
    lappend cell_libs $copy
  }
}
set seq_lib $out_dir/liberty/[file tail [lindex [kit_liberty SS [lindex $kit_vts 0]] end]]

# cells and macros as black boxes
foreach lib $cell_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach name [concat $macro_masters $block_macro_masters] {
  read_liberty -lib -overwrite -setattr liberty_cell [macro_liberty $name]
}

set slang_args {-D SYNTHESIS --ignore-assertions --keep-hierarchy --no-implicit-memories}
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args --top $design {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# generic synthesis, flattened
# SYNTH_UNITS keeps the hierarchy and only counts each unit's cells.
# No FSM recoding: it gives a recoded register new bits and names, which the
# sign-off's register comparison with the RTL cannot pair. On run 57 it
# recoded the quota's record_way (4 bits) into 15 one-hot registers, and 67
# of the top's 3,119 registers' next states could not be proved equal to the
# RTL's.
set units [info exists ::env(SYNTH_UNITS)]
if {$units} {
  synth -top $design -nofsm -run :fine
} else {
  synth -top $design -nofsm -flatten -run :fine
}
synth -top $design -nofsm -run fine: -noabc
chformal -remove
delete t:\$print
renames -wire
opt -purge

# flops: DFFHQN only
dfflibmap -liberty $seq_lib {*}[option_list -dont_use $kit_dont_use]
opt

# combinational mapping against the clock period
setundef -zero
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle
abc -D $synth_period_ps -constr $constraints \
  {*}[option_list -liberty $cell_libs] \
  {*}[option_list -dont_use $kit_dont_use]
splitnets
opt_clean -purge

# One tie cell per constant bit, so that the scan stitch can free each
# tied scan output.
hilomap -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y

if {$units} {
  tee -o $out_dir/reports/synth_units.rpt stat {*}[option_list -liberty $cell_libs]
  exit
}

tee -o $out_dir/reports/synth_check.rpt check
tee -o $out_dir/reports/synth_stat.rpt stat {*}[option_list -liberty $cell_libs] \
  {*}[option_list -liberty [lmap name $macro_masters {macro_liberty $name}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
