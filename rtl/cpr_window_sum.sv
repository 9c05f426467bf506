// Window sum with neighbor links

module cpr_window_sum #(
    parameter int LANES = 8
) (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               reset_n,
    input  logic [3:0]         valid,
    input  logic [1:0]         window,
    input  logic [LANES*8-1:0] vector_x,
    input  logic [LANES*8-1:0] vector_y,
    output logic [21:0]        previous_early_data,
    output logic [21:0]        previous_late_data,
    output logic [21:0]        next_late_data,
    input  logic               previous_in_valid,
    input  logic [21:0]        previous_in_data,
    input  logic               next_in_valid,
    input  logic [21:0]        next_in_data,
    output logic signed [12:0] sum_x,
    output logic signed [12:0] sum_y,
    output logic               sum_zero
);

  // gate the stages, opening the link registers also for a reset and to clear a lapsed link
  logic [3:0] stage_clock;
  logic       early_clock;
  logic       late_clock;
  logic       early_enable;
  logic       late_enable;

  assign early_enable = valid[0] | valid[1] | ~reset_n;
  assign late_enable = valid[1] | valid[2] | ~reset_n;

  for (genvar stage = 0; stage < 4; stage++) begin : gate
    cpr_clock_gate stage_gate (
        .clk(clk),
        .enable(valid[stage]),
        .test_enable(scan_en),
        .gated_clk(stage_clock[stage])
    );
  end

  cpr_clock_gate early_gate (
      .clk(clk),
      .enable(early_enable),
      .test_enable(scan_en),
      .gated_clk(early_clock)
  );

  cpr_clock_gate late_gate (
      .clk(clk),
      .enable(late_enable),
      .test_enable(scan_en),
      .gated_clk(late_clock)
  );

  // add neighboring lanes in pairs
  localparam int PAIRS = LANES / 2;

  logic [PAIRS*9-1:0] pair_x;
  logic [PAIRS*9-1:0] pair_y;

  for (genvar j = 0; j < PAIRS; j++) begin : pairs
    logic signed [7:0] even_x;
    logic signed [7:0] even_y;
    logic signed [7:0] odd_x;
    logic signed [7:0] odd_y;

    assign even_x = vector_x[16*j+:8];
    assign even_y = vector_y[16*j+:8];
    assign odd_x = vector_x[16*j+8+:8];
    assign odd_y = vector_y[16*j+8+:8];
    assign pair_x[9*j+:9] = 9'(even_x) + 9'(odd_x);
    assign pair_y[9*j+:9] = 9'(even_y) + 9'(odd_y);
  end

  // sum the first k lanes for the previous tile
  logic signed [10:0] first_x;
  logic signed [10:0] first_y;

  cpr_partial_sums #(.LANES(LANES)) early_x (
      .pairs(pair_x),
      .window(window),
      .first(first_x),
      .last(),
      .own()
  );

  cpr_partial_sums #(.LANES(LANES)) early_y (
      .pairs(pair_y),
      .window(window),
      .first(first_y),
      .last(),
      .own()
  );

  // register the first-k sums and the pairs, which the late stage sums again
  logic               early_load;
  logic [PAIRS*9-1:0] pair_x_1;
  logic [PAIRS*9-1:0] pair_y_1;
  logic [1:0]         window_1;

  assign early_load = valid[0] & reset_n;

  always_ff @(posedge early_clock) begin
    previous_early_data <= early_load ? {first_y, first_x} : 22'd0;
  end

  always_ff @(posedge stage_clock[0]) begin
    pair_x_1 <= pair_x;
    pair_y_1 <= pair_y;
    window_1 <= window;
  end

  // sum the last k lanes for the next tile and all lanes for the own window
  logic signed [10:0] last_x;
  logic signed [10:0] last_y;
  logic signed [10:0] own_x;
  logic signed [10:0] own_y;

  cpr_partial_sums #(.LANES(LANES)) late_x (
      .pairs(pair_x_1),
      .window(window_1),
      .first(),
      .last(last_x),
      .own(own_x)
  );

  cpr_partial_sums #(.LANES(LANES)) late_y (
      .pairs(pair_y_1),
      .window(window_1),
      .first(),
      .last(last_y),
      .own(own_y)
  );

  // drive the late links and hold the own sums
  logic               late_load;
  logic signed [10:0] own_x_2;
  logic signed [10:0] own_y_2;

  assign late_load = valid[1] & reset_n;

  always_ff @(posedge late_clock) begin
    previous_late_data <= late_load ? previous_early_data : 22'd0;
    next_late_data <= late_load ? {last_y, last_x} : 22'd0;
  end

  always_ff @(posedge stage_clock[1]) begin
    own_x_2 <= own_x;
    own_y_2 <= own_y;
  end

  // capture the neighbors, dropping the data of an invalid one whatever its link holds
  logic signed [10:0] own_x_3;
  logic signed [10:0] own_y_3;
  logic        [21:0] previous_sum;
  logic        [21:0] next_sum;

  always_ff @(posedge stage_clock[2]) begin
    own_x_3 <= own_x_2;
    own_y_3 <= own_y_2;
    previous_sum <= previous_in_valid ? previous_in_data : 22'd0;
    next_sum <= next_in_valid ? next_in_data : 22'd0;
  end

  // add the window and flag a zero sum
  logic signed [10:0] previous_x;
  logic signed [10:0] previous_y;
  logic signed [10:0] next_x;
  logic signed [10:0] next_y;
  logic signed [12:0] total_x;
  logic signed [12:0] total_y;

  assign previous_x = previous_sum[10:0];
  assign previous_y = previous_sum[21:11];
  assign next_x = next_sum[10:0];
  assign next_y = next_sum[21:11];
  assign total_x = 13'(own_x_3) + 13'(previous_x) + 13'(next_x);
  assign total_y = 13'(own_y_3) + 13'(previous_y) + 13'(next_y);

  always_ff @(posedge stage_clock[3]) begin
    sum_x <= total_x;
    sum_y <= total_y;
    sum_zero <= total_x == 13'sd0 && total_y == 13'sd0;
  end

endmodule
