{
  "top": "cpr_top",
  "files": [
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_arctangent_step.sv",
    "rtl/cpr_arctangent.sv",
    "rtl/cpr_partial_sums.sv",
    "rtl/cpr_window_sum.sv",
    "rtl/cpr_unit_vector_table.sv",
    "rtl/cpr_unit_vector.sv",
    "rtl/cpr_lane_front.sv",
    "rtl/cpr_sine_table.sv",
    "rtl/cpr_sine_cosine.sv",
    "rtl/cpr_round_saturate.sv",
    "rtl/cpr_lane_rotator.sv",
    "rtl/cpr_tile.sv",
    "rtl/cpr_reset_sync.sv",
    "rtl/cpr_sram_64x256.sv",
    "rtl/cpr_delay_column.sv",
    "rtl/cpr_unwrap.sv",
    "rtl/cpr_config.sv",
    "rtl/cpr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cpr_top_tb",
    "files": [
      "tb/cpr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+case=workload +sustained",
      "+case=reset",
      "+case=gaps",
      "+case=config",
      "+case=windows",
      "+case=ramp",
      "+case=empty",
      "+case=noise +no_saturation",
      "+case=extremes",
      "+case=mixed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "fakeram7_64x256",
    "cpr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kit.mk",
    "sdc": [
      "constraints/cpr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low Complexity Carrier Phase Estimation for 16-QAM Systems",
      "An improved multiplier-free feed-forward carrier phase estimation for dual-polarization QPSK modulation format"
    ]
  }
}
