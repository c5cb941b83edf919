{
  "top": "prf",
  "files": [
    "rtl/prf_sync.sv",
    "rtl/prf_reset_sync.sv",
    "rtl/prf_clock_gate.sv",
    "rtl/prf_sram_64x64.sv",
    "rtl/prf_req_fifo.sv",
    "rtl/prf_sched.sv",
    "rtl/prf_bank_queue.sv",
    "rtl/prf_bank.sv",
    "rtl/prf_wb.sv",
    "rtl/prf_xbar.sv",
    "rtl/prf_ring_core.sv",
    "rtl/prf_ring_node.sv",
    "rtl/prf_ring.sv",
    "rtl/prf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prf_tb",
    "files": [
      "tb/prf_ref_model.sv",
      "tb/prf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=dup_same +seed=2",
      "+test=dup_apart +seed=3",
      "+test=hot_bank +seed=4",
      "+test=forward +seed=5",
      "+test=depth_limit +seed=6",
      "+test=ring_cfg +seed=7",
      "+test=core_reset +seed=8",
      "+test=ring_reset +seed=9",
      "+test=short_reset +seed=10",
      "+test=random +seed=11",
      "+test=model_cases +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/prf_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/prf_clocks_800.sdc",
      "constraints/prf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_operands_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
