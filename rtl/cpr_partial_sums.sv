// Lane partial sums

module cpr_partial_sums #(
    parameter int LANES = 8
) (
    input  logic [LANES/2*9-1:0] pairs,
    input  logic [1:0]           window,
    output logic signed [10:0]   first,
    output logic signed [10:0]   last,
    output logic signed [10:0]   own
);

  localparam int PAIRS = LANES / 2;

  logic signed [8:0] pair [PAIRS];
  logic signed [9:0] first_four;
  logic signed [9:0] last_four;

  // unpack the sums of neighboring lanes
  for (genvar j = 0; j < PAIRS; j++) begin : unpack
    assign pair[j] = pairs[9*j+:9];
  end

  // form the first and last four lanes and all lanes
  assign first_four = pair[0] + pair[1];
  assign last_four = pair[PAIRS-2] + pair[PAIRS-1];

  // six lanes end with a single pair after the first four
  if (LANES == 8) begin : eight_lanes
    assign own = first_four + last_four;
  end else begin : six_lanes
    assign own = first_four + pair[PAIRS-1];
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

  // pick the last k lanes
  always_comb begin
    case (window)
      2'd0: last = 11'sd0;
      2'd1: last = 11'(pair[PAIRS-1]);
      2'd2: last = 11'(last_four);
      default: last = own;
    endcase
  end

endmodule
