// cpr_top four-state reset test

module cpr_top_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_EDGES = 12;
  localparam int RESET_DELAY = 4;
  localparam int RUN_EDGES = 80;

  logic clk = 1'b0;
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

  always #5 clk = ~clk;

  int unknown_edges;
  int first_unknown;
  int high_edges [2];

  // Report an unknown control output once per name, and count every edge with one
  task automatic check_known(input int edge_number);
    string names;
    names = "";
    if ($isunknown(sym_out_valid)) names = {names, " sym_out_valid"};
    if ($isunknown(cfg_in_ready)) names = {names, " cfg_in_ready"};
    if ($isunknown(cfg_out_valid)) names = {names, " cfg_out_valid"};
    if ($isunknown(scan_out)) names = {names, $sformatf(" scan_out=%b", scan_out)};
    if (names != "") begin
      if (unknown_edges == 0) first_unknown = edge_number;
      if (unknown_edges < 8) $display("reset: edge %0d unknown:%s", edge_number, names);
      unknown_edges++;
    end
  endtask

  initial begin
    unknown_edges = 0;
    first_unknown = 0;
    high_edges = '{0, 0};

    // Hold reset from the first edge, with no requests and unknown data
    rst_n = 1'b0;
    sym_in_valid = 1'b0;
    sym_in_data = 'x;
    cfg_in_valid = 1'b0;
    cfg_in_data = 'x;
    cfg_out_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    $display("reset: cpr_top from an unknown state, rst_n low for %0d edges", RESET_EDGES);

    for (int edge_number = 1; edge_number <= RUN_EDGES; edge_number++) begin
      @(posedge clk);
      #1;
      if (edge_number >= 1 + RESET_DELAY) check_known(edge_number);
      high_edges[0] += sym_out_valid === 1'b1;
      high_edges[1] += cfg_out_valid === 1'b1;

      // Release reset, then offer symbols of unknown value and read the ID register
      if (edge_number == RESET_EDGES) begin
        rst_n = 1'b1;
        $display("reset: rst_n released after edge %0d, traffic follows", edge_number);
      end
      if (edge_number > RESET_EDGES) begin
        sym_in_valid = $urandom_range(1);
        cfg_out_ready = $urandom_range(1);
        cfg_in_valid = cfg_in_ready && $urandom_range(1);
        cfg_in_data = cfg_in_valid ? 16'h0000 : 'x;
      end
    end

    $display("reset: sym_out_valid high at %0d edges, cfg_out_valid at %0d", high_edges[0], high_edges[1]);
    if (unknown_edges != 0)
      $error("reset: FAIL cpr_top, a control output was unknown at %0d edges from edge %0d", unknown_edges,
             first_unknown);
    else
      $display("reset: PASS cpr_top, control outputs known from edge %0d to %0d", 1 + RESET_DELAY, RUN_EDGES);
    $finish;
  end

endmodule
