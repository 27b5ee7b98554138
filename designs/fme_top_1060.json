{
  "top": "fme_top",
  "files": [
    "rtl/fme_grade_pkg.sv",
    "build/metal/src/rtl/fme_clock_gate.sv",
    "build/metal/src/rtl/fme_sync.sv",
    "build/metal/src/rtl/fme_reset_sync.sv",
    "build/metal/src/rtl/fme_sram_256x64.sv",
    "build/metal/src/rtl/fme_sram_128x64.sv",
    "build/metal/src/rtl/fme_luma_filter.sv",
    "build/metal/src/rtl/fme_interp_array.sv",
    "build/metal/src/rtl/fme_footprint_rows.sv",
    "build/metal/src/rtl/fme_plane_writer.sv",
    "build/metal/src/rtl/fme_plane_store.sv",
    "build/metal/src/rtl/fme_read_select.sv",
    "build/metal/src/rtl/fme_source_store.sv",
    "build/metal/src/rtl/fme_residual.sv",
    "build/metal/src/rtl/fme_satd.sv",
    "build/metal/src/rtl/fme_rate_cost.sv",
    "build/metal/src/rtl/fme_sequencer.sv",
    "build/metal/src/rtl/fme_lane.sv",
    "build/metal/src/rtl/fme_port_fifo.sv",
    "build/metal/src/rtl/fme_cmd_decoder.sv",
    "build/metal/src/rtl/fme_ref_fifo.sv",
    "build/metal/src/rtl/fme_window_writer.sv",
    "build/metal/src/rtl/fme_window_store.sv",
    "build/metal/src/rtl/fme_window_xbar.sv",
    "build/metal/src/rtl/fme_source_router.sv",
    "build/metal/src/rtl/fme_dispatcher.sv",
    "build/metal/src/rtl/fme_merge_unit.sv",
    "build/metal/src/rtl/fme_cost_merge.sv",
    "build/metal/src/rtl/fme_result_fmt.sv",
    "build/metal/src/rtl/fme_top.sv"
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
      "build/metal/src/tb/fme_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/cases/top"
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
      "+test=reasons",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/src/model/fme_model.py",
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
