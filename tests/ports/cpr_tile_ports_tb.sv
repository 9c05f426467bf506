// cpr_tile port rules testbench

module cpr_tile_ports_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int CYCLES = 340;
  localparam int RESET_CYCLES = 6;
  localparam int MID_RESET_START = 150;
  localparam int MID_RESET_CYCLES = 3;
  localparam int STEER_START = 118;
  localparam int DROP_CYCLE = MID_RESET_START - 23;
  localparam int PROBE_CYCLES [2] = '{10, 160};
  localparam int RANDOM_END = 270;
  localparam int ESTIMATE_DELAY = 25;
  localparam int ROTATION_DELAY = 4;
  localparam int PHASE_DELAY = 2;
  localparam int REPORT_LIMIT = 20;

  logic clk;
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
  logic [3:0] random_valid;
  logic [3:0][21:0] random_data;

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

  localparam string LINK_NAMES [6] = '{"nbr_prev_coarse_early", "nbr_prev_coarse_late", "nbr_next_coarse_late",
                                        "nbr_prev_fine_early", "nbr_prev_fine_late", "nbr_next_fine_late"};

  // stages of each outgoing link valid, counted from the estimate input register
  localparam int LINK_STAGES [6] = '{4, 5, 5, 15, 16, 16};

  // schedule, one entry per cycle
  logic rst_n_plan [CYCLES];
  logic valid_plan [CYCLES];
  logic [LANES*16-1:0] data_plan [CYCLES];
  logic [1:0] window_plan [CYCLES];
  logic quiet_plan [CYCLES];

  real period_ns;
  real high_ns;
  bit random_links;
  string links;
  int failures;
  int reported;
  int words_in;
  int burst_ends;
  logic [31:0] seed;

  // expected valids, from the reset rule and the stage numbers of the ports
  logic reset_q;
  logic [ESTIMATE_DELAY-1:0] estimate_line;
  logic [ROTATION_DELAY-1:0] rotation_line;
  logic [PHASE_DELAY-1:0] phase_line;
  logic reset_edge;
  logic estimate_known;
  logic [7:0] estimate_last;
  int probe_index;
  logic probe_pending;
  logic [7:0] probe_estimates [2];

  function automatic logic [31:0] next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic logic [15:0] point(int i, int q);
    return {8'(i), 8'(q)};
  endfunction

  // pick a lane symbol: random bytes, or a 16-QAM point with a little noise
  function automatic logic [15:0] random_symbol();
    logic [31:0] r;
    int levels [4] = '{-72, -24, 24, 72};
    r = next_random();
    if (r[0]) return r[23:8];
    return point(levels[r[2:1]] + int'(r[10:8]) - 3, levels[r[4:3]] + int'(r[14:12]) - 3);
  endfunction

  task automatic fail(int cycle, string text);
    failures++;
    if (reported < REPORT_LIMIT) $display("cycle %0d: %s", cycle, text);
    reported++;
  endtask

  // build the stimulus schedule
  task automatic plan();
    int cycle;
    int burst;
    bit short_gap;
    logic [LANES*16-1:0] probe_word;
    logic [LANES*16-1:0] steer_word;

    for (int l = 0; l < LANES; l++) begin
      probe_word[16*l+:16] = point(72, 24);
      steer_word[16*l+:16] = l % 2 == 0 ? point(0, 102) : point(-102, 0);
    end

    for (int c = 0; c < CYCLES; c++) begin
      rst_n_plan[c] = !(c < RESET_CYCLES || (c >= MID_RESET_START && c < MID_RESET_START + MID_RESET_CYCLES));
      valid_plan[c] = 1'b0;
      for (int l = 0; l < LANES; l++) data_plan[c][16*l+:16] = random_symbol();
      window_plan[c] = 2'd3;
      quiet_plan[c] = 1'b0;
    end

    // Offer a word whose estimate reaches the stage-27 register at the first edge of the mid-traffic reset.
    // It differs from the steering words, so the register visibly takes it while est_out_valid falls.
    valid_plan[DROP_CYCLE] = 1'b1;
    valid_plan[DROP_CYCLE + 6] = 1'b1;
    data_plan[DROP_CYCLE + 6] = steer_word;

    // isolate one probe word after each reset
    foreach (PROBE_CYCLES[p]) begin
      valid_plan[PROBE_CYCLES[p]] = 1'b1;
      data_plan[PROBE_CYCLES[p]] = probe_word;
      for (int c = PROBE_CYCLES[p] + 1; c <= PROBE_CYCLES[p] + 20; c++) quiet_plan[c] = 1'b1;
    end

    // alternate bursts with gaps of one cycle and of several
    cycle = PROBE_CYCLES[0] + 6;
    short_gap = 1'b1;
    while (cycle < RANDOM_END) begin
      burst = 1 + next_random() % 6;
      for (int b = 0; b < burst && cycle < RANDOM_END; b++) begin
        valid_plan[cycle] = 1'b1;
        if (cycle >= STEER_START && cycle < PROBE_CYCLES[1] && cycle != DROP_CYCLE) data_plan[cycle] = steer_word;
        else window_plan[cycle] = 2'(next_random());
        cycle++;
      end
      cycle += short_gap ? 1 : 2 + next_random() % 6;
      short_gap = !short_gap;
    end

    // keep the second probe the first word accepted after the mid-traffic reset, and isolated
    for (int c = MID_RESET_START + MID_RESET_CYCLES; c < PROBE_CYCLES[1] + 4; c++)
      valid_plan[c] = c == PROBE_CYCLES[1];
  endtask

  // drive the inputs for the next edge
  task automatic apply(int cycle);
    logic [31:0] r;

    rst_n = rst_n_plan[cycle];
    sym_in_valid = valid_plan[cycle];
    sym_in_data = data_plan[cycle];
    cfg_window = window_plan[cycle];
    phase_in_valid = phase_line[PHASE_DELAY-1];
    phase_line = {phase_line[PHASE_DELAY-2:0], est_out_valid === 1'b1};
    phase_in_data = 10'(next_random());
    for (int l = 0; l < LANES; l++) sym_dly_data[16*l+:16] = random_symbol();
    words_in += sym_in_valid;
    if (cycle > 0 && valid_plan[cycle-1] && !valid_plan[cycle]) burst_ends++;

    if (random_links) begin
      r = next_random();
      for (int k = 0; k < 4; k++) begin
        random_valid[k] = r[k] & !quiet_plan[cycle];
        random_data[k] = random_valid[k] ? 22'(next_random()) : 22'd0;
      end
    end
  endtask

  // step the expected valids past one edge
  task automatic advance();
    reset_edge = !reset_q;
    estimate_line = reset_q ? {estimate_line[ESTIMATE_DELAY-2:0], sym_in_valid} : '0;
    rotation_line = reset_q ? {rotation_line[ROTATION_DELAY-2:0], phase_in_valid} : '0;
    reset_q = rst_n;
  endtask

  // check the outputs after one edge
  task automatic check(int cycle);
    if ($isunknown({sym_out_valid, sym_out_data, sym_out_sat, est_out_valid, link_out_valid, link_out_data, scan_out}))
      fail(cycle, "unknown output");
    if (estimate_known && $isunknown(est_out_data)) fail(cycle, "est_out_data unknown after an estimate");

    // zero data while not valid
    if (sym_out_valid !== 1'b1 && sym_out_data !== '0)
      fail(cycle, $sformatf("sym_out_data %h while sym_out_valid is low", sym_out_data));
    if (sym_out_valid !== 1'b1 && sym_out_sat !== 1'b0) fail(cycle, "sym_out_sat high while sym_out_valid is low");
    for (int k = 0; k < 6; k++)
      if (link_out_valid[k] !== 1'b1 && link_out_data[k] !== '0)
        fail(cycle, $sformatf("%s_data %h while its valid is low", LINK_NAMES[k], link_out_data[k]));

    // hold the last estimate, except at a reset edge
    if (est_out_valid !== 1'b1 && estimate_known && !reset_edge && est_out_data !== estimate_last)
      fail(cycle, $sformatf("est_out_data moved from %h to %h while est_out_valid is low", estimate_last,
                            est_out_data));

    // valids at their stages
    if (est_out_valid !== estimate_line[ESTIMATE_DELAY-1])
      fail(cycle, $sformatf("est_out_valid %b, expected %b", est_out_valid, estimate_line[ESTIMATE_DELAY-1]));
    if (sym_out_valid !== rotation_line[ROTATION_DELAY-1])
      fail(cycle, $sformatf("sym_out_valid %b, expected %b", sym_out_valid, rotation_line[ROTATION_DELAY-1]));
    for (int k = 0; k < 6; k++)
      if (link_out_valid[k] !== estimate_line[LINK_STAGES[k]])
        fail(cycle, $sformatf("%s_valid %b, expected %b", LINK_NAMES[k], link_out_valid[k],
                              estimate_line[LINK_STAGES[k]]));

    // record the estimate of the probe word that follows each reset
    if (est_out_valid === 1'b1 && probe_pending) begin
      probe_estimates[probe_index] = est_out_data;
      $display("cycle %0d: probe word after reset %0d estimates %h", cycle, probe_index, est_out_data);
      probe_index++;
      probe_pending = 1'b0;
    end
    if (reset_edge && probe_index < 2) probe_pending = 1'b1;

    if (est_out_valid === 1'b1) estimate_known = 1'b1;
    estimate_last = est_out_data;
  endtask

  // loop the outgoing links back as a ring of one tile
  assign link_in_valid = random_links ? random_valid
                                       : {link_out_valid[3], link_out_valid[5], link_out_valid[0], link_out_valid[2]};
  assign link_in_data = random_links ? random_data
                                     : {link_out_data[3], link_out_data[5], link_out_data[0], link_out_data[2]};

  initial begin
    clk = 1'b0;
    seed = 32'h2545f491;
    failures = 0;
    reported = 0;
    words_in = 0;
    burst_ends = 0;
    reset_q = 1'b0;
    reset_edge = 1'b0;
    estimate_line = '0;
    rotation_line = '0;
    phase_line = '0;
    estimate_known = 1'b0;
    estimate_last = '0;
    probe_index = 0;
    probe_pending = 1'b0;
    probe_estimates = '{8'hxx, 8'hxx};
    scan_en = 1'b0;
    scan_in = 4'd0;
    cfg_thr_inner = 16'd3016;
    cfg_thr_outer = 16'd7896;
    cfg_offset = 10'd326;
    if (!$value$plusargs("links=%s", links)) links = "loop";
    random_links = links == "random";
    random_valid = '0;
    random_data = '0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;

    plan();
    if (random_links) $display("ports: cpr_tile, %0d cycles at %0.3f ns, links driven at random", CYCLES, period_ns);
    else $display("ports: cpr_tile, %0d cycles at %0.3f ns, links looped back", CYCLES, period_ns);
    apply(0);

    // start the clock and the watchdog
    fork
      forever begin
        #(period_ns - high_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
      begin
        #((CYCLES + 10) * period_ns);
        $display("watchdog: the run did not end after %0d cycles", CYCLES + 10);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // step through the schedule, judging from the first reset on
    for (int c = 1; c < CYCLES; c++) begin
      @(posedge clk);
      advance();
      @(negedge clk);
      if (c >= RESET_CYCLES) check(c);
      apply(c);
      if (c % 100 == 0) $display("cycle %0d: %0d words in, %0d burst ends, %0d failures", c, words_in, burst_ends,
                                 failures);
    end

    // compare the probe estimates, since a reset clears the last coarse estimate
    if (probe_index != 2) begin
      fail(CYCLES, $sformatf("%0d probe estimates seen, expected 2", probe_index));
    end else if (probe_estimates[0] !== probe_estimates[1]) begin
      fail(CYCLES, $sformatf("probe estimate %h after the mid-traffic reset, %h after the first", probe_estimates[1],
                             probe_estimates[0]));
    end

    $display("ports: %0d words in, %0d burst ends, %0d failures", words_in, burst_ends, failures);
    if (failures != 0) begin
      $display("ports: FAIL cpr_tile, %0d port rule failures", failures);
      $display("BENCH FAIL");
      $fatal(1);
    end else begin
      $display("ports: PASS cpr_tile");
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
