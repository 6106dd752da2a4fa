include = "signoff/btb_bank.limits.toml"
design = "designs/btb_bank.json"
patience = 3

# the flow's final stage (make final-btb_bank); signoff writes its own
# netlist and SPEF from the database
[files]
synth = "build/btb_bank/synth.v"
odb = "build/btb_bank/final/btb_bank.odb"
gds = "build/btb_bank/final/btb_bank.gds"

# modes: one constraint file, the mode taken from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/btb_bank.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/btb_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_bank.sdc"]

# Port budgets of the partition, split between both levels' final layouts
# (specification, section Partition port budgets). The SDC holds one budget
# per pin; each entry here holds the lowest setup budget of its group,
# rounded down, and the highest hold budget (-min), which the SDC may not
# exceed.
[[timing.port]]
name = "*"
modes = ["func", "mbist", "shift"]
input_ns = [0.2, 0.36]
output_ns = [0.0, 0.10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# request from the top's arbiter, unregistered at the top
[[timing.port]]
name = "req_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.16, 0.64]

# registered at the top
[[timing.port]]
name = "rst_n"
modes = ["func", "mbist", "shift"]
input_ns = [0.105, 0.42]

[[timing.port]]
name = "cfg_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.12, 0.36]

[[timing.port]]
name = "bist_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.2, 0.45]
output_ns = [0.0, 0.47]

# response to the top's steering and region table address
[[timing.port]]
name = "rsp_*"
modes = ["func", "mbist", "shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "repair_req"
modes = ["func", "mbist", "shift"]
output_ns = [0.0, 0.57]

# events to the quota controller
[[timing.port]]
name = "evt_*"
modes = ["func", "mbist", "shift"]
output_ns = [0.0, 0.26]

# scan at the shift clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/btb_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

# scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "DLLx1 lockup latches at the chain ends, so the next partition's first flop is not clocked early"

# the partition alone: replacement order in high sets, parity repairs on every way, BIST fail bits
[[extra_bench]]
top = "btb_bank_tb"
files = ["tb/btb_fault_pkg.sv", "tb/models/fakeram7_64x256.sv", "tb/btb_bank_tb.sv"]
plusargs = ["+test=replacement", "+test=repairs"]
