// Unit vector lookup

module cpr_unit_vector (
    input  logic [9:0]        angle,
    output logic signed [7:0] cosine,
    output logic signed [7:0] sine
);

  logic [6:0] index;
  logic [6:0] cosine_magnitude;
  logic [6:0] sine_magnitude;
  logic [7:0] cosine_positive;
  logic [7:0] sine_positive;

  // round the angle to the 128 steps of the table
  assign index = 7'((angle + 10'd4) >> 3);

  cpr_unit_vector_table quarter (
      .index(index[4:0]),
      .cosine(cosine_magnitude),
      .sine(sine_magnitude)
  );

  // carry the first quadrant into the angle's own
  assign cosine_positive = {1'b0, cosine_magnitude};
  assign sine_positive = {1'b0, sine_magnitude};

  always_comb begin
    case (index[6:5])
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
