// Carrier phase recovery tile

module cpr_tile #(
    parameter int LANES = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic [3:0]            scan_in,
    output logic [3:0]            scan_out,
    input  logic                  sym_in_valid,
    input  logic [LANES*16-1:0]   sym_in_data,
    input  logic [15:0]           cfg_thr_inner,
    input  logic [15:0]           cfg_thr_outer,
    input  logic [9:0]            cfg_offset,
    input  logic [1:0]            cfg_window,
    output logic                  est_out_valid,
    output logic [7:0]            est_out_data,
    input  logic                  phase_in_valid,
    input  logic [9:0]            phase_in_data,
    input  logic [LANES*16-1:0]   sym_dly_data,
    output logic                  sym_out_valid,
    output logic [LANES*16-1:0]   sym_out_data,
    output logic                  sym_out_sat,
    output logic                  nbr_prev_coarse_early_valid,
    output logic [21:0]           nbr_prev_coarse_early_data,
    output logic                  nbr_prev_coarse_late_valid,
    output logic [21:0]           nbr_prev_coarse_late_data,
    output logic                  nbr_next_coarse_late_valid,
    output logic [21:0]           nbr_next_coarse_late_data,
    input  logic                  nbr_prev_coarse_in_valid,
    input  logic [21:0]           nbr_prev_coarse_in_data,
    input  logic                  nbr_next_coarse_in_valid,
    input  logic [21:0]           nbr_next_coarse_in_data,
    output logic                  nbr_prev_fine_early_valid,
    output logic [21:0]           nbr_prev_fine_early_data,
    output logic                  nbr_prev_fine_late_valid,
    output logic [21:0]           nbr_prev_fine_late_data,
    output logic                  nbr_next_fine_late_valid,
    output logic [21:0]           nbr_next_fine_late_data,
    input  logic                  nbr_prev_fine_in_valid,
    input  logic [21:0]           nbr_prev_fine_in_data,
    input  logic                  nbr_next_fine_in_valid,
    input  logic [21:0]           nbr_next_fine_in_data
);

  // tie off the scan outputs until the chains are stitched in layout
  assign scan_out = 4'd0;

  // register the reset once inside the tile
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // carry the valid bits, numbered by the edge that registers them
  logic [27:3]  estimate_valid;
  logic [33:30] rotation_valid;

  always_ff @(posedge clk) begin
    estimate_valid <= reset_n ? {estimate_valid[26:3], sym_in_valid} : 25'd0;
    rotation_valid <= reset_n ? {rotation_valid[32:30], phase_in_valid} : 4'd0;
  end

  // gate the tile's own stages
  logic [27:3] stage_clock;

  cpr_clock_gate input_gate (
      .clk(clk),
      .enable(sym_in_valid),
      .test_enable(scan_en),
      .gated_clk(stage_clock[3])
  );

  for (genvar stage = 4; stage <= 27; stage++) begin : gate
    cpr_clock_gate stage_gate (
        .clk(clk),
        .enable(estimate_valid[stage-1]),
        .test_enable(scan_en),
        .gated_clk(stage_clock[stage])
    );
  end

  // carry the configuration of each input cycle to the stages that use it
  logic [15:0] threshold_inner_line [2:4];
  logic [15:0] threshold_outer_line [2:4];
  logic [9:0]  offset_line [2:15];
  logic [1:0]  window_line [2:17];

  assign threshold_inner_line[2] = cfg_thr_inner;
  assign threshold_outer_line[2] = cfg_thr_outer;
  assign offset_line[2] = cfg_offset;
  assign window_line[2] = cfg_window;

  for (genvar stage = 3; stage <= 4; stage++) begin : threshold_pipe
    logic [15:0] inner_held;
    logic [15:0] outer_held;

    always_ff @(posedge stage_clock[stage]) begin
      inner_held <= threshold_inner_line[stage-1];
      outer_held <= threshold_outer_line[stage-1];
    end

    assign threshold_inner_line[stage] = inner_held;
    assign threshold_outer_line[stage] = outer_held;
  end

  for (genvar stage = 3; stage <= 15; stage++) begin : offset_pipe
    logic [9:0] offset_held;

    always_ff @(posedge stage_clock[stage]) begin
      offset_held <= offset_line[stage-1];
    end

    assign offset_line[stage] = offset_held;
  end

  for (genvar stage = 3; stage <= 17; stage++) begin : window_pipe
    logic [1:0] window_held;

    always_ff @(posedge stage_clock[stage]) begin
      window_held <= window_line[stage-1];
    end

    assign window_line[stage] = window_held;
  end

  // lane front ends
  logic [LANES*8-1:0] coarse_x;
  logic [LANES*8-1:0] coarse_y;
  logic [LANES*8-1:0] fine_x;
  logic [LANES*8-1:0] fine_y;
  logic [9:0]         coarse_angle;

  for (genvar l = 0; l < LANES; l++) begin : front
    cpr_lane_front lane (
        .clk(clk),
        .scan_en(scan_en),
        .symbol_valid(sym_in_valid),
        .symbol(sym_in_data[16*l+:16]),
        .valid(estimate_valid[16:3]),
        .threshold_inner(threshold_inner_line[4]),
        .threshold_outer(threshold_outer_line[4]),
        .offset(offset_line[15]),
        .coarse_angle(coarse_angle),
        .coarse_x(coarse_x[8*l+:8]),
        .coarse_y(coarse_y[8*l+:8]),
        .fine_x(fine_x[8*l+:8]),
        .fine_y(fine_y[8*l+:8])
    );
  end

  // coarse window and arctangent
  logic signed [12:0] coarse_sum_x;
  logic signed [12:0] coarse_sum_y;
  logic               coarse_sum_zero;
  logic [9:0]         coarse_arctangent;
  logic               coarse_zero;

  assign nbr_prev_coarse_early_valid = estimate_valid[7];
  assign nbr_prev_coarse_late_valid = estimate_valid[8];
  assign nbr_next_coarse_late_valid = estimate_valid[8];

  cpr_window_sum #(.LANES(LANES)) coarse_window (
      .clk(clk),
      .scan_en(scan_en),
      .reset_n(reset_n),
      .valid(estimate_valid[9:6]),
      .window(window_line[6]),
      .vector_x(coarse_x),
      .vector_y(coarse_y),
      .previous_early_data(nbr_prev_coarse_early_data),
      .previous_late_data(nbr_prev_coarse_late_data),
      .next_late_data(nbr_next_coarse_late_data),
      .previous_in_valid(nbr_prev_coarse_in_valid),
      .previous_in_data(nbr_prev_coarse_in_data),
      .next_in_valid(nbr_next_coarse_in_valid),
      .next_in_data(nbr_next_coarse_in_data),
      .sum_x(coarse_sum_x),
      .sum_y(coarse_sum_y),
      .sum_zero(coarse_sum_zero)
  );

  cpr_arctangent coarse_atan (
      .clk(clk),
      .scan_en(scan_en),
      .valid(estimate_valid[14:10]),
      .sum_x(coarse_sum_x),
      .sum_y(coarse_sum_y),
      .sum_zero(coarse_sum_zero),
      .angle(coarse_arctangent),
      .angle_zero(coarse_zero)
  );

  // keep the last coarse estimate for a window that sums to zero
  logic       hold_clock;
  logic       hold_enable;
  logic [9:0] coarse_hold;

  assign hold_enable = estimate_valid[15] | ~reset_n;
  assign coarse_angle = coarse_zero ? coarse_hold : coarse_arctangent;

  cpr_clock_gate hold_gate (
      .clk(clk),
      .enable(hold_enable),
      .test_enable(scan_en),
      .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    coarse_hold <= reset_n ? coarse_angle : 10'd0;
  end

  // delay the coarse estimate for a fine window that sums to zero, without the bit that quartering drops
  logic [9:1] coarse_line [16:26];

  assign coarse_line[16] = coarse_hold[9:1];

  for (genvar stage = 17; stage <= 26; stage++) begin : coarse_pipe
    logic [9:1] coarse_held;

    always_ff @(posedge stage_clock[stage]) begin
      coarse_held <= coarse_line[stage-1];
    end

    assign coarse_line[stage] = coarse_held;
  end

  // fine window and arctangent
  logic signed [12:0] fine_sum_x;
  logic signed [12:0] fine_sum_y;
  logic               fine_sum_zero;
  logic [9:0]         fine_arctangent;
  logic               fine_zero;

  assign nbr_prev_fine_early_valid = estimate_valid[18];
  assign nbr_prev_fine_late_valid = estimate_valid[19];
  assign nbr_next_fine_late_valid = estimate_valid[19];

  cpr_window_sum #(.LANES(LANES)) fine_window (
      .clk(clk),
      .scan_en(scan_en),
      .reset_n(reset_n),
      .valid(estimate_valid[20:17]),
      .window(window_line[17]),
      .vector_x(fine_x),
      .vector_y(fine_y),
      .previous_early_data(nbr_prev_fine_early_data),
      .previous_late_data(nbr_prev_fine_late_data),
      .next_late_data(nbr_next_fine_late_data),
      .previous_in_valid(nbr_prev_fine_in_valid),
      .previous_in_data(nbr_prev_fine_in_data),
      .next_in_valid(nbr_next_fine_in_valid),
      .next_in_data(nbr_next_fine_in_data),
      .sum_x(fine_sum_x),
      .sum_y(fine_sum_y),
      .sum_zero(fine_sum_zero)
  );

  cpr_arctangent fine_atan (
      .clk(clk),
      .scan_en(scan_en),
      .valid(estimate_valid[25:21]),
      .sum_x(fine_sum_x),
      .sum_y(fine_sum_y),
      .sum_zero(fine_sum_zero),
      .angle(fine_arctangent),
      .angle_zero(fine_zero)
  );

  // take the coarse estimate when the fine window sums to zero, and quarter the angle
  logic [9:0] estimate_angle;
  logic [7:0] estimate_quarter;

  assign estimate_angle = fine_zero ? {coarse_line[26], 1'b0} : fine_arctangent;
  assign estimate_quarter = 8'((estimate_angle + 10'd2) >> 2);
  assign est_out_valid = estimate_valid[27];

  always_ff @(posedge stage_clock[27]) begin
    est_out_data <= estimate_quarter;
  end

  // register the unwrapped phase and look up its sine and cosine
  logic              phase_clock;
  logic [9:0]        phase;
  logic signed [7:0] cosine;
  logic signed [7:0] sine;

  cpr_clock_gate phase_gate (
      .clk(clk),
      .enable(phase_in_valid),
      .test_enable(scan_en),
      .gated_clk(phase_clock)
  );

  always_ff @(posedge phase_clock) begin
    phase <= phase_in_data;
  end

  cpr_sine_cosine phase_table (
      .phase(phase),
      .cosine(cosine),
      .sine(sine)
  );

  // lane rotators
  logic [LANES-1:0] lane_saturated;

  for (genvar l = 0; l < LANES; l++) begin : rotator
    cpr_lane_rotator lane (
        .clk(clk),
        .scan_en(scan_en),
        .reset_n(reset_n),
        .valid(rotation_valid),
        .cosine(cosine),
        .sine(sine),
        .delayed_symbol(sym_dly_data[16*l+:16]),
        .symbol_out(sym_out_data[16*l+:16]),
        .saturated(lane_saturated[l])
    );
  end

  // flag a word in which any lane saturated
  assign sym_out_valid = rotation_valid[33];

  always_ff @(posedge clk) begin
    sym_out_sat <= reset_n & rotation_valid[32] & |lane_saturated;
  end

endmodule
