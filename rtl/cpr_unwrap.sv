// Unwrap of the tile estimates

module cpr_unwrap (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic [7:0]      estimate_valid,
    input  logic [7:0][7:0] estimate_data,
    output logic [7:0]      phase_valid,
    output logic [7:0][9:0] phase_data
);

  // Quadrant step between two estimates. Each phase keeps its estimate as the
  // low byte, so the wrapped difference only decides whether the quadrant count
  // moves: a difference of +128 or more steps back, one below -128 steps forward.
  function automatic logic [1:0] quadrant_step(input logic [7:0] estimate, input logic [7:0] previous);
    if ({1'b0, estimate} >= {1'b0, previous} + 9'd128)
      quadrant_step = 2'b11;
    else if ({1'b0, previous} > {1'b0, estimate} + 9'd128)
      quadrant_step = 2'b01;
    else
      quadrant_step = 2'b00;
  endfunction

  // Register the estimates, edge 28
  logic [7:0]      step_valid;
  logic [7:0]      step_clock;
  logic [7:0][7:0] step_estimate;
  logic [7:0][1:0] step_quadrant;

  always_ff @(posedge clk) begin
    if (!rst_n)
      step_valid <= '0;
    else
      step_valid <= estimate_valid;
  end

  for (genvar tile = 0; tile < 7; tile++) begin : g_step
    logic [7:0] estimate;

    cpr_clock_gate u_gate (
        .clk(clk),
        .enable(estimate_valid[tile]),
        .test_enable(scan_en),
        .gated_clk(step_clock[tile])
    );

    always_ff @(posedge step_clock[tile]) begin
      estimate <= estimate_data[tile];
    end

    assign step_estimate[tile] = estimate;
  end

  // Keep tile 7's estimate of the last valid cycle, cleared by reset, as the
  // previous estimate of the next cycle's tile 0
  logic [7:0] last_estimate;

  cpr_clock_gate u_last_gate (
      .clk(clk),
      .enable(estimate_valid[7] | !rst_n),
      .test_enable(scan_en),
      .gated_clk(step_clock[7])
  );

  always_ff @(posedge step_clock[7]) begin
    if (!rst_n)
      last_estimate <= '0;
    else
      last_estimate <= estimate_data[7];
  end

  assign step_estimate[7] = last_estimate;

  // Register the step into each estimate from the one before it
  for (genvar tile = 0; tile < 8; tile++) begin : g_quadrant_step
    logic [7:0] previous;
    logic [1:0] step;

    if (tile == 0) begin : g_first
      assign previous = last_estimate;
    end else begin : g_next
      assign previous = estimate_data[tile-1];
    end

    always_ff @(posedge step_clock[tile]) begin
      step <= quadrant_step(estimate_data[tile], previous);
    end

    assign step_quadrant[tile] = step;
  end

  // Sum the steps of tiles 0 to t in a tree
  logic [1:0] step_pair_01;
  logic [1:0] step_pair_23;
  logic [1:0] step_pair_45;
  logic [1:0] step_sum [8];

  assign step_pair_01 = step_quadrant[0] + step_quadrant[1];
  assign step_pair_23 = step_quadrant[2] + step_quadrant[3];
  assign step_pair_45 = step_quadrant[4] + step_quadrant[5];
  assign step_sum[0] = step_quadrant[0];
  assign step_sum[1] = step_pair_01;
  assign step_sum[2] = step_pair_01 + step_quadrant[2];
  assign step_sum[3] = step_pair_01 + step_pair_23;
  assign step_sum[4] = step_sum[3] + step_quadrant[4];
  assign step_sum[5] = step_sum[3] + step_pair_45;
  assign step_sum[6] = step_sum[3] + (step_pair_45 + step_quadrant[6]);
  assign step_sum[7] = step_sum[3] + (step_pair_45 + (step_quadrant[6] + step_quadrant[7]));

  // Carry the quadrant count of tile 7 between valid cycles
  logic       carry_clock;
  logic [1:0] carry_quadrant;
  logic [1:0] quadrant [8];

  for (genvar tile = 0; tile < 8; tile++) begin : g_quadrant
    assign quadrant[tile] = carry_quadrant + step_sum[tile];
  end

  cpr_clock_gate u_carry_gate (
      .clk(clk),
      .enable(step_valid[7] | !rst_n),
      .test_enable(scan_en),
      .gated_clk(carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    if (!rst_n)
      carry_quadrant <= '0;
    else
      carry_quadrant <= quadrant[7];
  end

  // Register the phases, edge 29
  logic [7:0] phase_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase_valid <= '0;
    else
      phase_valid <= step_valid;
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_phase
    cpr_clock_gate u_gate (
        .clk(clk),
        .enable(step_valid[tile]),
        .test_enable(scan_en),
        .gated_clk(phase_clock[tile])
    );

    logic [9:0] phase;

    always_ff @(posedge phase_clock[tile]) begin
      phase <= {quadrant[tile], step_estimate[tile]};
    end

    assign phase_data[tile] = phase;
  end

endmodule
