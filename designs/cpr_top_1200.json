{
  "top": "cpr_top",
  "files": [
    "build/grade1200/src/rtl/cpr_clock_gate.sv",
    "build/grade1200/src/rtl/cpr_arctangent_step.sv",
    "build/grade1200/src/rtl/cpr_arctangent.sv",
    "build/grade1200/src/rtl/cpr_partial_sums.sv",
    "build/grade1200/src/rtl/cpr_window_sum.sv",
    "build/grade1200/src/rtl/cpr_unit_vector_table.sv",
    "build/grade1200/src/rtl/cpr_unit_vector.sv",
    "build/grade1200/src/rtl/cpr_lane_front.sv",
    "build/grade1200/src/rtl/cpr_sine_table.sv",
    "build/grade1200/src/rtl/cpr_sine_cosine.sv",
    "build/grade1200/src/rtl/cpr_round_saturate.sv",
    "build/grade1200/src/rtl/cpr_lane_rotator.sv",
    "build/grade1200/src/rtl/cpr_tile.sv",
    "build/grade1200/src/rtl/cpr_reset_sync.sv",
    "build/grade1200/src/rtl/cpr_sram_64x256.sv",
    "build/grade1200/src/rtl/cpr_delay_column.sv",
    "build/grade1200/src/rtl/cpr_unwrap.sv",
    "build/grade1200/src/rtl/cpr_config.sv",
    "build/grade1200/src/rtl/cpr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/grade1200/src/tb/cpr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/grade1200/src/tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+case=workload +sustained +period_ns=0.833 +cases=build/grade1200/src/tests/cases",
      "+case=reset +cases=build/grade1200/src/tests/cases",
      "+case=gaps +cases=build/grade1200/src/tests/cases",
      "+case=config +cases=build/grade1200/src/tests/cases",
      "+case=windows +cases=build/grade1200/src/tests/cases",
      "+case=ramp +cases=build/grade1200/src/tests/cases",
      "+case=empty +cases=build/grade1200/src/tests/cases",
      "+case=noise +no_saturation +cases=build/grade1200/src/tests/cases",
      "+case=extremes +cases=build/grade1200/src/tests/cases",
      "+case=mixed +cases=build/grade1200/src/tests/cases",
      "+case=held +cases=build/grade1200/src/tests/cases",
      "+case=wrap +cases=build/grade1200/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/grade1200/src/model/cpr_model.py",
  "macros": [
    "fakeram7_64x256",
    "cpr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kit.mk",
    "sdc": [
      "constraints/cpr_top_1200.func.sdc"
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
