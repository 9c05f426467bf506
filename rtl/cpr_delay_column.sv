// Delay buffer column for one tile pair

module cpr_delay_column (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         write_valid,
    input  logic [255:0] write_data,
    input  logic         read_request,
    output logic [255:0] read_data
);

  // A word is read 25 edges after it is written. The distance must stay odd,
  // because each bank alternates between write and read edges.
  localparam logic [6:0] DELAY = 7'd25;

  // Count edges
  logic [6:0] edge_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      edge_count <= '0;
    else
      edge_count <= edge_count + 7'd1;
  end

  // Address both banks from the count, writing bank A at even counts and bank B at odd ones
  logic       write_bank_b;
  logic [5:0] write_address;
  logic [5:0] read_address;

  assign write_bank_b = edge_count[0];
  assign write_address = edge_count[6:1];
  assign read_address = 6'((edge_count - DELAY) >> 1);

  // Register the write word
  logic [1:0]   write_clock;
  logic [255:0] write_word;

  for (genvar half = 0; half < 2; half++) begin : g_write
    cpr_clock_gate u_gate (
        .clk(clk),
        .enable(write_valid),
        .test_enable(scan_en),
        .gated_clk(write_clock[half])
    );

    logic [127:0] word;

    always_ff @(posedge write_clock[half]) begin
      word <= write_data[128*half +: 128];
    end

    assign write_word[128*half +: 128] = word;
  end

  // Enable a bank only for a valid write or a valid read
  logic bank_a_enable;
  logic bank_b_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_a_enable <= 1'b0;
      bank_b_enable <= 1'b0;
    end else begin
      bank_a_enable <= write_bank_b ? read_request : write_valid;
      bank_b_enable <= write_bank_b ? write_valid : read_request;
    end
  end

  // Register the bank pins and the bank to read, at edge 3 for a write and at edge 28 for a read
  logic       access_clock;
  logic       bank_a_write;
  logic       bank_b_write;
  logic [5:0] bank_a_address;
  logic [5:0] bank_b_address;
  logic [1:0] read_bank_b;

  cpr_clock_gate u_access_gate (
      .clk(clk),
      .enable(write_valid | read_request),
      .test_enable(scan_en),
      .gated_clk(access_clock)
  );

  always_ff @(posedge access_clock) begin
    bank_a_write <= !write_bank_b;
    bank_b_write <= write_bank_b;
    bank_a_address <= write_bank_b ? read_address : write_address;
    bank_b_address <= write_bank_b ? write_address : read_address;
    read_bank_b <= {2{!write_bank_b}};
  end

  // Access the banks
  logic [255:0] bank_a_data;
  logic [255:0] bank_b_data;

  cpr_sram_64x256 u_bank_a (
      .clk(clk),
      .enable(bank_a_enable),
      .write(bank_a_write),
      .address(bank_a_address),
      .write_data(write_word),
      .read_data(bank_a_data)
  );

  cpr_sram_64x256 u_bank_b (
      .clk(clk),
      .enable(bank_b_enable),
      .write(bank_b_write),
      .address(bank_b_address),
      .write_data(write_word),
      .read_data(bank_b_data)
  );

  // Follow the read through the macro
  logic read_issued;
  logic read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_issued <= read_request;
      read_done <= read_issued;
    end
  end

  // Copy the bank select, one copy for each byte of the read word, from one
  // first copy for each half
  logic        select_clock;
  logic [31:0] select_b;

  cpr_clock_gate u_select_gate (
      .clk(clk),
      .enable(read_issued),
      .test_enable(scan_en),
      .gated_clk(select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_b <= {{16{read_bank_b[1]}}, {16{read_bank_b[0]}}};
  end

  // Register the read word from the bank just read
  logic [1:0]   read_clock;
  logic [127:0] read_low;
  logic [127:0] read_high;

  for (genvar half = 0; half < 2; half++) begin : g_read
    cpr_clock_gate u_gate (
        .clk(clk),
        .enable(read_done),
        .test_enable(scan_en),
        .gated_clk(read_clock[half])
    );
  end

  always_ff @(posedge read_clock[0]) begin
    for (int byte_index = 0; byte_index < 16; byte_index++)
      read_low[8*byte_index +: 8] <= select_b[byte_index] ? bank_b_data[8*byte_index +: 8] : bank_a_data[8*byte_index +: 8];
  end

  always_ff @(posedge read_clock[1]) begin
    for (int byte_index = 0; byte_index < 16; byte_index++)
      read_high[8*byte_index +: 8] <= select_b[16+byte_index] ? bank_b_data[128+8*byte_index +: 8] : bank_a_data[128+8*byte_index +: 8];
  end

  assign read_data = {read_high, read_low};

endmodule
