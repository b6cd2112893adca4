{
  "top": "monoceros",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/sram_256x64.sv",
    "rtl/gated_register.sv",
    "rtl/event_pacer.sv",
    "rtl/reset_sync.sv",
    "rtl/cdc_handshake.sv",
    "rtl/regfile.sv",
    "rtl/residual_weight.sv",
    "rtl/score_lane.sv",
    "rtl/score_array.sv",
    "rtl/reweight.sv",
    "rtl/solver_multiplier.sv",
    "rtl/solver_reciprocal.sv",
    "rtl/solver_core.sv",
    "rtl/solver.sv",
    "rtl/sampler.sv",
    "rtl/ingest.sv",
    "rtl/frame_memory.sv",
    "rtl/history_memory.sv",
    "rtl/sequencer.sv",
    "rtl/labeler.sv",
    "rtl/history.sv",
    "rtl/point_queue.sv",
    "rtl/result_buffer.sv",
    "rtl/monoceros.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "monoceros_tb",
    "files": [
      "tb/monoceros_model.sv",
      "tb/monoceros_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=limits",
      "+test=backpressure",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_cdc",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_between_edges",
      "+test=rounding"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/monoceros_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
