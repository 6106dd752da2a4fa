include = "signoff/btb_bank.limits.toml"
design = "designs/btb_bank.json"
patience = 3

[files]
synth = "build/btb_bank/synth.v"
odb = "build/btb_bank/final.odb"
gds = "build/btb_bank/final.gds"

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
