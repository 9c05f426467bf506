// Reset synchronizer

module cpr_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst_n_synced
);

  // Sample the asynchronous reset in two stages
  logic rst_n_meta;

  always_ff @(posedge clk) begin
    rst_n_meta <= rst_n;
    rst_n_synced <= rst_n_meta;
  end

endmodule
