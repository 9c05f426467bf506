// Sine and cosine lookup

module cpr_sine_cosine (
    input  logic [9:0]        phase,
    output logic signed [7:0] cosine,
    output logic signed [7:0] sine
);

  logic [6:0] cosine_magnitude;
  logic [6:0] sine_magnitude;
  logic [7:0] cosine_positive;
  logic [7:0] sine_positive;

  cpr_sine_table quarter (
      .index(phase[7:0]),
      .cosine(cosine_magnitude),
      .sine(sine_magnitude)
  );

  // carry the first quadrant into the phase's own
  assign cosine_positive = {1'b0, cosine_magnitude};
  assign sine_positive = {1'b0, sine_magnitude};

  always_comb begin
    case (phase[9:8])
      2'd0: begin
        cosine = cosine_positive;
        sine = sine_positive;
      end
      2'd1: begin
        cosine = -sine_positive;
        sine = cosine_positive;
      end
      2'd2: begin
        cosine = -cosine_positive;
        sine = -sine_positive;
      end
      default: begin
        cosine = sine_positive;
        sine = -cosine_positive;
      end
    endcase
  end

endmodule
