// cpr_top testbench

module cpr_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_EDGES = 1024;
  localparam int SYMBOLS = 64;
  localparam int LATENCY = 35;
  localparam int RESET_DELAY = 4;
  localparam int REPORT_LIMIT = 24;
  localparam int WORD_BITS = 8 + 16 + 16 + 1024 + 1024;

  // case word fields
  localparam int F_RST_N = 2080;
  localparam int F_SYM_IN_VALID = 2081;
  localparam int F_CFG_IN_VALID = 2082;
  localparam int F_CFG_OUT_READY = 2083;
  localparam int F_SYM_OUT_VALID = 2084;
  localparam int F_CFG_IN_READY = 2085;
  localparam int F_CFG_OUT_VALID = 2086;
  localparam int F_PRESENT = 2087;
  localparam int F_CFG_IN_DATA = 2064;
  localparam int F_CFG_OUT_DATA = 2048;
  localparam int F_SYM_IN_DATA = 1024;
  localparam int F_SYM_OUT_DATA = 0;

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
  string case_path;
  real period_ns;
  real high_ns;
  int edge_count;
  int first_judged;
  int errors;
  int reported;
  int model_errors [5];
  int spec_errors;
  int first_accepted;
  int first_output;
  int last_output;
  int last_accepted;
  int outputs_seen;
  real first_output_ns;
  real last_accepted_ns;
  bit sustained;
  bit no_saturation;
  bit passed;

  function automatic logic level(int edge_index);
    return case_edges[edge_index][F_RST_N];
  endfunction

  function automatic bit reset_edge(int edge_index);
    return edge_index < RESET_DELAY || level(edge_index - RESET_DELAY) !== 1'b1;
  endfunction

  function automatic bit accepted(int edge_index);
    return case_edges[edge_index][F_SYM_IN_VALID] === 1'b1 && !reset_edge(edge_index);
  endfunction

  // output valid that the latency and reset rules give
  function automatic bit survivor(int edge_index);
    int source;
    source = edge_index - (LATENCY - 1);
    if (source < 0 || !accepted(source)) return 0;
    for (int later = source + 1; later <= edge_index; later++) begin
      if (reset_edge(later)) return 0;
    end
    return 1;
  endfunction

  function automatic string symbol_text(logic [15:0] symbol);
    return $sformatf("(%0d, %0d)", $signed(symbol[15:8]), $signed(symbol[7:0]));
  endfunction

  task automatic report(string text);
    errors++;
    if (reported < REPORT_LIMIT) $display("mismatch: %s", text);
    else if (reported == REPORT_LIMIT) $display("mismatch: further mismatches not shown");
    reported++;
  endtask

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

  // compare with the reference model
  task automatic check_model(int edge_index);
    logic [WORD_BITS-1:0] word;
    logic [1023:0] expected_data;
    int shown;
    word = case_edges[edge_index];
    if (sym_out_valid !== word[F_SYM_OUT_VALID]) begin
      model_errors[0]++;
      report($sformatf("edge %0d sym_out_valid expected %b got %b", edge_index, word[F_SYM_OUT_VALID],
                       sym_out_valid));
    end
    expected_data = word[F_SYM_OUT_DATA +: 1024];
    if (sym_out_data !== expected_data) begin
      model_errors[1]++;
      shown = 0;
      for (int n = 0; n < SYMBOLS; n++) begin
        if (sym_out_data[16*n +: 16] !== expected_data[16*n +: 16]) begin
          if (shown < 3) begin
            report($sformatf("edge %0d sym_out_data symbol %0d expected %s got %s", edge_index, n,
                             symbol_text(expected_data[16*n +: 16]), symbol_text(sym_out_data[16*n +: 16])));
          end
          shown++;
        end
      end
      if (shown > 3) report($sformatf("edge %0d sym_out_data %0d symbols differ", edge_index, shown));
    end
    if (cfg_in_ready !== word[F_CFG_IN_READY]) begin
      model_errors[2]++;
      report($sformatf("edge %0d cfg_in_ready expected %b got %b", edge_index, word[F_CFG_IN_READY],
                       cfg_in_ready));
    end
    if (cfg_out_valid !== word[F_CFG_OUT_VALID]) begin
      model_errors[3]++;
      report($sformatf("edge %0d cfg_out_valid expected %b got %b", edge_index, word[F_CFG_OUT_VALID],
                       cfg_out_valid));
    end
    if (cfg_out_data !== word[F_CFG_OUT_DATA +: 16]) begin
      model_errors[4]++;
      report($sformatf("edge %0d cfg_out_data expected %h got %h", edge_index, word[F_CFG_OUT_DATA +: 16],
                       cfg_out_data));
    end
  endtask

  // check the rules of the interface, independently of the model
  task automatic check_rules(int edge_index);
    bit expected_valid;
    bit expected_ready;
    expected_valid = survivor(edge_index);
    if (sym_out_valid !== expected_valid) begin
      spec_errors++;
      report($sformatf("edge %0d rule: sym_out_valid %b, the latency and reset rules give %b", edge_index,
                       sym_out_valid, expected_valid));
    end
    if (sym_out_valid !== 1'b1 && sym_out_data !== '0) begin
      spec_errors++;
      report($sformatf("edge %0d rule: sym_out_data not 0 while sym_out_valid is low", edge_index));
    end
    if (cfg_out_valid !== 1'b1 && cfg_out_data !== '0) begin
      spec_errors++;
      report($sformatf("edge %0d rule: cfg_out_data not 0 while cfg_out_valid is low", edge_index));
    end
    if (cfg_out_valid === 1'b1 && cfg_in_ready !== 1'b0) begin
      spec_errors++;
      report($sformatf("edge %0d rule: cfg_in_ready not low while a response is offered", edge_index));
    end
    if (reset_edge(edge_index) && (cfg_out_valid !== 1'b0 || sym_out_valid !== 1'b0)) begin
      spec_errors++;
      report($sformatf("edge %0d rule: an output valid survives a reset edge", edge_index));
    end
    expected_ready = edge_index >= RESET_DELAY - 1 && level(edge_index - (RESET_DELAY - 1)) === 1'b1
                     && cfg_out_valid === 1'b0;
    if (cfg_in_ready !== expected_ready) begin
      spec_errors++;
      report($sformatf("edge %0d rule: cfg_in_ready %b, the reset and response rules give %b", edge_index,
                       cfg_in_ready, expected_ready));
    end
    if (no_saturation && sym_out_valid === 1'b1) begin
      for (int n = 0; n < SYMBOLS; n++) begin
        if ($signed(sym_out_data[16*n+8 +: 8]) inside {-128, 127} || $signed(sym_out_data[16*n +: 8]) inside {-128, 127}) begin
          spec_errors++;
          report($sformatf("edge %0d rule: symbol %0d at a rail %s", edge_index, n,
                           symbol_text(sym_out_data[16*n +: 16])));
        end
      end
    end
  endtask

  // measure latency and throughput
  task automatic measure(int edge_index);
    if (accepted(edge_index)) begin
      if (first_accepted < 0) first_accepted = edge_index;
      last_accepted = edge_index;
      last_accepted_ns = $realtime;
    end
    if (sym_out_valid === 1'b1) begin
      if (first_output < 0) begin
        first_output = edge_index;
        first_output_ns = $realtime;
      end
      last_output = edge_index;
      outputs_seen++;
    end
  endtask

  task automatic finish(string verdict);
    $display("%s", verdict);
    $finish;
  endtask

  // run one case
  task automatic run_case(output bit case_passed);
    // load the case
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("no +case=NAME given");
      case_passed = 0;
      return;
    end
    for (int e = 0; e < MAX_EDGES; e++) case_edges[e] = '0;
    case_path = {"tests/cases/", case_name, ".hex"};
    $readmemh(case_path, case_edges);
    edge_count = 0;
    while (edge_count < MAX_EDGES && case_edges[edge_count][F_PRESENT] === 1'b1) edge_count++;
    if (edge_count == 0) begin
      $display("case %s: nothing loaded from %s", case_name, case_path);
      case_passed = 0;
      return;
    end
    first_judged = 0;
    while (first_judged < edge_count && level(first_judged) !== 1'b0) first_judged++;
    first_judged += RESET_DELAY;
    if (first_judged >= edge_count) begin
      $display("case %s: the case never resets the block", case_name);
      case_passed = 0;
      return;
    end
    $display("case %s: %0d edges from %s, clock %0.3f ns, outputs judged from edge %0d", case_name, edge_count,
             case_path, period_ns, first_judged);

    // drive each edge and check the outputs after it
    apply(0);
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;

    // start the clock and the watchdog
    fork
      forever begin
        #(period_ns - high_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
      begin
        #((edge_count + 2 * LATENCY) * period_ns);
        $display("watchdog: the run did not end after %0d cycles", edge_count + 2 * LATENCY);
        finish("BENCH FAIL");
      end
    join_none

    for (int e = 0; e < edge_count; e++) begin
      @(posedge clk);
      @(negedge clk);
      if (e >= first_judged) begin
        check_model(e);
        check_rules(e);
        measure(e);
      end
      apply(e + 1);
      if (e % 100 == 99) $display("edge %0d: %0d mismatches", e, errors);
    end

    // summary
    $display("mismatches against the model: sym_out_valid %0d, sym_out_data %0d, cfg_in_ready %0d, cfg_out_valid %0d, cfg_out_data %0d edges",
             model_errors[0], model_errors[1], model_errors[2], model_errors[3], model_errors[4]);
    $display("breaches of the interface rules: %0d", spec_errors);
    if (first_accepted < 0 || first_output < 0) begin
      $display("no symbol word passed through the block");
      errors++;
    end else begin
      $display("latency %0d cycles from edge %0d to edge %0d", first_output + 1 - first_accepted, first_accepted,
               first_output + 1);
      if (first_output + 1 - first_accepted != LATENCY) begin
        $display("latency is not %0d cycles", LATENCY);
        errors++;
      end
    end
    $display("FIGURE cycles %0d", edge_count);
    if (sustained && first_output >= 0) begin
      if ((SYMBOLS * outputs_seen) % (last_output - first_output + 1) == 0)
        $display("FIGURE symbols_per_cycle %0d", SYMBOLS * outputs_seen / (last_output - first_output + 1));
      else
        $display("FIGURE symbols_per_cycle %0.3f", real'(SYMBOLS * outputs_seen) / (last_output - first_output + 1));
      $display("FIGURE latency_cycles %0d", first_output + 1 - first_accepted);
      $display("FIGURE steady_start_ns %0.3f", first_output_ns);
      $display("FIGURE steady_end_ns %0.3f", last_accepted_ns);
    end
    case_passed = errors == 0;
  endtask

  initial begin
    clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    high_ns = 0.0;
    errors = 0;
    reported = 0;
    spec_errors = 0;
    foreach (model_errors[field]) model_errors[field] = 0;
    first_accepted = -1;
    first_output = -1;
    last_output = -1;
    last_accepted = -1;
    outputs_seen = 0;
    first_output_ns = 0.0;
    last_accepted_ns = 0.0;
    sustained = $test$plusargs("sustained");
    no_saturation = $test$plusargs("no_saturation");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    run_case(passed);
    finish(passed ? "BENCH PASS" : "BENCH FAIL");
  end

endmodule
