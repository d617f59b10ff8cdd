{
  "top": "bonaire_top",
  "files": [
    "build/eco/tree/rtl/bonaire_pkg.sv",
    "build/eco/tree/rtl/clock_gate.sv",
    "build/eco/tree/rtl/sram_256x128.sv",
    "build/eco/tree/rtl/slice_way_unit.sv",
    "build/eco/tree/rtl/slice_page_table.sv",
    "build/eco/tree/rtl/slice_way_select.sv",
    "build/eco/tree/rtl/slice_commit_walker.sv",
    "build/eco/tree/rtl/slice_request_queue.sv",
    "build/eco/tree/rtl/slice_request_pipe.sv",
    "build/eco/tree/rtl/slice_media_queue.sv",
    "build/eco/tree/rtl/slice_pass_through.sv",
    "build/eco/tree/rtl/bonaire_slice.sv",
    "build/eco/tree/rtl/sync_reset.sv",
    "build/eco/tree/rtl/sync_level.sv",
    "build/eco/tree/rtl/spine_skid_buffer.sv",
    "build/eco/tree/rtl/spine_distributor.sv",
    "build/eco/tree/rtl/spine_commit_sequencer.sv",
    "build/eco/tree/rtl/spine_csr_file.sv",
    "build/eco/tree/rtl/spine_axil_slave.sv",
    "build/eco/tree/rtl/spine_north.sv",
    "build/eco/tree/rtl/spine_row_station.sv",
    "build/eco/tree/rtl/spine_pt_station.sv",
    "build/eco/tree/rtl/bonaire_top.sv"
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
      "build/eco/tree/tb/sram_enable_check.sv",
      "build/eco/tree/tb/models/fakeram_256x128.v",
      "build/eco/tree/tb/top_tb.sv"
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
  "model": "build/eco/tree/model/bonaire_model.py",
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
