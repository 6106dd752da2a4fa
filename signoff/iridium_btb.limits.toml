# Iridium-BTB top level: limits from the block implementation specification
kind = "block"
kit = "asap7"
cells = 28000

# static drop: 2% per rail shared as 1.4% here and 0.6% in the partition
[limits]
ir_drop_pct = 1.4

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# every port not named below, clock and resets included
[[timing.port]]
name = "*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# fetch lookups, north edge
[[timing.port]]
name = "lkp*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]

# predictions, north edge
[[timing.port]]
name = "pred*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.45]

# branch-resolution update, east edge
[[timing.port]]
name = "upd_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.45]

# AXI4-Lite on the 500 MHz bus clock, south edge
[[timing.port]]
name = "axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

# scan data, south edge
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x34 = 1.0

# sustained two-port workload: lookups per 1,000 cycles
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1500

# uncontended lookup to prediction, in cycles
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 7

# March over all 34 macros, in cycles
[[goal]]
figure = "bench_mbist_cycles"
max = 4000

# outline of the 2x2 array on the 52% partition, fixed at RTL freeze (429.62 x 425.79 um)
[[goal]]
figure = "die_area_um2"
max = 183000
