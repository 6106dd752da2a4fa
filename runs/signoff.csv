name,figure,value
btb_bank,bench_lookup_latency_cycles,7
btb_bank,bench_lookups_per_kcycle,1614
btb_bank,bench_mbist_cycles,2566
btb_bank,cell_area_um2,4638.41
btb_bank,core_area_um2,33025.4
btb_bank,die_area_um2,33420.3
btb_bank,excepted_endpoints,32
btb_bank,exceptions,6
btb_bank,hold_slack_ns,0.009835
btb_bank,period_ns,1
btb_bank,power_mw,48.382
btb_bank,setup_slack_ns,0.015617
btb_bank,synth_cells,26482
btb_bank,timed_endpoints,40000
btb_bank,wire_length_um,531533
iridium_btb,bench_lookup_latency_cycles,7
iridium_btb,bench_lookups_per_kcycle,1614
iridium_btb,bench_mbist_cycles,2566
iridium_btb,cell_area_um2,3474.18
iridium_btb,core_area_um2,178767
iridium_btb,die_area_um2,179682
iridium_btb,excepted_endpoints,7756
iridium_btb,exceptions,14
iridium_btb,hold_slack_ns,0.005051
iridium_btb,multicycles,3
iridium_btb,period_ns,1
iridium_btb,power_mw,210.794
iridium_btb,setup_slack_ns,0.009215
iridium_btb,synth_cells,18617
iridium_btb,timed_endpoints,14992
iridium_btb,wire_length_um,363146
