{
  "top": "cpr_tile",
  "files": [
    "build/eco1/src/rtl/cpr_clock_gate.sv",
    "build/eco1/src/rtl/cpr_arctangent_step.sv",
    "build/eco1/src/rtl/cpr_arctangent.sv",
    "build/eco1/src/rtl/cpr_partial_sums.sv",
    "build/eco1/src/rtl/cpr_window_sum.sv",
    "build/eco1/src/rtl/cpr_unit_vector_table.sv",
    "build/eco1/src/rtl/cpr_unit_vector.sv",
    "build/eco1/src/rtl/cpr_lane_front.sv",
    "build/eco1/src/rtl/cpr_sine_table.sv",
    "build/eco1/src/rtl/cpr_sine_cosine.sv",
    "build/eco1/src/rtl/cpr_round_saturate.sv",
    "build/eco1/src/rtl/cpr_lane_rotator.sv",
    "build/eco1/src/rtl/cpr_tile.sv"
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
    "sync": true
  },
  "bench": {
    "top": "cpr_top_tb",
    "files": [
      "build/eco1/src/rtl/cpr_reset_sync.sv",
      "build/eco1/src/rtl/cpr_sram_64x256.sv",
      "build/eco1/src/rtl/cpr_delay_column.sv",
      "build/eco1/src/rtl/cpr_unwrap.sv",
      "build/eco1/src/rtl/cpr_config.sv",
      "build/eco1/src/rtl/cpr_top.sv",
      "build/eco1/src/tb/cpr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+case=workload +sustained +cases=build/eco1/src/tests/cases",
      "+case=reset +cases=build/eco1/src/tests/cases",
      "+case=gaps +cases=build/eco1/src/tests/cases",
      "+case=config +cases=build/eco1/src/tests/cases",
      "+case=windows +cases=build/eco1/src/tests/cases",
      "+case=ramp +cases=build/eco1/src/tests/cases",
      "+case=empty +cases=build/eco1/src/tests/cases",
      "+case=noise +no_saturation +cases=build/eco1/src/tests/cases",
      "+case=extremes +cases=build/eco1/src/tests/cases",
      "+case=mixed +cases=build/eco1/src/tests/cases",
      "+case=held +cases=build/eco1/src/tests/cases",
      "+case=wrap +cases=build/eco1/src/tests/cases"
    ],
    "instance": "dut.u_tile0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/cpr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/kit.mk",
    "sdc": [
      "constraints/cpr_tile.func.sdc"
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
