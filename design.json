{
  "top": "upc",
  "files": [
    "rtl/upc_pkg.sv",
    "rtl/upc_clock_gate.sv",
    "rtl/upc_sram.sv",
    "rtl/upc_sync.sv",
    "rtl/upc_reset_sync.sv",
    "rtl/upc_bf16_unpack.sv",
    "rtl/upc_bf16_round.sv",
    "rtl/upc_mul_lane.sv",
    "rtl/upc_mul.sv",
    "rtl/upc_add_lane.sv",
    "rtl/upc_add.sv",
    "rtl/upc_apb_counter.sv",
    "rtl/upc_apb_bus.sv",
    "rtl/upc_apb_main.sv",
    "rtl/upc_apb.sv",
    "rtl/upc_in_ready.sv",
    "rtl/upc_in.sv",
    "rtl/upc_issue.sv",
    "rtl/upc_fwd.sv",
    "rtl/upc_bank.sv",
    "rtl/upc_drain.sv",
    "rtl/upc_tile.sv",
    "rtl/upc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.847,
      "target_ns": 0.847
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "upc_tb",
    "files": [
      "tb/upc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_expert",
      "+test=hazards",
      "+test=out_stall",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=apb",
      "+test=special",
      "+test=short_tiles",
      "+test=model_cases",
      "+test=stale_config"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/upc_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/upc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
