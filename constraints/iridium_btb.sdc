# Iridium-BTB top level; times in ps, capacitance in fF
# The mode comes from signoff (SIGNOFF_MODE) or from the flow (BTB_SDC_MODE). Mode "flow" is the
# repair view: scan_en, test_mode and mbist_en stay free so that shift hold paths into gated flops
# are repaired too (OpenSTA passes no edge through a clock gate whose test enable is held at 1).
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
if {$btb_mode eq "func"} {
  # functional mode: scan and MBIST off
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: clock gates follow their enables
  set_case_analysis 0 [get_ports test_mode]
  # mbist_en is left free. It rises and falls at clk edges to enter and
  # leave MBIST, and the core reads it in the same cycle, so its paths are
  # timed here at 1 ns against the 400 ps input budget.
} elseif {$btb_mode eq "mbist"} {
  # MBIST mode: scan off
  set_case_analysis 0 [get_ports scan_en]
  # MBIST mode: clock gates follow their enables
  set_case_analysis 0 [get_ports test_mode]
  # MBIST mode: march controller active, fetch and update ports closed
  set_case_analysis 1 [get_ports mbist_en]
} elseif {$btb_mode eq "shift"} {
  # shift mode: chains shift
  set_case_analysis 1 [get_ports scan_en]
  # shift mode: clock gates open
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates: 5% on-chip variation, 10% on the typical-only macro views
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x34]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set all_data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -min 0 $all_data_inputs
set_input_delay {*}$outside -max 400 $all_data_inputs
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max 450 [all_outputs]

# Update interface, east edge
set_input_delay {*}$outside -max 550 [get_ports {upd_valid upd_addr* upd_thread* upd_type* upd_target* upd_correct}]

# AXI4-Lite, south edge
set axi_inputs [get_ports {axi_aresetn axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$outside -max 900 $axi_inputs
set_output_delay {*}$outside -max 900 $axi_outputs
# The bus runs at 500 MHz in phase with clk. AXI4-Lite registers load only in cycles with aclken
# high, so bus inputs are sampled and bus outputs change every second clk edge; the testbench
# asserts both.
set_multicycle_path 2 -setup -from $axi_inputs
set_multicycle_path 1 -hold -from $axi_inputs
# Same reason as above, for the bus outputs
set_multicycle_path 2 -setup -to $axi_outputs
set_multicycle_path 1 -hold -to $axi_outputs

# Scan, south edge
if {$btb_mode eq "shift"} {
  set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
  set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
}
if {$btb_mode eq "func" || $btb_mode eq "mbist"} {
  # No scan path carries data here. scan_en is 0 by case analysis, so every
  # scan flop takes D, and nothing that reaches an SI pin is captured. The
  # half-cycle paths from the partitions' lockup latches are timed in shift
  # alone, and so are the scan inputs, as in the partition. No path reaches
  # a scan_out port here: each is driven by u_bank3's last lockup latch
  # through a gate with scan_en, which is 0 (a false path to them matched no
  # path in sign-off's exceptions check).
  set_false_path -setup -through [get_pins u_bank*/scan_in*]
  set_false_path -setup -from [get_ports scan_in*]
  # The same holds for the top's own chain links into the SI pins, among
  # them the link of each chain that crosses from the south band to the
  # north band (-133.8 ps at 1 ns, run 51). A netlist before the scan swap
  # has no SI pin.
  set scan_si_pins [get_pins -quiet */SI]
  if {[llength $scan_si_pins]} {
    # scan links into SI pins: timed in shift alone, at 10 ns
    set_false_path -setup -to $scan_si_pins
  }
}
if {$btb_mode eq "flow"} {
  # scan_en and test_mode switch only between patterns, at the 10 ns shift clock
  set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
  # Repair view only: scan_en and test_mode are held by sign-off's modes, and their setup is
  # timed there in shift at 10 ns. They stay free here so that shift hold paths are repaired.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
  # scan outputs come from falling-edge lockup latches and matter only in shift
  set_output_delay {*}$outside -max 0 [get_ports scan_out*]
  # Repair view only: scan paths are timed in shift at 10 ns. At this view's
  # 1 ns the wire from a scan_in pin on the south edge to its chain's first
  # register in the north band read -112 ps, the lockup latch paths between
  # partitions -29 ps (run 50), and a chain's link from the south band to
  # the north band -133.8 ps (run 51).
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -through [get_pins u_bank*/scan_in*]
  set scan_si_pins [get_pins -quiet */SI]
  if {[llength $scan_si_pins]} {
    # scan links into SI pins: timed in shift alone, at 10 ns
    set_false_path -setup -to $scan_si_pins
  }

  # Repair view only: paths into the partitions are repaired with more setup uncertainty at
  # their clock pins. With ideal clocks the top times a partition's inputs from its earliest
  # clock sink (the SRAMs, which lead), while its budgets count from its mean register clock,
  # and its timing model reads a little faster than its own sign-off. At SS the model's
  # setup arcs allowed 64 to 99 ps more than the routed partition (run 36, 73 request pins).
  # The margin is 120 ps before the tree and 40 ps after it, when the mean is no longer
  # ideal, so that the budgets leave the partition at least 10 ps.
  set partition_margin [expr {[info exists ::clock_tree_built] ? 40 : 120}]
  set_clock_uncertainty -setup [expr {30 + $partition_margin}] [get_pins u_bank*/clk]
}
