// Lane rotator

module cpr_lane_rotator (
    input  logic              clk,
    input  logic              scan_en,
    input  logic              reset_n,
    input  logic [33:30]      valid,
    input  logic signed [7:0] cosine,
    input  logic signed [7:0] sine,
    input  logic [15:0]       delayed_symbol,
    output logic [15:0]       symbol_out,
    output logic              saturated
);

  // gate the stages, opening the output register also for a reset and to clear a lapsed word
  logic [32:31] stage_clock;
  logic         output_clock;
  logic         output_enable;

  assign output_enable = valid[32] | valid[33] | ~reset_n;

  for (genvar stage = 31; stage <= 32; stage++) begin : gate
    cpr_clock_gate stage_gate (
        .clk(clk),
        .enable(valid[stage-1]),
        .test_enable(scan_en),
        .gated_clk(stage_clock[stage])
    );
  end

  cpr_clock_gate output_gate (
      .clk(clk),
      .enable(output_enable),
      .test_enable(scan_en),
      .gated_clk(output_clock)
  );

  // copy sine and cosine into every lane and keep the copies, which holds each bit to one lane of loads
  (* keep *) logic signed [7:0] cosine_copy;
  (* keep *) logic signed [7:0] sine_copy;
  logic signed [7:0] in_phase;
  logic signed [7:0] quadrature;

  always_ff @(posedge stage_clock[31]) begin
    cosine_copy <= cosine;
    sine_copy <= sine;
    in_phase <= delayed_symbol[15:8];
    quadrature <= delayed_symbol[7:0];
  end

  // multiply by the conjugate of the phase
  logic signed [15:0] product_i;
  logic signed [15:0] product_q;
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;

  assign product_i = in_phase * cosine_copy + quadrature * sine_copy;
  assign product_q = quadrature * cosine_copy - in_phase * sine_copy;

  always_ff @(posedge stage_clock[32]) begin
    rotated_i <= product_i;
    rotated_q <= product_q;
  end

  // round, saturate and drive zero while the word is not valid
  logic [7:0] result_i;
  logic [7:0] result_q;
  logic       saturated_i;
  logic       saturated_q;
  logic       output_load;

  cpr_round_saturate round_i (
      .value(rotated_i),
      .result(result_i),
      .saturated(saturated_i)
  );

  cpr_round_saturate round_q (
      .value(rotated_q),
      .result(result_q),
      .saturated(saturated_q)
  );

  assign saturated = saturated_i | saturated_q;
  assign output_load = valid[32] & reset_n;

  always_ff @(posedge output_clock) begin
    symbol_out <= output_load ? {result_i, result_q} : 16'd0;
  end

endmodule
