# Iridium-BTB bank partition: limits from the block implementation specification
kind = "block"
kit = "asap7"
cells = 44000

# static drop: 2% per rail shared as 0.6% here and 1.4% at the top
[limits]
ir_drop_pct = 0.6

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 2.0

# outline at 52% utilization, fixed at RTL freeze (197.10 x 173.34 um)
[[goal]]
figure = "die_area_um2"
max = 34200
