// cpr_top port trace

module cpr_top_trace_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_EDGES = 1024;
  localparam int WORD_BITS = 8 + 16 + 16 + 1024 + 1024;
  localparam realtime PERIOD = 0.833ns;

  // case word fields, as the top testbench reads them
  localparam int F_RST_N = 2080;
  localparam int F_SYM_IN_VALID = 2081;
  localparam int F_CFG_IN_VALID = 2082;
  localparam int F_CFG_OUT_READY = 2083;
  localparam int F_PRESENT = 2087;
  localparam int F_CFG_IN_DATA = 2064;
  localparam int F_SYM_IN_DATA = 1024;

  logic clk;
  logic rst_n;
  logic sym_in_valid;
  logic [1023:0] sym_in_data;
  logic sym_out_valid;
  logic [1023:0] sym_out_data;
  logic cfg_in_valid;
  logic cfg_in_ready;
  logic [15:0] cfg_in_data;
  logic cfg_out_valid;
  logic cfg_out_ready;
  logic [15:0] cfg_out_data;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  cpr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sym_in_valid(sym_in_valid),
    .sym_in_data(sym_in_data),
    .sym_out_valid(sym_out_valid),
    .sym_out_data(sym_out_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [WORD_BITS-1:0] case_edges [MAX_EDGES];
  string case_name;
  string case_folder;
  string trace_path;
  int edge_count;
  int trace;

  task automatic apply(int edge_index);
    logic [WORD_BITS-1:0] word;
    word = edge_index < edge_count ? case_edges[edge_index] : '0;
    rst_n = edge_index < edge_count ? word[F_RST_N] : 1'b1;
    sym_in_valid = word[F_SYM_IN_VALID];
    sym_in_data = word[F_SYM_IN_DATA +: 1024];
    cfg_in_valid = word[F_CFG_IN_VALID];
    cfg_in_data = word[F_CFG_IN_DATA +: 16];
    cfg_out_ready = edge_index < edge_count ? word[F_CFG_OUT_READY] : 1'b1;
  endtask

  initial begin
    clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // load the case
    if (!$value$plusargs("case=%s", case_name) || !$value$plusargs("cases=%s", case_folder)
        || !$value$plusargs("trace=%s", trace_path)) begin
      $display("trace: FAIL, +case=NAME, +cases=FOLDER and +trace=FILE are needed");
      $finish;
    end
    for (int e = 0; e < MAX_EDGES; e++) case_edges[e] = '0;
    $readmemh({case_folder, "/", case_name, ".hex"}, case_edges);
    edge_count = 0;
    while (edge_count < MAX_EDGES && case_edges[edge_count][F_PRESENT] === 1'b1) edge_count++;
    if (edge_count == 0) begin
      $display("trace: FAIL, nothing loaded from %s/%s.hex", case_folder, case_name);
      $finish;
    end
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $display("trace: FAIL, cannot write %s", trace_path);
      $finish;
    end
    $display("trace: case %s, %0d edges, to %s", case_name, edge_count, trace_path);
    $fdisplay(trace, "edge sym_out_valid cfg_in_ready cfg_out_valid cfg_out_data scan_out sym_out_data");

    // drive each edge and write the outputs after it
    apply(0);
    fork
      forever begin
        #(PERIOD / 2) clk = 1'b1;
        #(PERIOD / 2) clk = 1'b0;
      end
    join_none
    for (int e = 0; e < edge_count; e++) begin
      @(posedge clk);
      @(negedge clk);
      $fdisplay(trace, "%0d %b %b %b %h %h %h", e, sym_out_valid, cfg_in_ready, cfg_out_valid, cfg_out_data,
                scan_out, sym_out_data);
      apply(e + 1);
    end
    $fclose(trace);
    $display("trace: done, %0d edges", edge_count);
    $finish;
  end

endmodule
