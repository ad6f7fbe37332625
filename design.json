{
  "top": "tonlesap_mmu",
  "files": [
    "rtl/tonlesap_pkg.sv",
    "rtl/secded_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/mclk_reset_ctrl.sv",
    "rtl/eng_port.sv",
    "rtl/req_xbar.sv",
    "rtl/rsp_xbar.sv",
    "rtl/sweep_frame.sv",
    "rtl/tlb_bank.sv",
    "rtl/miss_unit.sv",
    "rtl/replay_queue.sv",
    "rtl/fault_buffer.sv",
    "rtl/shootdown_seq.sv",
    "rtl/reg_bridge.sv",
    "rtl/ahb_regs.sv",
    "rtl/mbist.sv",
    "rtl/tap_ctrl.sv",
    "rtl/tonlesap_mmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tonlesap_mmu_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/tonlesap_mmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mclk_reset",
      "+test=hclk_tap_reset",
      "+test=registers,bist",
      "+test=faults",
      "+test=replay",
      "+test=shootdown",
      "+test=cold_start",
      "+test=ecc,mixed",
      "+test=hclk_reset_shootdown",
      "+test=sweep_blocked"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
