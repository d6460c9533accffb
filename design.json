{
  "top": "nse_engine",
  "files": [
    "rtl/nse_bank_ram.v",
    "rtl/nse_bank_xbar.v",
    "rtl/nse_clock_gate.v",
    "rtl/nse_config_cdc.v",
    "rtl/nse_counters.v",
    "rtl/nse_dispatch.v",
    "rtl/nse_distance.v",
    "rtl/nse_engine.v",
    "rtl/nse_lane.v",
    "rtl/nse_lane_context.v",
    "rtl/nse_lane_issue.v",
    "rtl/nse_loader.v",
    "rtl/nse_radius.v",
    "rtl/nse_regport.v",
    "rtl/nse_reset_sync.v",
    "rtl/nse_result_merge.v",
    "rtl/nse_snapshot_cdc.v",
    "rtl/nse_stack_ram.v",
    "rtl/nse_status.v",
    "rtl/nse_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nse_engine_tb",
    "files": [
      "tb/nse_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=stream_offsets",
      "+test=radius",
      "+test=corrupt",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=config",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/nse_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_query_at_800_tests",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
