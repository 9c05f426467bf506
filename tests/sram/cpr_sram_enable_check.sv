// Delay buffer macro enable check

module cpr_sram_enable_check (
    input logic clk,
    input logic ce_in,
    input logic we_in
);

  localparam int WRITE_DELAY = 3;
  localparam int READ_DELAY = 28;
  localparam int RESET_DELAY = 4;
  localparam int HISTORY = 40;

  // The port samples come from the bench by name, so that the check sees
  // exactly what was applied, on the RTL and on any netlist.
  logic [HISTORY-1:0] valid_history;
  logic [HISTORY-1:0] level_history;
  int edge_index;
  bit judging;
  int writes;
  int reads;
  int idle_edges;
  int breaches;
  string macro_name;

  initial begin
    // Name the macro, which is the parent of this instance
    macro_name = $sformatf("%m");
    for (int n = macro_name.len() - 1; n > 0; n--) begin
      if (macro_name[n] == ".") begin
        macro_name = macro_name.substr(0, n - 1);
        break;
      end
    end

    valid_history = '0;
    level_history = '1;
    edge_index = -1;
    judging = 0;
    writes = 0;
    reads = 0;
    idle_edges = 0;
    breaches = 0;
  end

  // rst_n and sym_in_valid as sampled at edge k of the bench
  function automatic bit sampled(logic [HISTORY-1:0] history, int k, bit missing);
    if (k < 0 || edge_index - k >= HISTORY) return missing;
    return history[edge_index - k];
  endfunction

  function automatic bit reset_edge(int j);
    return sampled(level_history, j - RESET_DELAY, 1'b0) == 1'b0;
  endfunction

  // a word accepted at edge source and not cleared by a reset up to edge last
  function automatic bit survives(int source, int last);
    if (!sampled(valid_history, source, 1'b0) || reset_edge(source)) return 0;
    for (int j = source + 1; j <= last; j++) begin
      if (reset_edge(j)) return 0;
    end
    return 1;
  endfunction

  task automatic breach(string text);
    breaches++;
    cpr_top_tb.errors = cpr_top_tb.errors + 1;
    $error("%s: %s", macro_name, text);
  endtask

  // Sample the ports at the edge, and report at the last edge of the case
  always @(posedge clk) begin
    edge_index++;
    valid_history = {valid_history[HISTORY-2:0], cpr_top_tb.sym_in_valid === 1'b1};
    level_history = {level_history[HISTORY-2:0], cpr_top_tb.rst_n !== 1'b0};
    if (edge_index == cpr_top_tb.edge_count - 1)
      $display("macro enables of %s: %0d writes, %0d reads and %0d idle edges checked, %0d breaches",
               macro_name, writes, reads, idle_edges, breaches);
  end

  // Judge the pins that the macro samples at the next edge, from the first reset edge on
  always @(negedge clk) begin
    int access;
    access = edge_index + 1;
    if (edge_index >= RESET_DELAY && reset_edge(edge_index)) judging = 1;
    if (judging) begin
      if (ce_in === 1'b0) begin
        idle_edges++;
      end else if (reset_edge(access - 1)) begin
        breach($sformatf("ce_in %b at edge %0d, %0d edges after rst_n was sampled low at edge %0d; rule: no macro is enabled while the block is in reset",
                         ce_in, access, RESET_DELAY + 1, access - 1 - RESET_DELAY));
      end else if (we_in === 1'b1 && survives(access - WRITE_DELAY, access - 1)) begin
        writes++;
      end else if (we_in === 1'b0 && survives(access - READ_DELAY, access - 1)) begin
        reads++;
      end else if (we_in === 1'b1) begin
        breach($sformatf("write at edge %0d, but no word accepted at edge %0d survives to it; rule: a macro is enabled only for a valid symbol word",
                         access, access - WRITE_DELAY));
      end else if (we_in === 1'b0) begin
        breach($sformatf("read at edge %0d, but no word accepted at edge %0d survives to it; rule: a macro is enabled only for a valid symbol word",
                         access, access - READ_DELAY));
      end else begin
        breach($sformatf("ce_in %b with we_in %b at edge %0d; rule: a macro is enabled only for a valid symbol word",
                         ce_in, we_in, access));
      end
    end
  end

endmodule

bind fakeram7_64x256 cpr_sram_enable_check enable_check (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in)
);
