{
  "top": "bonaire_top",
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
    "rtl/bonaire_slice.sv",
    "rtl/sync_reset.sv",
    "rtl/sync_level.sv",
    "rtl/spine_skid_buffer.sv",
    "rtl/spine_distributor.sv",
    "rtl/spine_commit_sequencer.sv",
    "rtl/spine_csr_file.sv",
    "rtl/spine_axil_slave.sv",
    "rtl/spine_north.sv",
    "rtl/spine_row_station.sv",
    "rtl/spine_pt_station.sv",
    "rtl/bonaire_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "csr_clk",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "top_tb",
    "files": [
      "tb/sram_enable_check.sv",
      "tb/models/fakeram_256x128.v",
      "tb/top_tb.sv"
    ],
    "inc": [],
    "defines": [
      "SRAM_ENABLE_CHECK"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=commit",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=axi_reset",
      "+test=reset_edge",
      "+test=csr",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=passthrough",
      "+test=steering"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bonaire_model.py",
  "macros": [
    "fakeram_256x128",
    "bonaire_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/bonaire_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
