include = "signoff/iridium_btb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/iridium_btb/synth.v"
odb = "build/iridium_btb/final/iridium_btb.odb"
gds = "build/iridium_btb/final/iridium_btb.gds"

# modes: one constraint file, the mode taken from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/iridium_btb.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/iridium_btb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iridium_btb.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/btb_fault_pkg.sv", "tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/btb_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "btb_bank"
lef = "build/btb_bank/abstract/btb_bank.lef"
gds = "build/btb_bank/final/btb_bank.gds"
lib = { slow = "build/btb_bank/abstract/btb_bank_SS.lib", typical = "build/btb_bank/abstract/btb_bank_TT.lib", fast = "build/btb_bank/abstract/btb_bank_FF.lib" }

# Addresses are byte addresses whose bits 1 and 0 are ignored, and the
# AXI4-Lite responses are OKAY (0) or SLVERR (2) only (interface document,
# signal tables and address map)
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "lkp0_addr[0]", "lkp0_addr[1]",
         "lkp1_addr[0]", "lkp1_addr[1]", "upd_addr[0]", "upd_addr[1]"]
reason = "fetch, update and AXI4-Lite addresses are byte addresses of 4-byte words; bits 1 and 0 are ignored"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the responses are OKAY (0) or SLVERR (2), so bit 0 is always 0"

# scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, "u_bank0/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's chain segments are inserted after placement; each segment ends at u_bank0's scan_in, which the RTL ties to the scan_in port, and which the partition reads only while scan_en is 1"

# directed runs: replacement order, useful bit, parity repairs, simultaneous victims, MBIST,
# a step kept while quota control is off, the donor by useful updates, predicted misses above 8,192,
# region repair behind new regions, the slot of a repair and of a second one behind it, the edge
# at which ENTRY_ERRORS counts and a core reset before the count
[[extra_bench]]
top = "btb_directed_tb"
files = ["tb/btb_fault_pkg.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeram7_256x34.sv", "model/btb_model.sv",
         "tb/btb_tb_pkg.sv", "tb/btb_directed_tb.sv"]
plusargs = ["+test=replacement", "+test=useful", "+test=parity_ways", "+test=victims", "+test=mbist_twice",
            "+test=quota_kept", "+test=quota_useful", "+test=quota_large", "+test=region_repair", "+test=repair_once",
            "+test=repair_second", "+test=entry_errors"]
