// Round and saturate

module cpr_round_saturate (
    input  logic signed [15:0] value,
    output logic        [7:0]  result,
    output logic               saturated
);

  logic signed [16:0] extended;
  logic signed [16:0] biased;
  logic        [9:0]  rounded;

  // round to nearest with ties away from zero, which needs one less bias below zero
  assign extended = 17'(value);
  assign biased = extended + 17'sd63 + {16'd0, ~value[15]};
  assign rounded = 10'(biased >>> 7);

  // clip to the 8-bit range
  assign saturated = rounded[9:7] != {3{rounded[9]}};
  assign result = saturated ? {rounded[9], {7{~rounded[9]}}} : rounded[7:0];

endmodule
