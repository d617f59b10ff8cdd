{
  "top": "bonaire_slice",
  "files": [
    "rtl/bonaire_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/slice_way_unit.sv",
    "rtl/slice_page_table.sv",
    "rtl/slice_way_select.sv",
    "rtl/slice_commit_walker.sv",
    "rtl/slice_request_queue.sv",
    "rtl/slice_request_pipe.sv",
    "rtl/slice_media_queue.sv",
    "rtl/slice_pass_through.sv",
    "rtl/bonaire_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "slice_tb",
    "files": [
      "tb/sram_enable_check.sv",
      "tb/models/fakeram_256x128.v",
      "tb/slice_tb.sv"
    ],
    "inc": [],
    "defines": [
      "SRAM_ENABLE_CHECK"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=commit",
      "+test=fullset",
      "+test=backpressure",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=disabled"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bonaire_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/bonaire_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_max",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
