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
  logic        [14:0] total_1;
  logic signed [13:0] spread_1;
  logic        [2:0]  octant_1;
  logic               zero_1;

  always_ff @(posedge stage_clock[1]) begin
    total_1 <= total;
    spread_1 <= swap ? difference : reverse;
    octant_1 <= {sum_y[12], sum_x[12], swap};
    zero_1 <= sum_zero;
  end

  // scale by 4 for the iterations
  logic signed [16:0] x_1;
  logic signed [16:0] y_1;

  assign x_1 = {total_1, 2'b00};
  assign y_1 = {spread_1[13], spread_1, 2'b00};

  // iterations 1 and 2
  logic signed [16:0] x_1a;
  logic signed [16:0] y_1a;
  logic signed [16:0] x_1b;
  logic signed [16:0] y_1b;
  logic        [2:1]  turn_1;

  cpr_arctangent_step #(.SHIFT(1)) step_1 (
      .x_in(x_1),
      .y_in(y_1),
      .x_out(x_1a),
      .y_out(y_1a),
      .rotate_down(turn_1[1])
  );

  cpr_arctangent_step #(.SHIFT(2)) step_2 (
      .x_in(x_1a),
      .y_in(y_1a),
      .x_out(x_1b),
      .y_out(y_1b),
      .rotate_down(turn_1[2])
  );

  logic signed [16:0] x_2;
  logic signed [16:0] y_2;
  logic        [2:1]  turn_2;
  logic        [2:0]  octant_2;
  logic               zero_2;

  always_ff @(posedge stage_clock[2]) begin
    x_2 <= x_1b;
    y_2 <= y_1b;
    turn_2 <= turn_1;
    octant_2 <= octant_1;
    zero_2 <= zero_1;
  end

  // iterations 3 and 4
  logic signed [16:0] x_2a;
  logic signed [16:0] y_2a;
  logic signed [16:0] x_2b;
  logic signed [16:0] y_2b;
  logic        [4:3]  turn_2b;

  cpr_arctangent_step #(.SHIFT(3)) step_3 (
      .x_in(x_2),
      .y_in(y_2),
      .x_out(x_2a),
      .y_out(y_2a),
      .rotate_down(turn_2b[3])
  );

  cpr_arctangent_step #(.SHIFT(4)) step_4 (
      .x_in(x_2a),
      .y_in(y_2a),
      .x_out(x_2b),
      .y_out(y_2b),
      .rotate_down(turn_2b[4])
  );

  logic signed [16:0] x_3;
  logic signed [16:0] y_3;
  logic        [4:1]  turn_3;
  logic        [2:0]  octant_3;
  logic               zero_3;

  always_ff @(posedge stage_clock[3]) begin
    x_3 <= x_2b;
    y_3 <= y_2b;
    turn_3 <= {turn_2b, turn_2};
    octant_3 <= octant_2;
    zero_3 <= zero_2;
  end

  // iterations 5 and 6, keeping only the part of x that iteration 7 reads
  logic signed [16:0] x_3a;
  logic signed [16:0] y_3a;
  logic signed [16:0] x_3b;
  logic signed [16:0] y_3b;
  logic        [6:5]  turn_3b;

  cpr_arctangent_step #(.SHIFT(5)) step_5 (
      .x_in(x_3),
      .y_in(y_3),
      .x_out(x_3a),
      .y_out(y_3a),
      .rotate_down(turn_3b[5])
  );

  cpr_arctangent_step #(.SHIFT(6)) step_6 (
      .x_in(x_3a),
      .y_in(y_3a),
      .x_out(x_3b),
      .y_out(y_3b),
      .rotate_down(turn_3b[6])
  );

  logic signed [9:0]  x_4;
  logic signed [16:0] y_4;
  logic        [6:1]  turn_4;
  logic        [2:0]  octant_4;
  logic               zero_4;

  always_ff @(posedge stage_clock[4]) begin
    x_4 <= 10'(x_3b >>> 7);
    y_4 <= y_3b;
    turn_4 <= {turn_3b, turn_3};
    octant_4 <= octant_3;
    zero_4 <= zero_3;
  end

  // iteration 7, then iteration 8 on the angle alone
  logic               turn_7;
  logic               turn_8;
  logic signed [16:0] y_4a;

  assign turn_7 = y_4 >= 0;
  assign y_4a = turn_7 ? y_4 - 17'(x_4) : y_4 + 17'(x_4);
  assign turn_8 = y_4a >= 0;

  // add up the turned angles in 1/16384 turn, starting from iteration 0 and the rounding half
  localparam logic signed [13:0] STEPS [1:7] = '{14'sd1209, 14'sd639, 14'sd324, 14'sd163, 14'sd81, 14'sd41, 14'sd20};

  logic        [7:1]  turn;
  logic signed [13:0] turned;
  logic signed [13:0] z_rounded;

  assign turn = {turn_7, turn_4};

  always_comb begin
    turned = 14'sd2056;
    for (int i = 1; i <= 7; i++) begin
      turned = turn[i] ? turned + STEPS[i] : turned - STEPS[i];
    end
  end

  assign z_rounded = turn_8 ? turned + 14'sd10 : turned - 14'sd10;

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
