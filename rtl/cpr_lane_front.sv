// Lane front end

module cpr_lane_front (
    input  logic              clk,
    input  logic              scan_en,
    input  logic              symbol_valid,
    input  logic [15:0]       symbol,
    input  logic [16:3]       valid,
    input  logic [15:0]       threshold_inner,
    input  logic [15:0]       threshold_outer,
    input  logic [9:0]        offset,
    input  logic [9:0]        coarse_angle,
    output logic signed [7:0] coarse_x,
    output logic signed [7:0] coarse_y,
    output logic signed [7:0] fine_x,
    output logic signed [7:0] fine_y
);

  // gate each stage by the valid bit of its inputs
  logic [17:3] stage_clock;

  cpr_clock_gate input_gate (
      .clk(clk),
      .enable(symbol_valid),
      .test_enable(scan_en),
      .gated_clk(stage_clock[3])
  );

  for (genvar stage = 4; stage <= 17; stage++) begin : gate
    cpr_clock_gate stage_gate (
        .clk(clk),
        .enable(valid[stage-1]),
        .test_enable(scan_en),
        .gated_clk(stage_clock[stage])
    );
  end

  // fold the symbol into the first quadrant
  logic signed [7:0] symbol_i;
  logic signed [7:0] symbol_q;
  logic        [7:0] folded_i;
  logic        [7:0] folded_q;

  assign symbol_i = symbol[15:8];
  assign symbol_q = symbol[7:0];
  assign folded_i = symbol_i[7] ? -symbol_i : symbol_i;
  assign folded_q = symbol_q[7] ? -symbol_q : symbol_q;

  // register the folded symbol
  logic [7:0] magnitude_i;
  logic [7:0] magnitude_q;
  logic       same_sign;

  always_ff @(posedge stage_clock[3]) begin
    magnitude_i <= folded_i;
    magnitude_q <= folded_q;
    same_sign <= symbol_i[7] == symbol_q[7];
  end

  // form the phase reference
  logic signed [8:0] extended_i;
  logic signed [8:0] extended_q;
  logic signed [8:0] difference;
  logic signed [8:0] reference_next;

  assign extended_i = {1'b0, magnitude_i};
  assign extended_q = {1'b0, magnitude_q};
  assign difference = extended_q - extended_i;
  assign reference_next = same_sign ? difference : -difference;

  // square the magnitudes, unsigned because a magnitude of 128 needs all eight bits
  logic [15:0] square_i;
  logic [15:0] square_q;
  logic [15:0] power_next;

  assign square_i = magnitude_i * magnitude_i;
  assign square_q = magnitude_q * magnitude_q;
  assign power_next = square_i + square_q;

  logic signed [8:0]  reference;
  logic        [15:0] power;

  always_ff @(posedge stage_clock[4]) begin
    reference <= reference_next;
    power <= power_next;
  end

  // decide the ring
  logic inner;
  logic outer;
  logic middle_next;

  assign inner = power < threshold_inner;
  assign outer = power >= threshold_outer;
  assign middle_next = !inner && !outer;

  // scale by each ring's gain with shifts and adds, rounding at bit 4
  logic signed [14:0] wide;
  logic signed [14:0] reading_inner;
  logic signed [14:0] reading_middle;
  logic signed [14:0] reading_outer;
  logic signed [14:0] reading;

  assign wide = 15'(reference);
  assign reading_inner = (wide <<< 8) + (wide <<< 7) + (wide <<< 5) + (wide <<< 4) + (wide <<< 1) + 15'sd16;
  assign reading_middle = (wide <<< 7) + (wide <<< 6) + (wide <<< 4) + (wide <<< 3) + wide + 15'sd16;
  assign reading_outer = (wide <<< 7) + (wide <<< 4) + wide + 15'sd16;
  assign reading = inner ? reading_inner : outer ? reading_outer : reading_middle;

  logic [9:0] phi4;
  logic       middle;

  always_ff @(posedge stage_clock[5]) begin
    phi4 <= 10'(reading >>> 5);
    middle <= middle_next;
  end

  // look up the coarse unit vector, zero for the middle ring
  logic signed [7:0] coarse_cosine;
  logic signed [7:0] coarse_sine;

  cpr_unit_vector coarse_vector (
      .angle(phi4),
      .cosine(coarse_cosine),
      .sine(coarse_sine)
  );

  always_ff @(posedge stage_clock[6]) begin
    coarse_x <= middle ? 8'sd0 : coarse_cosine;
    coarse_y <= middle ? 8'sd0 : coarse_sine;
  end

  // hold phi4 and the ring until the coarse angle exists
  logic [9:0] phi4_line [5:15];
  logic       middle_line [5:15];

  assign phi4_line[5] = phi4;
  assign middle_line[5] = middle;

  for (genvar stage = 6; stage <= 15; stage++) begin : delay
    logic [9:0] phi4_held;
    logic       middle_held;

    always_ff @(posedge stage_clock[stage]) begin
      phi4_held <= phi4_line[stage-1];
      middle_held <= middle_line[stage-1];
    end

    assign phi4_line[stage] = phi4_held;
    assign middle_line[stage] = middle_held;
  end

  // decide the offset sign against the coarse angle and remove the offset
  logic       behind;
  logic [9:0] fine_full;
  logic [9:2] fine_next;

  assign behind = 10'(phi4_line[15] - coarse_angle) >= 10'd512;
  assign fine_full = behind ? phi4_line[15] + offset : phi4_line[15] - offset;

  // keep only the bits that the vector index reads
  assign fine_next = 8'(fine_full >> 2);

  logic [9:2] fine_angle;
  logic       fine_middle;

  always_ff @(posedge stage_clock[16]) begin
    fine_angle <= fine_next;
    fine_middle <= middle_line[15];
  end

  // look up the fine unit vector, zero outside the middle ring
  logic signed [7:0] fine_cosine;
  logic signed [7:0] fine_sine;

  cpr_unit_vector fine_vector (
      .angle({fine_angle, 2'b00}),
      .cosine(fine_cosine),
      .sine(fine_sine)
  );

  always_ff @(posedge stage_clock[17]) begin
    fine_x <= fine_middle ? fine_cosine : 8'sd0;
    fine_y <= fine_middle ? fine_sine : 8'sd0;
  end

endmodule
