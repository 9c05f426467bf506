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

  // Register the estimates and the steps between neighbors, edge 28
  logic [7:0]      step_valid;
  logic [7:0]      step_clock;
  logic [7:0][7:0] step_estimate;
  logic [7:1][1:0] step_quadrant;

  always_ff @(posedge clk) begin
    if (!rst_n)
      step_valid <= '0;
    else
      step_valid <= estimate_valid;
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_step
    cpr_clock_gate u_gate (
        .clk(clk),
        .enable(estimate_valid[tile]),
        .test_enable(scan_en),
        .gated_clk(step_clock[tile])
    );

    always_ff @(posedge step_clock[tile]) begin
      step_estimate[tile] <= estimate_data[tile];
    end

    if (tile > 0) begin : g_quadrant
      always_ff @(posedge step_clock[tile]) begin
        step_quadrant[tile] <= quadrant_step(estimate_data[tile], estimate_data[tile-1]);
      end
    end
  end

  // Carry the quadrant count and the estimate of tile 7 between valid cycles
  logic       carry_clock;
  logic [1:0] carry_quadrant;
  logic [7:0] carry_estimate;
  logic [1:0] quadrant [8];

  assign quadrant[0] = carry_quadrant + quadrant_step(step_estimate[0], carry_estimate);

  for (genvar tile = 1; tile < 8; tile++) begin : g_quadrant_sum
    assign quadrant[tile] = quadrant[tile-1] + step_quadrant[tile];
  end

  cpr_clock_gate u_carry_gate (
      .clk(clk),
      .enable(step_valid[7] | !rst_n),
      .test_enable(scan_en),
      .gated_clk(carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    if (!rst_n) begin
      carry_quadrant <= '0;
      carry_estimate <= '0;
    end else begin
      carry_quadrant <= quadrant[7];
      carry_estimate <= step_estimate[7];
    end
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

    always_ff @(posedge phase_clock[tile]) begin
      phase_data[tile] <= {quadrant[tile], step_estimate[tile]};
    end
  end

endmodule
