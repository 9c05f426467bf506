// Arctangent iteration

module cpr_arctangent_step #(
    parameter int SHIFT = 1
) (
    input  logic signed [16:0] x_in,
    input  logic signed [16:0] y_in,
    output logic signed [16:0] x_out,
    output logic signed [16:0] y_out,
    output logic               rotate_down
);

  // turn toward the x axis
  assign rotate_down = y_in >= 0;
  assign x_out = rotate_down ? x_in + (y_in >>> SHIFT) : x_in - (y_in >>> SHIFT);
  assign y_out = rotate_down ? y_in - (x_in >>> SHIFT) : y_in + (x_in >>> SHIFT);

endmodule
