{
  "top": "iridium_btb",
  "files": [
    "rtl/btb_bank_pkg.sv",
    "rtl/btb_clock_gate.sv",
    "rtl/btb_ram64x256.sv",
    "rtl/btb_bank_collar.sv",
    "rtl/btb_bank_request.sv",
    "rtl/btb_bank_match.sv",
    "rtl/btb_bank_lru.sv",
    "rtl/btb_bank_write.sv",
    "rtl/btb_bank.sv",
    "rtl/btb_ram256x34.sv",
    "rtl/btb_region_table.sv",
    "rtl/btb_arbiter.sv",
    "rtl/btb_update_queue.sv",
    "rtl/btb_region_filter.sv",
    "rtl/btb_prediction.sv",
    "rtl/btb_quota_thread.sv",
    "rtl/btb_quota.sv",
    "rtl/btb_regs.sv",
    "rtl/btb_mbist_march.sv",
    "rtl/btb_mbist.sv",
    "rtl/iridium_btb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "btb_tb",
    "files": [
      "tb/btb_fault_pkg.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram7_256x34.sv",
      "model/btb_model.sv",
      "tb/btb_tb_pkg.sv",
      "tb/btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=resets",
      "+test=hazards",
      "+test=quota",
      "+test=isolation",
      "+test=parity",
      "+test=axi",
      "+test=fill",
      "+test=mbist_exit",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/btb_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x34",
    "btb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/iridium_btb.sdc"
    ]
  },
  "goal": {
    "figure": "lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}