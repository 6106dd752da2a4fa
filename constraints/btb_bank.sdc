# Iridium-BTB bank partition; times in ps, capacitance in fF
# Mode selection as at the top level. Port budgets are derived from the top level's timing,
# see the specification, section Partition port budgets.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set btb_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(BTB_SDC_MODE)]} {
  set btb_mode $::env(BTB_SDC_MODE)
} else {
  set btb_mode flow
}

# Clock
if {$btb_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 1000
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
if {$btb_mode eq "func" || $btb_mode eq "mbist"} {
  # functional and MBIST modes: scan off
  set_case_analysis 0 [get_ports scan_en]
  # functional and MBIST modes: clock gates follow their enables
  set_case_analysis 0 [get_ports test_mode]
} elseif {$btb_mode eq "shift"} {
  # shift mode: chains shift
  set_case_analysis 1 [get_ports scan_en]
  # shift mode: clock gates open
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
if {![info exists ::env(BTB_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates: 5% on-chip variation, 10% on the typical-only macro views
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set all_data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -min 0 $all_data_inputs
set_output_delay {*}$outside -min 0 [all_outputs]

# Port budgets, one per pin, from the top's placed timing (specification,
# Partition port budgets). The request leaves the top's arbiter without a
# register. The reset, configuration and BIST commands are registered at the
# top. Responses feed the steering and the region table address, and events
# the quota controller in the south band. make budgets-update rewrites the
# section below.
# begin generated budgets
set_input_delay {*}$outside -max 600 [get_ports {req_*}]
set_input_delay {*}$outside -max 450 [get_ports {rst_n cfg_* bist_en bist_ce bist_we bist_wdata bist_check bist_expect bist_clear bist_addr*}]
set_output_delay {*}$outside -max 600 [get_ports {rsp_* repair_req}]
set_output_delay {*}$outside -max 550 [get_ports {evt_* bist_fail*}]
# end generated budgets

# Scan
# The chain ends in a lockup latch that opens on the falling edge, and the
# next partition's first scan flop samples only in shift; the budgets come
# from the top's shift timing at 10 ns. Outside shift the flow times these
# ports at the core clock, so they get the shift budget scaled to it.
if {$btb_mode eq "shift"} {
  set_input_delay {*}$outside -max 4000 [get_ports {scan_in*}]
  set_output_delay {*}$outside -max 4000 [get_ports {scan_out*}]
} else {
  set_input_delay {*}$outside -max 400 [get_ports {scan_in*}]
  set_output_delay {*}$outside -max 100 [get_ports {scan_out*}]
}
if {$btb_mode eq "flow"} {
  # scan_en and test_mode switch only between patterns, at the 10 ns shift clock
  set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
  # Repair view only: scan_en and test_mode are held by sign-off's modes, and their setup is
  # timed there in shift at 10 ns. They stay free here so that shift hold paths are repaired.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
} else {
  set_input_delay {*}$outside -max 400 [get_ports {scan_en test_mode}]
}
