// Arctangent pipeline

module cpr_arctangent (
    input  logic               clk,
    input  logic               scan_en,
    input  logic [4:0]         valid,
    input  logic signed [12:0] sum_x,
    input  logic signed [12:0] sum_y,
    input  logic               sum_zero,
    output logic [9:0]         angle,
    output logic               angle_zero
);

  logic [5:1] stage_clock;

  // gate each stage by the valid bit of its inputs
  for (genvar stage = 1; stage <= 5; stage++) begin : gate
    cpr_clock_gate stage_gate (
        .clk(clk),
        .enable(valid[stage-1]),
        .test_enable(scan_en),
        .gated_clk(stage_clock[stage])
    );
  end

  // fold into the first octant
  logic        [12:0] magnitude_x;
  logic        [12:0] magnitude_y;
  logic signed [13:0] extended_x;
  logic signed [13:0] extended_y;
  logic signed [13:0] difference;
  logic signed [13:0] reverse;
  logic        [14:0] total;
  logic               swap;

  assign magnitude_x = sum_x[12] ? -sum_x : sum_x;
  assign magnitude_y = sum_y[12] ? -sum_y : sum_y;
  assign extended_x = {1'b0, magnitude_x};
  assign extended_y = {1'b0, magnitude_y};
  assign difference = extended_x - extended_y;
  assign reverse = extended_y - extended_x;
  assign total = {2'b00, magnitude_x} + {2'b00, magnitude_y};
  assign swap = difference < 0;

  // take iteration 0 in closed form, since the folded y never starts negative
  logic signed [16:0] x_1;
  logic signed [16:0] y_1;
  logic        [2:0]  octant_1;
  logic               zero_1;

  always_ff @(posedge stage_clock[1]) begin
    x_1 <= {total, 2'b00};
    y_1 <= swap ? {difference[13], difference, 2'b00} : {reverse[13], reverse, 2'b00};
    octant_1 <= {sum_y[12], sum_x[12], swap};
    zero_1 <= sum_zero;
  end

  // iterations 1 and 2
  logic signed [13:0] z_1;
  logic signed [16:0] x_1a;
  logic signed [16:0] y_1a;
  logic signed [13:0] z_1a;
  logic signed [16:0] x_1b;
  logic signed [16:0] y_1b;
  logic signed [13:0] z_1b;

  assign z_1 = 14'sd2048;

  cpr_arctangent_step #(.SHIFT(1), .STEP(1209)) step_1 (
      .x_in(x_1), .y_in(y_1), .z_in(z_1),
      .x_out(x_1a), .y_out(y_1a), .z_out(z_1a)
  );

  cpr_arctangent_step #(.SHIFT(2), .STEP(639)) step_2 (
      .x_in(x_1a), .y_in(y_1a), .z_in(z_1a),
      .x_out(x_1b), .y_out(y_1b), .z_out(z_1b)
  );

  logic signed [16:0] x_2;
  logic signed [16:0] y_2;
  logic signed [13:0] z_2;
  logic        [2:0]  octant_2;
  logic               zero_2;

  always_ff @(posedge stage_clock[2]) begin
    x_2 <= x_1b;
    y_2 <= y_1b;
    z_2 <= z_1b;
    octant_2 <= octant_1;
    zero_2 <= zero_1;
  end

  // iterations 3 and 4
  logic signed [16:0] x_2a;
  logic signed [16:0] y_2a;
  logic signed [13:0] z_2a;
  logic signed [16:0] x_2b;
  logic signed [16:0] y_2b;
  logic signed [13:0] z_2b;

  cpr_arctangent_step #(.SHIFT(3), .STEP(324)) step_3 (
      .x_in(x_2), .y_in(y_2), .z_in(z_2),
      .x_out(x_2a), .y_out(y_2a), .z_out(z_2a)
  );

  cpr_arctangent_step #(.SHIFT(4), .STEP(163)) step_4 (
      .x_in(x_2a), .y_in(y_2a), .z_in(z_2a),
      .x_out(x_2b), .y_out(y_2b), .z_out(z_2b)
  );

  logic signed [16:0] x_3;
  logic signed [16:0] y_3;
  logic signed [13:0] z_3;
  logic        [2:0]  octant_3;
  logic               zero_3;

  always_ff @(posedge stage_clock[3]) begin
    x_3 <= x_2b;
    y_3 <= y_2b;
    z_3 <= z_2b;
    octant_3 <= octant_2;
    zero_3 <= zero_2;
  end

  // iterations 5 and 6
  logic signed [16:0] x_3a;
  logic signed [16:0] y_3a;
  logic signed [13:0] z_3a;
  logic signed [16:0] x_3b;
  logic signed [16:0] y_3b;
  logic signed [13:0] z_3b;

  cpr_arctangent_step #(.SHIFT(5), .STEP(81)) step_5 (
      .x_in(x_3), .y_in(y_3), .z_in(z_3),
      .x_out(x_3a), .y_out(y_3a), .z_out(z_3a)
  );

  cpr_arctangent_step #(.SHIFT(6), .STEP(41)) step_6 (
      .x_in(x_3a), .y_in(y_3a), .z_in(z_3a),
      .x_out(x_3b), .y_out(y_3b), .z_out(z_3b)
  );

  logic signed [16:0] x_4;
  logic signed [16:0] y_4;
  logic signed [13:0] z_4;
  logic        [2:0]  octant_4;
  logic               zero_4;

  always_ff @(posedge stage_clock[4]) begin
    x_4 <= x_3b;
    y_4 <= y_3b;
    z_4 <= z_3b;
    octant_4 <= octant_3;
    zero_4 <= zero_3;
  end

  // iteration 7, then iteration 8 on z alone
  logic signed [16:0] y_4a;
  logic signed [13:0] z_4a;
  logic signed [13:0] z_rounded;

  assign y_4a = y_4 < 0 ? y_4 + (x_4 >>> 7) : y_4 - (x_4 >>> 7);
  assign z_4a = y_4 < 0 ? z_4 - 14'sd20 : z_4 + 14'sd20;

  // fold the rounding half (8) into the step of iteration 8
  assign z_rounded = y_4a < 0 ? z_4a - 14'sd2 : z_4a + 14'sd18;

  logic [9:0] octant_angle;
  logic [2:0] octant_5;

  always_ff @(posedge stage_clock[5]) begin
    octant_angle <= 10'(z_rounded >>> 4);
    octant_5 <= octant_4;
    angle_zero <= zero_4;
  end

  // unfold after the last register, in the stage that takes the angle
  logic       negate;
  logic [1:0] quadrant;

  assign negate = ^octant_5;
  assign quadrant = octant_5[0] ? {octant_5[2], 1'b1} : {octant_5[1], 1'b0};
  assign angle = {quadrant, 8'd0} + (negate ? -octant_angle : octant_angle);

endmodule
