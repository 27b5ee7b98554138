{
  "top": "fme_lane",
  "files": [
    "rtl/fme_clock_gate.sv",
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
    "rtl/fme_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fme_lane_tb",
    "files": [
      "tb/fme_lane_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/lane"
    ],
    "timescale": "1ns/100fs",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=align",
      "+test=winners",
      "+test=merged",
      "+test=extremes",
      "+test=bursty",
      "+test=reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fme_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fme_lane/config.mk",
    "sdc": [
      "flow/constraints/fme_lane_func.sdc",
      "flow/constraints/fme_lane_shift.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles_at_width_16",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
