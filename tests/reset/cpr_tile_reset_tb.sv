// cpr_tile four-state reset test

module cpr_tile_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int RESET_EDGES = 8;
  localparam int RESET_DELAY = 1;
  localparam int RUN_EDGES = 60;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic sym_in_valid;
  logic [LANES*16-1:0] sym_in_data;
  logic [15:0] cfg_thr_inner;
  logic [15:0] cfg_thr_outer;
  logic [9:0] cfg_offset;
  logic [1:0] cfg_window;
  logic est_out_valid;
  logic [7:0] est_out_data;
  logic phase_in_valid;
  logic [9:0] phase_in_data;
  logic [LANES*16-1:0] sym_dly_data;
  logic sym_out_valid;
  logic [LANES*16-1:0] sym_out_data;
  logic sym_out_sat;
  logic [5:0] link_out_valid;
  logic [5:0][21:0] link_out_data;
  logic [3:0] link_in_valid;
  logic [3:0][21:0] link_in_data;

  cpr_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sym_in_valid(sym_in_valid),
    .sym_in_data(sym_in_data),
    .cfg_thr_inner(cfg_thr_inner),
    .cfg_thr_outer(cfg_thr_outer),
    .cfg_offset(cfg_offset),
    .cfg_window(cfg_window),
    .est_out_valid(est_out_valid),
    .est_out_data(est_out_data),
    .phase_in_valid(phase_in_valid),
    .phase_in_data(phase_in_data),
    .sym_dly_data(sym_dly_data),
    .sym_out_valid(sym_out_valid),
    .sym_out_data(sym_out_data),
    .sym_out_sat(sym_out_sat),
    .nbr_prev_coarse_early_valid(link_out_valid[0]),
    .nbr_prev_coarse_early_data(link_out_data[0]),
    .nbr_prev_coarse_late_valid(link_out_valid[1]),
    .nbr_prev_coarse_late_data(link_out_data[1]),
    .nbr_next_coarse_late_valid(link_out_valid[2]),
    .nbr_next_coarse_late_data(link_out_data[2]),
    .nbr_prev_coarse_in_valid(link_in_valid[0]),
    .nbr_prev_coarse_in_data(link_in_data[0]),
    .nbr_next_coarse_in_valid(link_in_valid[1]),
    .nbr_next_coarse_in_data(link_in_data[1]),
    .nbr_prev_fine_early_valid(link_out_valid[3]),
    .nbr_prev_fine_early_data(link_out_data[3]),
    .nbr_prev_fine_late_valid(link_out_valid[4]),
    .nbr_prev_fine_late_data(link_out_data[4]),
    .nbr_next_fine_late_valid(link_out_valid[5]),
    .nbr_next_fine_late_data(link_out_data[5]),
    .nbr_prev_fine_in_valid(link_in_valid[2]),
    .nbr_prev_fine_in_data(link_in_data[2]),
    .nbr_next_fine_in_valid(link_in_valid[3]),
    .nbr_next_fine_in_data(link_in_data[3])
  );

  always #5 clk = ~clk;

  int unknown_edges;
  int first_unknown;
  int high_edges [2];

  // Report an unknown control output, and count every edge with one
  task automatic check_known(input int edge_number);
    string names;
    names = "";
    if ($isunknown(sym_out_valid)) names = {names, " sym_out_valid"};
    if ($isunknown(est_out_valid)) names = {names, " est_out_valid"};
    if ($isunknown(link_out_valid)) names = {names, $sformatf(" link valids=%b", link_out_valid)};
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

    // Hold reset from the first edge, with every valid low and the data unknown. The configuration
    // comes from registers of the top that are known once the top is out of reset, so it takes its reset values.
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    sym_in_valid = 1'b0;
    sym_in_data = 'x;
    cfg_thr_inner = 16'd3016;
    cfg_thr_outer = 16'd7896;
    cfg_offset = 10'd326;
    cfg_window = 2'd3;
    phase_in_valid = 1'b0;
    phase_in_data = 'x;
    sym_dly_data = 'x;
    link_in_valid = '0;
    link_in_data = 'x;
    $display("reset: cpr_tile from an unknown state, rst_n low for %0d edges", RESET_EDGES);

    for (int edge_number = 1; edge_number <= RUN_EDGES; edge_number++) begin
      @(posedge clk);
      #1;
      if (edge_number >= 1 + RESET_DELAY) check_known(edge_number);
      high_edges[0] += sym_out_valid === 1'b1;
      high_edges[1] += est_out_valid === 1'b1;

      // Release reset, then offer every input valid at random with unknown data
      if (edge_number == RESET_EDGES) begin
        rst_n = 1'b1;
        $display("reset: rst_n released after edge %0d, traffic follows", edge_number);
      end
      if (edge_number > RESET_EDGES) begin
        sym_in_valid = $urandom_range(1);
        phase_in_valid = $urandom_range(1);
        link_in_valid = $urandom_range(15);
      end
    end

    $display("reset: sym_out_valid high at %0d edges, est_out_valid at %0d", high_edges[0], high_edges[1]);
    if (unknown_edges != 0)
      $error("reset: FAIL cpr_tile, a control output was unknown at %0d edges from edge %0d", unknown_edges,
             first_unknown);
    else
      $display("reset: PASS cpr_tile, control outputs known from edge %0d to %0d", 1 + RESET_DELAY, RUN_EDGES);
    $finish;
  end

endmodule
