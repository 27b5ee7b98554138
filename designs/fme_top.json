{
  "top": "fme_top",
  "files": [
    "rtl/fme_grade_pkg.sv",
    "rtl/fme_clock_gate.sv",
    "rtl/fme_sync.sv",
    "rtl/fme_reset_sync.sv",
    "rtl/fme_sram_256x64.sv",
    "rtl/fme_sram_128x64.sv",
    "rtl/fme_luma_filter.sv",
    "rtl/fme_interp_array.sv",
    "rtl/fme_footprint_rows.sv",
    "rtl/fme_plane_writer.sv",
    "rtl/fme_plane_store.sv",
    "rtl/fme_read_select.sv",
    "rtl/fme_source_store.sv",
    "rtl/fme_residual.sv",
    "rtl/fme_satd.sv",
    "rtl/fme_rate_cost.sv",
    "rtl/fme_sequencer.sv",
    "rtl/fme_lane.sv",
    "rtl/fme_port_fifo.sv",
    "rtl/fme_cmd_decoder.sv",
    "rtl/fme_ref_fifo.sv",
    "rtl/fme_window_writer.sv",
    "rtl/fme_window_store.sv",
    "rtl/fme_window_xbar.sv",
    "rtl/fme_source_router.sv",
    "rtl/fme_dispatcher.sv",
    "rtl/fme_merge_unit.sv",
    "rtl/fme_cost_merge.sv",
    "rtl/fme_result_fmt.sv",
    "rtl/fme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fme_top_tb",
    "files": [
      "tb/fme_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "timescale": "1ns/100fs",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=range",
      "+test=reject",
      "+test=window_errors",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=backpressure",
      "+test=bursty_source",
      "+test=mv_limits",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fme_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fme_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fme_top/config.mk",
    "sdc": [
      "flow/constraints/fme_top_func.sdc",
      "flow/constraints/fme_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "ctu_cycles_at_width_16",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
