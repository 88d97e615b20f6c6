{
  "top": "rast_engine",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/rast_clock_gate.sv",
    "rtl/rast_sram_256x128.sv",
    "rtl/rast_sram_128x64.sv",
    "rtl/rast_tile*.sv",
    "rtl/rast_stream.sv",
    "rtl/rast_fp_input.sv",
    "rtl/rast_prim_buffer.sv",
    "rtl/rast_cfg_queue.sv",
    "rtl/rast_feeder.sv",
    "rtl/rast_bc_head.sv",
    "rtl/rast_collector.sv",
    "rtl/rast_out_fifo.sv",
    "rtl/rast_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "str_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rast_engine_tb",
    "files": [
      "tb/rast_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=markers",
      "+test=ahead",
      "+test=ring,ring_last",
      "+test=latency",
      "+test=edges",
      "+test=window",
      "+test=row_reset,engine_reset,reset_delivery",
      "+test=reset_mix,marker_again,lead_packets,lead_ring,idle_data,lead_reset",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=queue_reset,queue_lead,scan_shift,queue_wrap,queue_dense,queue_drop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rast_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "rast_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rast_engine.mk",
    "sdc": [
      "constraints/rast_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "footprint_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
