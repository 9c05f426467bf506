// Carrier phase recovery top

module cpr_top (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          sym_in_valid,
    input  logic [1023:0] sym_in_data,
    output logic          sym_out_valid,
    output logic [1023:0] sym_out_data,
    input  logic          cfg_in_valid,
    output logic          cfg_in_ready,
    input  logic [15:0]   cfg_in_data,
    output logic          cfg_out_valid,
    input  logic          cfg_out_ready,
    output logic [15:0]   cfg_out_data,
    input  logic          scan_en,
    input  logic [7:0]    scan_in,
    output logic [7:0]    scan_out
);

  // Synchronize the reset
  logic rst_n_synced;

  cpr_reset_sync u_reset_sync (
      .clk(clk),
      .rst_n(rst_n),
      .rst_n_synced(rst_n_synced)
  );

  // Copy the reset for each tile pair and for the spine. The tiles take these
  // copies and add their own second stage, so every register of the block takes
  // its reset value four edges after rst_n is sampled low.
  logic [3:0] rst_n_first_pair;
  logic       rst_n_first_spine;

  always_ff @(posedge clk) begin
    rst_n_first_pair <= {4{rst_n_synced}};
    rst_n_first_spine <= rst_n_synced;
  end

  // Copy the reset again beside each region of the top
  logic [3:0] rst_n_pair;
  logic       rst_n_input;
  logic       rst_n_unwrap;
  logic       rst_n_config;
  logic       rst_n_output;

  always_ff @(posedge clk) begin
    rst_n_pair <= rst_n_first_pair;
    rst_n_input <= rst_n_first_spine;
    rst_n_unwrap <= rst_n_first_spine;
    rst_n_config <= rst_n_first_spine;
    rst_n_output <= rst_n_first_spine;
  end

  // Configuration port and registers
  logic        saturation;
  logic [15:0] active_thr_inner;
  logic [15:0] active_thr_outer;
  logic [9:0]  active_offset;
  logic [1:0]  active_window;

  cpr_config u_config (
      .clk(clk),
      .rst_n_early(rst_n_first_spine),
      .rst_n(rst_n_config),
      .scan_en(scan_en),
      .cfg_in_valid(cfg_in_valid),
      .cfg_in_ready(cfg_in_ready),
      .cfg_in_data(cfg_in_data),
      .cfg_out_valid(cfg_out_valid),
      .cfg_out_ready(cfg_out_ready),
      .cfg_out_data(cfg_out_data),
      .saturation(saturation),
      .thr_inner(active_thr_inner),
      .thr_outer(active_thr_outer),
      .offset(active_offset),
      .window(active_window)
  );

  // Register the input port, edge 1
  logic              input_valid;
  logic [7:0]        input_clock;
  logic [7:0][127:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n_input)
      input_valid <= 1'b0;
    else
      input_valid <= sym_in_valid;
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_input
    cpr_clock_gate u_gate (
        .clk(clk),
        .enable(sym_in_valid),
        .test_enable(scan_en),
        .gated_clk(input_clock[tile])
    );

    logic [127:0] word;

    always_ff @(posedge input_clock[tile]) begin
      word <= sym_in_data[128*tile +: 128];
    end

    assign input_data[tile] = word;
  end

  // Sample the active configuration with the symbols, edge 1
  logic        input_config_clock;
  logic [15:0] input_thr_inner;
  logic [15:0] input_thr_outer;
  logic [9:0]  input_offset;
  logic [1:0]  input_window;

  cpr_clock_gate u_input_config_gate (
      .clk(clk),
      .enable(sym_in_valid),
      .test_enable(scan_en),
      .gated_clk(input_config_clock)
  );

  always_ff @(posedge input_config_clock) begin
    input_thr_inner <= active_thr_inner;
    input_thr_outer <= active_thr_outer;
    input_offset <= active_offset;
    input_window <= active_window;
  end

  // Feed each tile pair, edge 2
  logic [3:0]        feeder_valid;
  logic [3:0]        feeder_config_clock;
  logic [3:0][15:0]  feeder_thr_inner;
  logic [3:0][15:0]  feeder_thr_outer;
  logic [3:0][9:0]   feeder_offset;
  logic [3:0][1:0]   feeder_window;
  logic [7:0]        feeder_clock;
  logic [7:0][127:0] feeder_data;

  for (genvar pair = 0; pair < 4; pair++) begin : g_feeder
    logic        valid;
    logic [15:0] thr_inner;
    logic [15:0] thr_outer;
    logic [9:0]  offset;
    logic [1:0]  window;

    always_ff @(posedge clk) begin
      if (!rst_n_pair[pair])
        valid <= 1'b0;
      else
        valid <= input_valid;
    end

    cpr_clock_gate u_config_gate (
        .clk(clk),
        .enable(input_valid),
        .test_enable(scan_en),
        .gated_clk(feeder_config_clock[pair])
    );

    always_ff @(posedge feeder_config_clock[pair]) begin
      thr_inner <= input_thr_inner;
      thr_outer <= input_thr_outer;
      offset <= input_offset;
      window <= input_window;
    end

    assign feeder_valid[pair] = valid;
    assign feeder_thr_inner[pair] = thr_inner;
    assign feeder_thr_outer[pair] = thr_outer;
    assign feeder_offset[pair] = offset;
    assign feeder_window[pair] = window;
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_feeder_data
    cpr_clock_gate u_gate (
        .clk(clk),
        .enable(input_valid),
        .test_enable(scan_en),
        .gated_clk(feeder_clock[tile])
    );

    logic [127:0] word;

    always_ff @(posedge feeder_clock[tile]) begin
      word <= input_data[tile];
    end

    assign feeder_data[tile] = word;
  end

  // Delay the symbols in the SRAMs, written at edge 4 and read at edge 29
  logic [7:0]        estimate_valid;
  logic [3:0][255:0] delayed_data;

  cpr_delay_column u_column0 (
      .clk(clk),
      .rst_n(rst_n_pair[0]),
      .scan_en(scan_en),
      .write_valid(feeder_valid[0]),
      .write_data({feeder_data[1], feeder_data[0]}),
      .read_request(estimate_valid[0]),
      .read_data(delayed_data[0])
  );

  cpr_delay_column u_column1 (
      .clk(clk),
      .rst_n(rst_n_pair[1]),
      .scan_en(scan_en),
      .write_valid(feeder_valid[1]),
      .write_data({feeder_data[3], feeder_data[2]}),
      .read_request(estimate_valid[2]),
      .read_data(delayed_data[1])
  );

  cpr_delay_column u_column2 (
      .clk(clk),
      .rst_n(rst_n_pair[2]),
      .scan_en(scan_en),
      .write_valid(feeder_valid[2]),
      .write_data({feeder_data[5], feeder_data[4]}),
      .read_request(estimate_valid[4]),
      .read_data(delayed_data[2])
  );

  cpr_delay_column u_column3 (
      .clk(clk),
      .rst_n(rst_n_pair[3]),
      .scan_en(scan_en),
      .write_valid(feeder_valid[3]),
      .write_data({feeder_data[7], feeder_data[6]}),
      .read_request(estimate_valid[6]),
      .read_data(delayed_data[3])
  );

  // Unwrap the estimates into phases, edges 28 and 29
  logic [7:0][7:0] estimate_data;
  logic [7:0]      phase_valid;
  logic [7:0][9:0] phase_data;

  cpr_unwrap u_unwrap (
      .clk(clk),
      .rst_n(rst_n_unwrap),
      .scan_en(scan_en),
      .estimate_valid(estimate_valid),
      .estimate_data(estimate_data),
      .phase_valid(phase_valid),
      .phase_data(phase_data)
  );

  // Link each tile to its neighbors, forward to the next tile, backward to the
  // previous one, and from tile 0's early register around to tile 7
  logic [7:0]       forward_coarse_valid;
  logic [7:0][21:0] forward_coarse_data;
  logic [7:1]       backward_coarse_valid;
  logic [7:1][21:0] backward_coarse_data;
  logic             wrap_coarse_valid;
  logic [21:0]      wrap_coarse_data;
  logic [7:0]       forward_fine_valid;
  logic [7:0][21:0] forward_fine_data;
  logic [7:1]       backward_fine_valid;
  logic [7:1][21:0] backward_fine_data;
  logic             wrap_fine_valid;
  logic [21:0]      wrap_fine_data;

  // Carry tile 7's sums to tile 0 of the next cycle through the spine
  logic        spine_coarse_valid;
  logic        spine_coarse_clock;
  logic [21:0] spine_coarse_data;
  logic        spine_fine_valid;
  logic        spine_fine_clock;
  logic [21:0] spine_fine_data;

  always_ff @(posedge clk) begin
    if (!rst_n_pair[0]) begin
      spine_coarse_valid <= 1'b0;
      spine_fine_valid <= 1'b0;
    end else begin
      spine_coarse_valid <= forward_coarse_valid[7];
      spine_fine_valid <= forward_fine_valid[7];
    end
  end

  // Clear the spine data with its valid bit, because a link reads 0 while not valid
  cpr_clock_gate u_spine_coarse_gate (
      .clk(clk),
      .enable(forward_coarse_valid[7] | spine_coarse_valid | !rst_n_pair[0]),
      .test_enable(scan_en),
      .gated_clk(spine_coarse_clock)
  );

  cpr_clock_gate u_spine_fine_gate (
      .clk(clk),
      .enable(forward_fine_valid[7] | spine_fine_valid | !rst_n_pair[0]),
      .test_enable(scan_en),
      .gated_clk(spine_fine_clock)
  );

  always_ff @(posedge spine_coarse_clock) begin
    if (!rst_n_pair[0])
      spine_coarse_data <= '0;
    else if (forward_coarse_valid[7])
      spine_coarse_data <= forward_coarse_data[7];
    else
      spine_coarse_data <= '0;
  end

  always_ff @(posedge spine_fine_clock) begin
    if (!rst_n_pair[0])
      spine_fine_data <= '0;
    else if (forward_fine_valid[7])
      spine_fine_data <= forward_fine_data[7];
    else
      spine_fine_data <= '0;
  end

  // Tiles. Tile 7 takes tile 0's early link, so tile 0's late link to the
  // previous tile and the early links of tiles 1 to 7 stay open.
  logic [7:0]        tile_out_valid;
  logic [7:0][127:0] tile_out_data;
  logic [7:0]        tile_out_sat;

  cpr_tile u_tile0 (
      .clk(clk),
      .rst_n(rst_n_first_pair[0]),
      .scan_en(scan_en),
      .scan_in(4'd0),
      .scan_out(),
      .sym_in_valid(feeder_valid[0]),
      .sym_in_data(feeder_data[0]),
      .cfg_thr_inner(feeder_thr_inner[0]),
      .cfg_thr_outer(feeder_thr_outer[0]),
      .cfg_offset(feeder_offset[0]),
      .cfg_window(feeder_window[0]),
      .est_out_valid(estimate_valid[0]),
      .est_out_data(estimate_data[0]),
      .phase_in_valid(phase_valid[0]),
      .phase_in_data(phase_data[0]),
      .sym_dly_data(delayed_data[0][127:0]),
      .sym_out_valid(tile_out_valid[0]),
      .sym_out_data(tile_out_data[0]),
      .sym_out_sat(tile_out_sat[0]),
      .nbr_prev_coarse_early_valid(wrap_coarse_valid),
      .nbr_prev_coarse_early_data(wrap_coarse_data),
      .nbr_prev_coarse_late_valid(),
      .nbr_prev_coarse_late_data(),
      .nbr_next_coarse_late_valid(forward_coarse_valid[0]),
      .nbr_next_coarse_late_data(forward_coarse_data[0]),
      .nbr_prev_coarse_in_valid(spine_coarse_valid),
      .nbr_prev_coarse_in_data(spine_coarse_data),
      .nbr_next_coarse_in_valid(backward_coarse_valid[1]),
      .nbr_next_coarse_in_data(backward_coarse_data[1]),
      .nbr_prev_fine_early_valid(wrap_fine_valid),
      .nbr_prev_fine_early_data(wrap_fine_data),
      .nbr_prev_fine_late_valid(),
      .nbr_prev_fine_late_data(),
      .nbr_next_fine_late_valid(forward_fine_valid[0]),
      .nbr_next_fine_late_data(forward_fine_data[0]),
      .nbr_prev_fine_in_valid(spine_fine_valid),
      .nbr_prev_fine_in_data(spine_fine_data),
      .nbr_next_fine_in_valid(backward_fine_valid[1]),
      .nbr_next_fine_in_data(backward_fine_data[1])
  );

  cpr_tile u_tile1 (
      .clk(clk),
      .rst_n(rst_n_first_pair[0]),
      .scan_en(scan_en),
      .scan_in(4'd0),
      .scan_out(),
      .sym_in_valid(feeder_valid[0]),
      .sym_in_data(feeder_data[1]),
      .cfg_thr_inner(feeder_thr_inner[0]),
      .cfg_thr_outer(feeder_thr_outer[0]),
      .cfg_offset(feeder_offset[0]),
      .cfg_window(feeder_window[0]),
      .est_out_valid(estimate_valid[1]),
      .est_out_data(estimate_data[1]),
      .phase_in_valid(phase_valid[1]),
      .phase_in_data(phase_data[1]),
      .sym_dly_data(delayed_data[0][255:128]),
      .sym_out_valid(tile_out_valid[1]),
      .sym_out_data(tile_out_data[1]),
      .sym_out_sat(tile_out_sat[1]),
      .nbr_prev_coarse_early_valid(),
      .nbr_prev_coarse_early_data(),
      .nbr_prev_coarse_late_valid(backward_coarse_valid[1]),
      .nbr_prev_coarse_late_data(backward_coarse_data[1]),
      .nbr_next_coarse_late_valid(forward_coarse_valid[1]),
      .nbr_next_coarse_late_data(forward_coarse_data[1]),
      .nbr_prev_coarse_in_valid(forward_coarse_valid[0]),
      .nbr_prev_coarse_in_data(forward_coarse_data[0]),
      .nbr_next_coarse_in_valid(backward_coarse_valid[2]),
      .nbr_next_coarse_in_data(backward_coarse_data[2]),
      .nbr_prev_fine_early_valid(),
      .nbr_prev_fine_early_data(),
      .nbr_prev_fine_late_valid(backward_fine_valid[1]),
      .nbr_prev_fine_late_data(backward_fine_data[1]),
      .nbr_next_fine_late_valid(forward_fine_valid[1]),
      .nbr_next_fine_late_data(forward_fine_data[1]),
      .nbr_prev_fine_in_valid(forward_fine_valid[0]),
      .nbr_prev_fine_in_data(forward_fine_data[0]),
      .nbr_next_fine_in_valid(backward_fine_valid[2]),
      .nbr_next_fine_in_data(backward_fine_data[2])
  );

  cpr_tile u_tile2 (
      .clk(clk),
      .rst_n(rst_n_first_pair[1]),
      .scan_en(scan_en),
      .scan_in(4'd0),
      .scan_out(),
      .sym_in_valid(feeder_valid[1]),
      .sym_in_data(feeder_data[2]),
      .cfg_thr_inner(feeder_thr_inner[1]),
      .cfg_thr_outer(feeder_thr_outer[1]),
      .cfg_offset(feeder_offset[1]),
      .cfg_window(feeder_window[1]),
      .est_out_valid(estimate_valid[2]),
      .est_out_data(estimate_data[2]),
      .phase_in_valid(phase_valid[2]),
      .phase_in_data(phase_data[2]),
      .sym_dly_data(delayed_data[1][127:0]),
      .sym_out_valid(tile_out_valid[2]),
      .sym_out_data(tile_out_data[2]),
      .sym_out_sat(tile_out_sat[2]),
      .nbr_prev_coarse_early_valid(),
      .nbr_prev_coarse_early_data(),
      .nbr_prev_coarse_late_valid(backward_coarse_valid[2]),
      .nbr_prev_coarse_late_data(backward_coarse_data[2]),
      .nbr_next_coarse_late_valid(forward_coarse_valid[2]),
      .nbr_next_coarse_late_data(forward_coarse_data[2]),
      .nbr_prev_coarse_in_valid(forward_coarse_valid[1]),
      .nbr_prev_coarse_in_data(forward_coarse_data[1]),
      .nbr_next_coarse_in_valid(backward_coarse_valid[3]),
      .nbr_next_coarse_in_data(backward_coarse_data[3]),
      .nbr_prev_fine_early_valid(),
      .nbr_prev_fine_early_data(),
      .nbr_prev_fine_late_valid(backward_fine_valid[2]),
      .nbr_prev_fine_late_data(backward_fine_data[2]),
      .nbr_next_fine_late_valid(forward_fine_valid[2]),
      .nbr_next_fine_late_data(forward_fine_data[2]),
      .nbr_prev_fine_in_valid(forward_fine_valid[1]),
      .nbr_prev_fine_in_data(forward_fine_data[1]),
      .nbr_next_fine_in_valid(backward_fine_valid[3]),
      .nbr_next_fine_in_data(backward_fine_data[3])
  );

  cpr_tile u_tile3 (
      .clk(clk),
      .rst_n(rst_n_first_pair[1]),
      .scan_en(scan_en),
      .scan_in(4'd0),
      .scan_out(),
      .sym_in_valid(feeder_valid[1]),
      .sym_in_data(feeder_data[3]),
      .cfg_thr_inner(feeder_thr_inner[1]),
      .cfg_thr_outer(feeder_thr_outer[1]),
      .cfg_offset(feeder_offset[1]),
      .cfg_window(feeder_window[1]),
      .est_out_valid(estimate_valid[3]),
      .est_out_data(estimate_data[3]),
      .phase_in_valid(phase_valid[3]),
      .phase_in_data(phase_data[3]),
      .sym_dly_data(delayed_data[1][255:128]),
      .sym_out_valid(tile_out_valid[3]),
      .sym_out_data(tile_out_data[3]),
      .sym_out_sat(tile_out_sat[3]),
      .nbr_prev_coarse_early_valid(),
      .nbr_prev_coarse_early_data(),
      .nbr_prev_coarse_late_valid(backward_coarse_valid[3]),
      .nbr_prev_coarse_late_data(backward_coarse_data[3]),
      .nbr_next_coarse_late_valid(forward_coarse_valid[3]),
      .nbr_next_coarse_late_data(forward_coarse_data[3]),
      .nbr_prev_coarse_in_valid(forward_coarse_valid[2]),
      .nbr_prev_coarse_in_data(forward_coarse_data[2]),
      .nbr_next_coarse_in_valid(backward_coarse_valid[4]),
      .nbr_next_coarse_in_data(backward_coarse_data[4]),
      .nbr_prev_fine_early_valid(),
      .nbr_prev_fine_early_data(),
      .nbr_prev_fine_late_valid(backward_fine_valid[3]),
      .nbr_prev_fine_late_data(backward_fine_data[3]),
      .nbr_next_fine_late_valid(forward_fine_valid[3]),
      .nbr_next_fine_late_data(forward_fine_data[3]),
      .nbr_prev_fine_in_valid(forward_fine_valid[2]),
      .nbr_prev_fine_in_data(forward_fine_data[2]),
      .nbr_next_fine_in_valid(backward_fine_valid[4]),
      .nbr_next_fine_in_data(backward_fine_data[4])
  );

  cpr_tile u_tile4 (
      .clk(clk),
      .rst_n(rst_n_first_pair[2]),
      .scan_en(scan_en),
      .scan_in(4'd0),
      .scan_out(),
      .sym_in_valid(feeder_valid[2]),
      .sym_in_data(feeder_data[4]),
      .cfg_thr_inner(feeder_thr_inner[2]),
      .cfg_thr_outer(feeder_thr_outer[2]),
      .cfg_offset(feeder_offset[2]),
      .cfg_window(feeder_window[2]),
      .est_out_valid(estimate_valid[4]),
      .est_out_data(estimate_data[4]),
      .phase_in_valid(phase_valid[4]),
      .phase_in_data(phase_data[4]),
      .sym_dly_data(delayed_data[2][127:0]),
      .sym_out_valid(tile_out_valid[4]),
      .sym_out_data(tile_out_data[4]),
      .sym_out_sat(tile_out_sat[4]),
      .nbr_prev_coarse_early_valid(),
      .nbr_prev_coarse_early_data(),
      .nbr_prev_coarse_late_valid(backward_coarse_valid[4]),
      .nbr_prev_coarse_late_data(backward_coarse_data[4]),
      .nbr_next_coarse_late_valid(forward_coarse_valid[4]),
      .nbr_next_coarse_late_data(forward_coarse_data[4]),
      .nbr_prev_coarse_in_valid(forward_coarse_valid[3]),
      .nbr_prev_coarse_in_data(forward_coarse_data[3]),
      .nbr_next_coarse_in_valid(backward_coarse_valid[5]),
      .nbr_next_coarse_in_data(backward_coarse_data[5]),
      .nbr_prev_fine_early_valid(),
      .nbr_prev_fine_early_data(),
      .nbr_prev_fine_late_valid(backward_fine_valid[4]),
      .nbr_prev_fine_late_data(backward_fine_data[4]),
      .nbr_next_fine_late_valid(forward_fine_valid[4]),
      .nbr_next_fine_late_data(forward_fine_data[4]),
      .nbr_prev_fine_in_valid(forward_fine_valid[3]),
      .nbr_prev_fine_in_data(forward_fine_data[3]),
      .nbr_next_fine_in_valid(backward_fine_valid[5]),
      .nbr_next_fine_in_data(backward_fine_data[5])
  );

  cpr_tile u_tile5 (
      .clk(clk),
      .rst_n(rst_n_first_pair[2]),
      .scan_en(scan_en),
      .scan_in(4'd0),
      .scan_out(),
      .sym_in_valid(feeder_valid[2]),
      .sym_in_data(feeder_data[5]),
      .cfg_thr_inner(feeder_thr_inner[2]),
      .cfg_thr_outer(feeder_thr_outer[2]),
      .cfg_offset(feeder_offset[2]),
      .cfg_window(feeder_window[2]),
      .est_out_valid(estimate_valid[5]),
      .est_out_data(estimate_data[5]),
      .phase_in_valid(phase_valid[5]),
      .phase_in_data(phase_data[5]),
      .sym_dly_data(delayed_data[2][255:128]),
      .sym_out_valid(tile_out_valid[5]),
      .sym_out_data(tile_out_data[5]),
      .sym_out_sat(tile_out_sat[5]),
      .nbr_prev_coarse_early_valid(),
      .nbr_prev_coarse_early_data(),
      .nbr_prev_coarse_late_valid(backward_coarse_valid[5]),
      .nbr_prev_coarse_late_data(backward_coarse_data[5]),
      .nbr_next_coarse_late_valid(forward_coarse_valid[5]),
      .nbr_next_coarse_late_data(forward_coarse_data[5]),
      .nbr_prev_coarse_in_valid(forward_coarse_valid[4]),
      .nbr_prev_coarse_in_data(forward_coarse_data[4]),
      .nbr_next_coarse_in_valid(backward_coarse_valid[6]),
      .nbr_next_coarse_in_data(backward_coarse_data[6]),
      .nbr_prev_fine_early_valid(),
      .nbr_prev_fine_early_data(),
      .nbr_prev_fine_late_valid(backward_fine_valid[5]),
      .nbr_prev_fine_late_data(backward_fine_data[5]),
      .nbr_next_fine_late_valid(forward_fine_valid[5]),
      .nbr_next_fine_late_data(forward_fine_data[5]),
      .nbr_prev_fine_in_valid(forward_fine_valid[4]),
      .nbr_prev_fine_in_data(forward_fine_data[4]),
      .nbr_next_fine_in_valid(backward_fine_valid[6]),
      .nbr_next_fine_in_data(backward_fine_data[6])
  );

  cpr_tile u_tile6 (
      .clk(clk),
      .rst_n(rst_n_first_pair[3]),
      .scan_en(scan_en),
      .scan_in(4'd0),
      .scan_out(),
      .sym_in_valid(feeder_valid[3]),
      .sym_in_data(feeder_data[6]),
      .cfg_thr_inner(feeder_thr_inner[3]),
      .cfg_thr_outer(feeder_thr_outer[3]),
      .cfg_offset(feeder_offset[3]),
      .cfg_window(feeder_window[3]),
      .est_out_valid(estimate_valid[6]),
      .est_out_data(estimate_data[6]),
      .phase_in_valid(phase_valid[6]),
      .phase_in_data(phase_data[6]),
      .sym_dly_data(delayed_data[3][127:0]),
      .sym_out_valid(tile_out_valid[6]),
      .sym_out_data(tile_out_data[6]),
      .sym_out_sat(tile_out_sat[6]),
      .nbr_prev_coarse_early_valid(),
      .nbr_prev_coarse_early_data(),
      .nbr_prev_coarse_late_valid(backward_coarse_valid[6]),
      .nbr_prev_coarse_late_data(backward_coarse_data[6]),
      .nbr_next_coarse_late_valid(forward_coarse_valid[6]),
      .nbr_next_coarse_late_data(forward_coarse_data[6]),
      .nbr_prev_coarse_in_valid(forward_coarse_valid[5]),
      .nbr_prev_coarse_in_data(forward_coarse_data[5]),
      .nbr_next_coarse_in_valid(backward_coarse_valid[7]),
      .nbr_next_coarse_in_data(backward_coarse_data[7]),
      .nbr_prev_fine_early_valid(),
      .nbr_prev_fine_early_data(),
      .nbr_prev_fine_late_valid(backward_fine_valid[6]),
      .nbr_prev_fine_late_data(backward_fine_data[6]),
      .nbr_next_fine_late_valid(forward_fine_valid[6]),
      .nbr_next_fine_late_data(forward_fine_data[6]),
      .nbr_prev_fine_in_valid(forward_fine_valid[5]),
      .nbr_prev_fine_in_data(forward_fine_data[5]),
      .nbr_next_fine_in_valid(backward_fine_valid[7]),
      .nbr_next_fine_in_data(backward_fine_data[7])
  );

  cpr_tile u_tile7 (
      .clk(clk),
      .rst_n(rst_n_first_pair[3]),
      .scan_en(scan_en),
      .scan_in(4'd0),
      .scan_out(),
      .sym_in_valid(feeder_valid[3]),
      .sym_in_data(feeder_data[7]),
      .cfg_thr_inner(feeder_thr_inner[3]),
      .cfg_thr_outer(feeder_thr_outer[3]),
      .cfg_offset(feeder_offset[3]),
      .cfg_window(feeder_window[3]),
      .est_out_valid(estimate_valid[7]),
      .est_out_data(estimate_data[7]),
      .phase_in_valid(phase_valid[7]),
      .phase_in_data(phase_data[7]),
      .sym_dly_data(delayed_data[3][255:128]),
      .sym_out_valid(tile_out_valid[7]),
      .sym_out_data(tile_out_data[7]),
      .sym_out_sat(tile_out_sat[7]),
      .nbr_prev_coarse_early_valid(),
      .nbr_prev_coarse_early_data(),
      .nbr_prev_coarse_late_valid(backward_coarse_valid[7]),
      .nbr_prev_coarse_late_data(backward_coarse_data[7]),
      .nbr_next_coarse_late_valid(forward_coarse_valid[7]),
      .nbr_next_coarse_late_data(forward_coarse_data[7]),
      .nbr_prev_coarse_in_valid(forward_coarse_valid[6]),
      .nbr_prev_coarse_in_data(forward_coarse_data[6]),
      .nbr_next_coarse_in_valid(wrap_coarse_valid),
      .nbr_next_coarse_in_data(wrap_coarse_data),
      .nbr_prev_fine_early_valid(),
      .nbr_prev_fine_early_data(),
      .nbr_prev_fine_late_valid(backward_fine_valid[7]),
      .nbr_prev_fine_late_data(backward_fine_data[7]),
      .nbr_next_fine_late_valid(forward_fine_valid[7]),
      .nbr_next_fine_late_data(forward_fine_data[7]),
      .nbr_prev_fine_in_valid(forward_fine_valid[6]),
      .nbr_prev_fine_in_data(forward_fine_data[6]),
      .nbr_next_fine_in_valid(wrap_fine_valid),
      .nbr_next_fine_in_data(wrap_fine_data)
  );

  // Collect the corrected symbols, edge 34
  logic [7:0]        collector_valid;
  logic [7:0]        collector_sat;
  logic [7:0]        collector_clock;
  logic [127:0]      collector_data [8];
  logic [7:0][7:0]   output_load;

  // Each lane of the output register gets its own copy of the load enable.
  // A copy is 0 when the output register is reset at the next edge, so the port
  // reads 0 from the reset edge on.
  for (genvar tile = 0; tile < 8; tile++) begin : g_collector
    logic       valid;
    logic       sat;
    logic [7:0] load;

    always_ff @(posedge clk) begin
      if (!rst_n_pair[tile/2]) begin
        valid <= 1'b0;
        sat <= 1'b0;
        load <= '0;
      end else begin
        valid <= tile_out_valid[tile];
        sat <= tile_out_valid[tile] & tile_out_sat[tile];
        load <= {8{tile_out_valid[tile] & rst_n_first_pair[tile/2]}};
      end
    end

    assign collector_valid[tile] = valid;
    assign collector_sat[tile] = sat;
    assign output_load[tile] = load;

    cpr_clock_gate u_gate (
        .clk(clk),
        .enable(tile_out_valid[tile]),
        .test_enable(scan_en),
        .gated_clk(collector_clock[tile])
    );

    logic [127:0] word;

    always_ff @(posedge collector_clock[tile]) begin
      word <= tile_out_data[tile];
    end

    assign collector_data[tile] = word;
  end

  assign saturation = |collector_sat;

  // Register the output port, edge 35
  logic [7:0]        output_clock;

  always_ff @(posedge clk) begin
    if (!rst_n_output)
      sym_out_valid <= 1'b0;
    else
      sym_out_valid <= collector_valid[0];
  end

  // Open the gate also after the last valid word and in reset, to load zeros
  for (genvar tile = 0; tile < 8; tile++) begin : g_output
    cpr_clock_gate u_gate (
        .clk(clk),
        .enable(collector_valid[tile] | sym_out_valid | !rst_n_output),
        .test_enable(scan_en),
        .gated_clk(output_clock[tile])
    );

    logic [127:0] word;

    always_ff @(posedge output_clock[tile]) begin
      for (int lane = 0; lane < 8; lane++)
        word[16*lane +: 16] <= output_load[tile][lane] ? collector_data[tile][16*lane +: 16] : 16'd0;
    end

    assign sym_out_data[128*tile +: 128] = word;
  end

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
