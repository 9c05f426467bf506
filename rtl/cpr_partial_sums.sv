// Lane partial sums

module cpr_partial_sums #(
    parameter int LANES = 8
) (
    input  logic [LANES*8-1:0] vector,
    input  logic [1:0]         window,
    output logic signed [10:0] first,
    output logic signed [10:0] own,
    output logic signed [8:0]  last_two,
    output logic signed [9:0]  last_four
);

  localparam int PAIRS = LANES / 2;

  logic signed [7:0] lane [LANES];
  logic signed [8:0] pair [PAIRS];
  logic signed [9:0] first_four;

  // add neighboring lanes in pairs
  for (genvar l = 0; l < LANES; l++) begin : unpack
    assign lane[l] = vector[8*l+:8];
  end

  for (genvar j = 0; j < PAIRS; j++) begin : pairs
    assign pair[j] = lane[2*j] + lane[2*j+1];
  end

  // form the first and last two and four lanes and all lanes
  assign first_four = pair[0] + pair[1];
  assign last_two = pair[PAIRS-1];
  assign last_four = pair[PAIRS-2] + pair[PAIRS-1];

  // six lanes end with a single pair after the first four
  if (LANES == 8) begin : eight_lanes
    assign own = first_four + last_four;
  end else begin : six_lanes
    assign own = first_four + last_two;
  end

  // pick the first k lanes
  always_comb begin
    case (window)
      2'd0: first = 11'sd0;
      2'd1: first = 11'(pair[0]);
      2'd2: first = 11'(first_four);
      default: first = own;
    endcase
  end

endmodule
