// Configuration packet port and registers

module cpr_config (
    input  logic        clk,
    input  logic        rst_n_early,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cfg_in_valid,
    output logic        cfg_in_ready,
    input  logic [15:0] cfg_in_data,
    output logic        cfg_out_valid,
    input  logic        cfg_out_ready,
    output logic [15:0] cfg_out_data,
    input  logic        saturation,
    output logic [15:0] thr_inner,
    output logic [15:0] thr_outer,
    output logic [9:0]  offset,
    output logic [1:0]  window
);

  localparam logic [15:0] ID = 16'h4350;
  localparam logic [7:0] LANES = 8'd8;

  localparam logic [15:0] THR_INNER_RESET = 16'd3016;
  localparam logic [15:0] THR_OUTER_RESET = 16'd7896;
  localparam logic [9:0] OFFSET_RESET = 10'd326;
  localparam logic [1:0] WINDOW_RESET = 2'd3;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_THR_INNER = 8'h01;
  localparam logic [7:0] ADDRESS_THR_OUTER = 8'h02;
  localparam logic [7:0] ADDRESS_OFFSET = 8'h03;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h04;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h05;
  localparam logic [7:0] ADDRESS_STATUS = 8'h06;
  localparam logic [7:0] ADDRESS_THR_INNER_ACTIVE = 8'h11;
  localparam logic [7:0] ADDRESS_THR_OUTER_ACTIVE = 8'h12;
  localparam logic [7:0] ADDRESS_OFFSET_ACTIVE = 8'h13;
  localparam logic [7:0] ADDRESS_WINDOW_ACTIVE = 8'h14;

  // Classify the accepted word
  logic expect_data;
  logic accept;
  logic header_accept;
  logic data_accept;
  logic read_accept;
  logic write_header;

  assign accept = cfg_in_valid & cfg_in_ready;
  assign header_accept = accept & !expect_data;
  assign data_accept = accept & expect_data;
  assign read_accept = header_accept & !cfg_in_data[15];
  assign write_header = header_accept & cfg_in_data[15];

  // Wait for the data word of a write
  always_ff @(posedge clk) begin
    if (!rst_n)
      expect_data <= 1'b0;
    else if (write_header)
      expect_data <= 1'b1;
    else if (data_accept)
      expect_data <= 1'b0;
  end

  logic       address_clock;
  logic [7:0] write_address;

  cpr_clock_gate u_address_gate (
      .clk(clk),
      .enable(write_header),
      .test_enable(scan_en),
      .gated_clk(address_clock)
  );

  always_ff @(posedge address_clock) begin
    write_address <= cfg_in_data[7:0];
  end

  // Decode the data word
  logic write_thr_inner;
  logic write_thr_outer;
  logic write_offset;
  logic write_window;
  logic commit;
  logic status_clear;

  assign write_thr_inner = data_accept & (write_address == ADDRESS_THR_INNER);
  assign write_thr_outer = data_accept & (write_address == ADDRESS_THR_OUTER);
  assign write_offset = data_accept & (write_address == ADDRESS_OFFSET);
  assign write_window = data_accept & (write_address == ADDRESS_WINDOW);
  assign commit = data_accept & (write_address == ADDRESS_COMMIT) & cfg_in_data[0];
  assign status_clear = data_accept & (write_address == ADDRESS_STATUS) & cfg_in_data[0];

  // Write the staged set
  logic        thr_inner_clock;
  logic        thr_outer_clock;
  logic        offset_clock;
  logic        window_clock;
  logic [15:0] staged_thr_inner;
  logic [15:0] staged_thr_outer;
  logic [9:0]  staged_offset;
  logic [1:0]  staged_window;

  cpr_clock_gate u_thr_inner_gate (
      .clk(clk),
      .enable(write_thr_inner | !rst_n),
      .test_enable(scan_en),
      .gated_clk(thr_inner_clock)
  );

  cpr_clock_gate u_thr_outer_gate (
      .clk(clk),
      .enable(write_thr_outer | !rst_n),
      .test_enable(scan_en),
      .gated_clk(thr_outer_clock)
  );

  cpr_clock_gate u_offset_gate (
      .clk(clk),
      .enable(write_offset | !rst_n),
      .test_enable(scan_en),
      .gated_clk(offset_clock)
  );

  cpr_clock_gate u_window_gate (
      .clk(clk),
      .enable(write_window | !rst_n),
      .test_enable(scan_en),
      .gated_clk(window_clock)
  );

  always_ff @(posedge thr_inner_clock) begin
    if (!rst_n)
      staged_thr_inner <= THR_INNER_RESET;
    else
      staged_thr_inner <= cfg_in_data;
  end

  always_ff @(posedge thr_outer_clock) begin
    if (!rst_n)
      staged_thr_outer <= THR_OUTER_RESET;
    else
      staged_thr_outer <= cfg_in_data;
  end

  always_ff @(posedge offset_clock) begin
    if (!rst_n)
      staged_offset <= OFFSET_RESET;
    else
      staged_offset <= cfg_in_data[9:0];
  end

  always_ff @(posedge window_clock) begin
    if (!rst_n)
      staged_window <= WINDOW_RESET;
    else
      staged_window <= cfg_in_data[1:0];
  end

  // Commit the staged set
  logic active_clock;

  cpr_clock_gate u_active_gate (
      .clk(clk),
      .enable(commit | !rst_n),
      .test_enable(scan_en),
      .gated_clk(active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (!rst_n) begin
      thr_inner <= THR_INNER_RESET;
      thr_outer <= THR_OUTER_RESET;
      offset <= OFFSET_RESET;
      window <= WINDOW_RESET;
    end else begin
      thr_inner <= staged_thr_inner;
      thr_outer <= staged_thr_outer;
      offset <= staged_offset;
      window <= staged_window;
    end
  end

  // Record output saturation, a set winning over a clear
  logic saturation_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      saturation_seen <= 1'b0;
    else if (saturation)
      saturation_seen <= 1'b1;
    else if (status_clear)
      saturation_seen <= 1'b0;
  end

  // Select the register that a read header names
  logic [15:0] read_value;

  always_comb begin
    case (cfg_in_data[7:0])
      ADDRESS_ID:               read_value = ID;
      ADDRESS_THR_INNER:        read_value = staged_thr_inner;
      ADDRESS_THR_OUTER:        read_value = staged_thr_outer;
      ADDRESS_OFFSET:           read_value = {6'd0, staged_offset};
      ADDRESS_WINDOW:           read_value = {14'd0, staged_window};
      ADDRESS_STATUS:           read_value = {LANES, 7'd0, saturation_seen};
      ADDRESS_THR_INNER_ACTIVE: read_value = thr_inner;
      ADDRESS_THR_OUTER_ACTIVE: read_value = thr_outer;
      ADDRESS_OFFSET_ACTIVE:    read_value = {6'd0, offset};
      ADDRESS_WINDOW_ACTIVE:    read_value = {14'd0, window};
      default:                  read_value = 16'd0;
    endcase
  end

  // Offer the response until it is taken
  logic response_taken;
  logic response_next;

  assign response_taken = cfg_out_valid & cfg_out_ready;
  assign response_next = rst_n & (read_accept | (cfg_out_valid & !response_taken));

  always_ff @(posedge clk) begin
    cfg_out_valid <= response_next;
  end

  // Hold the response word, and clear it once taken so that it reads 0 while not offered
  logic response_clock;

  cpr_clock_gate u_response_gate (
      .clk(clk),
      .enable(read_accept | response_taken | !rst_n),
      .test_enable(scan_en),
      .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (!rst_n)
      cfg_out_data <= '0;
    else if (read_accept)
      cfg_out_data <= read_value;
    else
      cfg_out_data <= '0;
  end

  // Take words only out of reset and with no response offered. The early reset
  // is the one that the rest of the block sees one edge later, so the port
  // closes in the cycle before the first reset edge.
  always_ff @(posedge clk) begin
    cfg_in_ready <= rst_n_early & !response_next;
  end

endmodule
