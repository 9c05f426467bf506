# ECO 1 bench: case folder plusarg, valid copy check, held and wrap cases, est_out_mark in the tile benches, scripts that run from the patched copy
diff --git a/tb/cpr_top_tb.sv b/tb/cpr_top_tb.sv
index c38a062..8793dd6 100644
--- a/tb/cpr_top_tb.sv
+++ b/tb/cpr_top_tb.sv
@@ -61,6 +61,7 @@ module cpr_top_tb;
 
   logic [WORD_BITS-1:0] case_edges [MAX_EDGES];
   string case_name;
+  string case_folder;
   string case_path;
   real period_ns;
   real high_ns;
@@ -70,6 +71,13 @@ module cpr_top_tb;
   int reported;
   int model_errors [5];
   int spec_errors;
+  int copy_errors;
+  int copy_accepted;
+  int copy_lost;
+  int copy_out;
+  int zeroed_words;
+  logic [RESET_DELAY-1:0] rst_n_line;
+  logic [LATENCY-1:0] copy_line;
   int first_accepted;
   int first_output;
   int last_output;
@@ -213,6 +221,32 @@ module cpr_top_tb;
     end
   endtask
 
+  // Check that sym_out_valid copies the accepted sym_in_valid 35 cycles later. The words in flight are kept in a
+  // line of their own, fed from the ports as driven and emptied at each reset edge, apart from the case's
+  // expected outputs.
+  task automatic check_valid_copy(int edge_index, bit judged);
+    bit reset_now;
+    bit expected_valid;
+    reset_now = rst_n_line[RESET_DELAY-1] !== 1'b1;
+    if (reset_now) begin
+      copy_lost += $countones(copy_line[LATENCY-2:0]);
+      copy_line = '0;
+    end else begin
+      copy_line = {copy_line[LATENCY-2:0], sym_in_valid === 1'b1};
+      copy_accepted += sym_in_valid === 1'b1;
+    end
+    rst_n_line = {rst_n_line[RESET_DELAY-2:0], rst_n === 1'b1};
+    expected_valid = copy_line[LATENCY-1];
+    if (!judged) return;
+    copy_out += expected_valid;
+    if (sym_out_valid !== expected_valid) begin
+      copy_errors++;
+      report($sformatf("edge %0d valid copy: sym_out_valid %b, the sym_in_valid accepted 35 cycles earlier gives %b",
+                       edge_index, sym_out_valid, expected_valid));
+    end
+    if (sym_out_valid === 1'b1 && sym_out_data === '0) zeroed_words++;
+  endtask
+
   // measure latency and throughput
   task automatic measure(int edge_index);
     if (accepted(edge_index)) begin
@@ -244,7 +278,7 @@ module cpr_top_tb;
       return;
     end
     for (int e = 0; e < MAX_EDGES; e++) case_edges[e] = '0;
-    case_path = {"tests/cases/", case_name, ".hex"};
+    case_path = {case_folder, "/", case_name, ".hex"};
     $readmemh(case_path, case_edges);
     edge_count = 0;
     while (edge_count < MAX_EDGES && case_edges[edge_count][F_PRESENT] === 1'b1) edge_count++;
@@ -284,6 +318,7 @@ module cpr_top_tb;
     for (int e = 0; e < edge_count; e++) begin
       @(posedge clk);
       @(negedge clk);
+      check_valid_copy(e, e >= first_judged);
       if (e >= first_judged) begin
         check_model(e);
         check_rules(e);
@@ -297,6 +332,9 @@ module cpr_top_tb;
     $display("mismatches against the model: sym_out_valid %0d, sym_out_data %0d, cfg_in_ready %0d, cfg_out_valid %0d, cfg_out_data %0d edges",
              model_errors[0], model_errors[1], model_errors[2], model_errors[3], model_errors[4]);
     $display("breaches of the interface rules: %0d", spec_errors);
+    $display("valid copy: %0d words accepted, %0d lost to resets, %0d expected out, %0d breaches", copy_accepted,
+             copy_lost, copy_out, copy_errors);
+    $display("words out as zeros: %0d", zeroed_words);
     if (first_accepted < 0 || first_output < 0) begin
       $display("no symbol word passed through the block");
       errors++;
@@ -329,6 +367,13 @@ module cpr_top_tb;
     errors = 0;
     reported = 0;
     spec_errors = 0;
+    copy_errors = 0;
+    copy_accepted = 0;
+    copy_lost = 0;
+    copy_out = 0;
+    zeroed_words = 0;
+    rst_n_line = '0;
+    copy_line = '0;
     foreach (model_errors[field]) model_errors[field] = 0;
     first_accepted = -1;
     first_output = -1;
@@ -340,6 +385,7 @@ module cpr_top_tb;
     sustained = $test$plusargs("sustained");
     no_saturation = $test$plusargs("no_saturation");
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
     run_case(passed);
     finish(passed ? "BENCH PASS" : "BENCH FAIL");
   end
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index cbd5548..3cdfeae 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -52,6 +52,7 @@ class Stimulus:
         self.transfers = []
         self.garbage = False
         self.ready_trace = []
+        self.zero_plan = {}
 
     @property
     def edge_count(self):
@@ -137,6 +138,11 @@ class Stimulus:
         for _ in range(RESET_DELAY):
             self.step(None)
 
+    def expect(self, symbols, zeroed, held=()):
+        """Offer a word whose zeroing and held tiles the model must confirm."""
+        self.zero_plan[self.edge_count] = (zeroed, set(held))
+        return self.step(symbols)
+
 
 class Carrier:
     """16-QAM symbols received with a carrier phase that moves per symbol."""
@@ -172,6 +178,15 @@ def simulate(stimulus):
     # compare the port handshake with the model
     check_handshake(stimulus, outputs)
 
+    # compare the planned zeroed words and held tiles with the model
+    for edge, (zeroed, held) in stimulus.zero_plan.items():
+        if edge not in outputs["zeroed"]:
+            raise RuntimeError(f"{stimulus.name}: the word of edge {edge} never left the block")
+        marks = {tile for tile, mark in enumerate(outputs["marks"][edge]) if mark}
+        if outputs["zeroed"][edge] != zeroed or marks != held:
+            raise RuntimeError(f"{stimulus.name}: word of edge {edge} zeroed {outputs['zeroed'][edge]} with tiles "
+                               f"{sorted(marks)} held, planned {zeroed} with {sorted(held)}")
+
     # compare read responses with their stated values
     for edge, address, expect in stimulus.reads:
         if not outputs["cfg_out_valid"][edge]:
@@ -233,8 +248,9 @@ def write_case(stimulus, outputs, folder):
     accepted = sum(1 for edge in range(stimulus.edge_count)
                    if stimulus.sym_valid[edge] and not stimulus.reset_edge(edge))
     print(f"{stimulus.name}: {stimulus.edge_count} edges, {accepted} words accepted, "
-          f"{sum(outputs['sym_out_valid'])} out, {len(stimulus.transfers)} configuration words, "
-          f"{len(stimulus.reads)} reads, {len(saturated_words(outputs))} words at a rail -> {path}")
+          f"{sum(outputs['sym_out_valid'])} out, {sum(outputs['zeroed'].values())} zeroed, "
+          f"{len(stimulus.transfers)} configuration words, {len(stimulus.reads)} reads, "
+          f"{len(saturated_words(outputs))} words at a rail -> {path}")
 
 
 def ring_symbols(config):
@@ -939,6 +955,138 @@ def case_mixed():
     return stimulus
 
 
+def tile_lanes(*tiles):
+    return {tile * model.LANES + lane for tile in tiles for lane in range(model.LANES)}
+
+
+def held_word(rng, carrier, middle=(), saturate=()):
+    """Middle symbols at the given places, an outer lane 4 in every other tile, and saturating lanes."""
+    points = signals.ideal_points(model.SYMBOLS, rng)
+    for n in middle:
+        points[n] = rng.choice(MIDDLE_POINTS)
+    for tile in range(model.TILES):
+        if tile * model.LANES + 4 not in middle:
+            points[tile * model.LANES + 4] = rng.choice(OUTER_POINTS)
+    symbols = carrier.receive(points)
+    for n in saturate:
+        symbols[n] = (127, 127)
+    return symbols
+
+
+def restart(stimulus, low_edges=1):
+    for _ in range(low_edges):
+        stimulus.step(None, rst=0)
+    for _ in range(RESET_DELAY):
+        stimulus.step(None)
+
+
+def case_held():
+    stimulus = Stimulus("held", 111)
+    rng = stimulus.rng
+    carrier = Carrier(rng, phase=30.0, noise=1.0)
+    stimulus.power_up()
+
+    # tile 3 held in the first word only, at k = 8
+    stimulus.expect(held_word(rng, carrier, tile_lanes(2, 3, 4)), True, {3})
+    stimulus.expect(held_word(rng, carrier), False)
+    stimulus.expect(held_word(rng, carrier), False)
+    stimulus.run(4, carrier)
+    stimulus.drain()
+
+    # one-sample reset in mid-traffic, then tile 3 held in the first two words
+    carrier.phase = 24.0
+    stimulus.run(12, carrier)
+    stimulus.step(carrier(), rst=0)
+    for _ in range(RESET_DELAY):
+        stimulus.step(carrier())
+    stimulus.expect(held_word(rng, carrier, tile_lanes(2, 3, 4)), True, {3})
+    stimulus.expect(held_word(rng, carrier, tile_lanes(2, 3, 4)), True, {3})
+    stimulus.expect(held_word(rng, carrier), False)
+    stimulus.run(3, carrier)
+    stimulus.drain()
+
+    # a saturating lane in a word zeroed by tile 0, seen in STATUS
+    carrier.phase = 30.0
+    restart(stimulus, 2)
+    stimulus.read(STATUS, 0x0800)
+    stimulus.settle()
+    first = stimulus.edge_count
+    stimulus.expect(held_word(rng, carrier, tile_lanes(0, 1), saturate=[5 * model.LANES + 5]), True, {0})
+    stimulus.expect(held_word(rng, carrier), False)
+    stimulus.run(2, carrier)
+    while stimulus.edge_count < first + model.LATENCY - 6:
+        stimulus.step(None)
+    stimulus.read(STATUS, 0x0800)
+    stimulus.settle()
+    while stimulus.edge_count < first + model.LATENCY + 2:
+        stimulus.step(None)
+    stimulus.read(STATUS, 0x0801)
+    stimulus.write(STATUS, 0x0001)
+    stimulus.read(STATUS, 0x0800)
+    stimulus.settle()
+    stimulus.drain()
+    return stimulus
+
+
+def case_wrap():
+    stimulus = Stimulus("wrap", 112)
+    rng = stimulus.rng
+    carrier = Carrier(rng, phase=30.0, noise=1.0)
+    stimulus.power_up()
+
+    # k = 0: tile 7 held zeroes the next word too, which takes nothing from it
+    stimulus.write(WINDOW, 0)
+    stimulus.write(COMMIT, 1)
+    stimulus.settle()
+    stimulus.expect(held_word(rng, carrier, tile_lanes(7)), True, {7})
+    stimulus.expect(held_word(rng, carrier), True)
+    stimulus.expect(held_word(rng, carrier), False)
+    stimulus.run(2, carrier)
+    stimulus.drain()
+
+    # a one-cycle gap after tile 7 is held, at k = 8
+    restart(stimulus)
+    stimulus.expect(held_word(rng, carrier, tile_lanes(6, 7)), True, {7})
+    stimulus.step(None)
+    stimulus.expect(held_word(rng, carrier), False)
+    stimulus.expect(held_word(rng, carrier), False)
+    stimulus.run(2, carrier)
+    stimulus.drain()
+
+    # WINDOW committed from 3 to 0 with the word in which tile 7 is held
+    carrier.phase = 24.0
+    restart(stimulus)
+    stimulus.write(WINDOW, 0)
+    stimulus.queue.append((0x8000 | COMMIT, None))
+    stimulus.settle()
+    stimulus.queue.append((1, None))
+    if not stimulus.expect(held_word(rng, carrier, tile_lanes(6, 7)), True, {7}):
+        raise RuntimeError("wrap: the commit missed the word in which tile 7 is held")
+    stimulus.expect(held_word(rng, carrier), True)
+    stimulus.expect(held_word(rng, carrier), False)
+    stimulus.read(WINDOW_ACT, 0)
+    stimulus.run(2, carrier)
+    stimulus.drain()
+
+    # WINDOW committed from 0 to 3 with the word in which tile 7 is held
+    carrier.phase = 30.0
+    restart(stimulus)
+    stimulus.write(WINDOW, 0)
+    stimulus.write(COMMIT, 1)
+    stimulus.write(WINDOW, 3)
+    stimulus.queue.append((0x8000 | COMMIT, None))
+    stimulus.settle()
+    stimulus.queue.append((1, None))
+    if not stimulus.expect(held_word(rng, carrier, tile_lanes(7)), True, {7}):
+        raise RuntimeError("wrap: the commit missed the word in which tile 7 is held")
+    stimulus.expect(held_word(rng, carrier, tile_lanes(0)), True)
+    stimulus.expect(held_word(rng, carrier), False)
+    stimulus.read(WINDOW_ACT, 3)
+    stimulus.run(2, carrier)
+    stimulus.drain()
+    return stimulus
+
+
 CASES = {
     "workload": case_workload,
     "reset": case_reset,
@@ -950,6 +1098,8 @@ CASES = {
     "noise": case_noise,
     "extremes": case_extremes,
     "mixed": case_mixed,
+    "held": case_held,
+    "wrap": case_wrap,
 }
 
 
diff --git a/tests/ports/cpr_tile_ports_tb.sv b/tests/ports/cpr_tile_ports_tb.sv
index e1f9271..3d569dc 100644
--- a/tests/ports/cpr_tile_ports_tb.sv
+++ b/tests/ports/cpr_tile_ports_tb.sv
@@ -5,7 +5,7 @@ module cpr_tile_ports_tb;
   timeprecision 1ps;
 
   localparam int LANES = 8;
-  localparam int CYCLES = 340;
+  localparam int CYCLES = 392;
   localparam int RESET_CYCLES = 6;
   localparam int MID_RESET_START = 150;
   localparam int MID_RESET_CYCLES = 3;
@@ -13,6 +13,7 @@ module cpr_tile_ports_tb;
   localparam int DROP_CYCLE = MID_RESET_START - 23;
   localparam int PROBE_CYCLES [2] = '{10, 160};
   localparam int RANDOM_END = 270;
+  localparam int MARK_RESETS [3] = '{290, 326, 348};
   localparam int ESTIMATE_DELAY = 25;
   localparam int ROTATION_DELAY = 4;
   localparam int PHASE_DELAY = 2;
@@ -31,6 +32,7 @@ module cpr_tile_ports_tb;
   logic [1:0] cfg_window;
   logic est_out_valid;
   logic [7:0] est_out_data;
+  logic est_out_mark;
   logic phase_in_valid;
   logic [9:0] phase_in_data;
   logic [LANES*16-1:0] sym_dly_data;
@@ -58,6 +60,7 @@ module cpr_tile_ports_tb;
     .cfg_window(cfg_window),
     .est_out_valid(est_out_valid),
     .est_out_data(est_out_data),
+    .est_out_mark(est_out_mark),
     .phase_in_valid(phase_in_valid),
     .phase_in_data(phase_in_data),
     .sym_dly_data(sym_dly_data),
@@ -98,6 +101,8 @@ module cpr_tile_ports_tb;
   logic [LANES*16-1:0] data_plan [CYCLES];
   logic [1:0] window_plan [CYCLES];
   logic quiet_plan [CYCLES];
+  logic mark_plan [CYCLES];
+  logic mark_judged [CYCLES];
 
   real period_ns;
   real high_ns;
@@ -107,11 +112,17 @@ module cpr_tile_ports_tb;
   int reported;
   int words_in;
   int burst_ends;
+  int marks_seen;
   logic [31:0] seed;
 
   // expected valids, from the reset rule and the stage numbers of the ports
   logic reset_q;
   logic [ESTIMATE_DELAY-1:0] estimate_line;
+  logic [ESTIMATE_DELAY-1:0] mark_line;
+  logic [ESTIMATE_DELAY-1:0] judged_line;
+  logic sym_in_mark;
+  logic sym_in_judged;
+  logic unmarked_since_reset;
   logic [ROTATION_DELAY-1:0] rotation_line;
   logic [PHASE_DELAY-1:0] phase_line;
   logic reset_edge;
@@ -166,6 +177,8 @@ module cpr_tile_ports_tb;
       for (int l = 0; l < LANES; l++) data_plan[c][16*l+:16] = random_symbol();
       window_plan[c] = 2'd3;
       quiet_plan[c] = 1'b0;
+      mark_plan[c] = 1'b0;
+      mark_judged[c] = 1'b0;
     end
 
     // Offer a word whose estimate reaches the stage-27 register at the first edge of the mid-traffic reset.
@@ -199,6 +212,32 @@ module cpr_tile_ports_tb;
     // keep the second probe the first word accepted after the mid-traffic reset, and isolated
     for (int c = MID_RESET_START + MID_RESET_CYCLES; c < PROBE_CYCLES[1] + 4; c++)
       valid_plan[c] = c == PROBE_CYCLES[1];
+
+    // the probes are all middle and come first after a reset, so their coarse estimate is held
+    foreach (PROBE_CYCLES[p]) begin
+      mark_plan[PROBE_CYCLES[p]] = 1'b1;
+      mark_judged[PROBE_CYCLES[p]] = 1'b1;
+    end
+
+    // Reset three times in quiet, with isolated words between. A probe held after the first reset is followed
+    // by an outer word, which ends the hold. The probe after the second reset is still in the mark line when
+    // the third reset drops it, and the probe after the third is held again.
+    for (int c = MARK_RESETS[0] - 4; c < CYCLES; c++) quiet_plan[c] = 1'b1;
+    foreach (MARK_RESETS[r]) rst_n_plan[MARK_RESETS[r]] = 1'b0;
+    plan_word(MARK_RESETS[0] + 4, probe_word, 1'b1);
+    plan_word(MARK_RESETS[0] + 6, steer_word, 1'b0);
+    plan_word(MARK_RESETS[0] + 8, probe_word, 1'b0);
+    plan_word(MARK_RESETS[1] + 4, probe_word, 1'b1);
+    plan_word(MARK_RESETS[2] + 6, probe_word, 1'b1);
+    plan_word(MARK_RESETS[2] + 8, steer_word, 1'b0);
+    plan_word(MARK_RESETS[2] + 10, probe_word, 1'b0);
+  endtask
+
+  task automatic plan_word(int cycle, logic [LANES*16-1:0] word, logic mark);
+    valid_plan[cycle] = 1'b1;
+    data_plan[cycle] = word;
+    mark_plan[cycle] = mark;
+    mark_judged[cycle] = 1'b1;
   endtask
 
   // drive the inputs for the next edge
@@ -208,6 +247,8 @@ module cpr_tile_ports_tb;
     rst_n = rst_n_plan[cycle];
     sym_in_valid = valid_plan[cycle];
     sym_in_data = data_plan[cycle];
+    sym_in_mark = mark_plan[cycle];
+    sym_in_judged = mark_judged[cycle];
     cfg_window = window_plan[cycle];
     phase_in_valid = phase_line[PHASE_DELAY-1];
     phase_line = {phase_line[PHASE_DELAY-2:0], est_out_valid === 1'b1};
@@ -229,13 +270,16 @@ module cpr_tile_ports_tb;
   task automatic advance();
     reset_edge = !reset_q;
     estimate_line = reset_q ? {estimate_line[ESTIMATE_DELAY-2:0], sym_in_valid} : '0;
+    mark_line = reset_q ? {mark_line[ESTIMATE_DELAY-2:0], sym_in_mark} : '0;
+    judged_line = reset_q ? {judged_line[ESTIMATE_DELAY-2:0], sym_in_valid & sym_in_judged} : '0;
     rotation_line = reset_q ? {rotation_line[ROTATION_DELAY-2:0], phase_in_valid} : '0;
     reset_q = rst_n;
   endtask
 
   // check the outputs after one edge
   task automatic check(int cycle);
-    if ($isunknown({sym_out_valid, sym_out_data, sym_out_sat, est_out_valid, link_out_valid, link_out_data, scan_out}))
+    if ($isunknown({sym_out_valid, sym_out_data, sym_out_sat, est_out_valid, est_out_mark, link_out_valid, link_out_data,
+                    scan_out}))
       fail(cycle, "unknown output");
     if (estimate_known && $isunknown(est_out_data)) fail(cycle, "est_out_data unknown after an estimate");
 
@@ -262,6 +306,19 @@ module cpr_tile_ports_tb;
         fail(cycle, $sformatf("%s_valid %b, expected %b", LINK_NAMES[k], link_out_valid[k],
                               estimate_line[LINK_STAGES[k]]));
 
+    // mark only a valid estimate, as planned, and none after an unmarked one until a reset
+    if (reset_edge) unmarked_since_reset = 1'b0;
+    if (est_out_valid !== 1'b1 && est_out_mark !== 1'b0)
+      fail(cycle, $sformatf("est_out_mark %b while est_out_valid is low", est_out_mark));
+    if (est_out_valid === 1'b1) begin
+      if (judged_line[ESTIMATE_DELAY-1] && est_out_mark !== mark_line[ESTIMATE_DELAY-1])
+        fail(cycle, $sformatf("est_out_mark %b, expected %b", est_out_mark, mark_line[ESTIMATE_DELAY-1]));
+      if (est_out_mark === 1'b1 && unmarked_since_reset)
+        fail(cycle, "est_out_mark high after an unmarked estimate since the last reset");
+      if (est_out_mark === 1'b0) unmarked_since_reset = 1'b1;
+      marks_seen += est_out_mark === 1'b1;
+    end
+
     // record the estimate of the probe word that follows each reset
     if (est_out_valid === 1'b1 && probe_pending) begin
       probe_estimates[probe_index] = est_out_data;
@@ -291,6 +348,12 @@ module cpr_tile_ports_tb;
     reset_q = 1'b0;
     reset_edge = 1'b0;
     estimate_line = '0;
+    mark_line = '0;
+    judged_line = '0;
+    sym_in_mark = 1'b0;
+    sym_in_judged = 1'b0;
+    unmarked_since_reset = 1'b0;
+    marks_seen = 0;
     rotation_line = '0;
     phase_line = '0;
     estimate_known = 1'b0;
@@ -348,7 +411,10 @@ module cpr_tile_ports_tb;
                              probe_estimates[0]));
     end
 
-    $display("ports: %0d words in, %0d burst ends, %0d failures", words_in, burst_ends, failures);
+    if (marks_seen != 4) fail(CYCLES, $sformatf("%0d marked estimates seen, expected 4", marks_seen));
+
+    $display("ports: %0d words in, %0d burst ends, %0d marked estimates, %0d failures", words_in, burst_ends,
+             marks_seen, failures);
     if (failures != 0) begin
       $display("ports: FAIL cpr_tile, %0d port rule failures", failures);
       $display("BENCH FAIL");
diff --git a/tests/reset/cpr_tile_reset_tb.sv b/tests/reset/cpr_tile_reset_tb.sv
index 7349b4d..916679a 100644
--- a/tests/reset/cpr_tile_reset_tb.sv
+++ b/tests/reset/cpr_tile_reset_tb.sv
@@ -22,6 +22,7 @@ module cpr_tile_reset_tb;
   logic [1:0] cfg_window;
   logic est_out_valid;
   logic [7:0] est_out_data;
+  logic est_out_mark;
   logic phase_in_valid;
   logic [9:0] phase_in_data;
   logic [LANES*16-1:0] sym_dly_data;
@@ -47,6 +48,7 @@ module cpr_tile_reset_tb;
     .cfg_window(cfg_window),
     .est_out_valid(est_out_valid),
     .est_out_data(est_out_data),
+    .est_out_mark(est_out_mark),
     .phase_in_valid(phase_in_valid),
     .phase_in_data(phase_in_data),
     .sym_dly_data(sym_dly_data),
@@ -78,6 +80,7 @@ module cpr_tile_reset_tb;
   always #5 clk = ~clk;
 
   int unknown_edges;
+  int mark_edges;
   int first_unknown;
   int high_edges [2];
 
@@ -94,10 +97,18 @@ module cpr_tile_reset_tb;
       if (unknown_edges < 8) $display("reset: edge %0d unknown:%s", edge_number, names);
       unknown_edges++;
     end
+
+    // The mark of a valid estimate follows the unknown symbols, so judge it only while est_out_valid is low
+    if (est_out_valid !== 1'b1 && est_out_mark !== 1'b0) begin
+      if (mark_edges < 8) $display("reset: edge %0d est_out_mark %b while est_out_valid is low", edge_number,
+                                   est_out_mark);
+      mark_edges++;
+    end
   endtask
 
   initial begin
     unknown_edges = 0;
+    mark_edges = 0;
     first_unknown = 0;
     high_edges = '{0, 0};
 
@@ -142,6 +153,8 @@ module cpr_tile_reset_tb;
     if (unknown_edges != 0)
       $error("reset: FAIL cpr_tile, a control output was unknown at %0d edges from edge %0d", unknown_edges,
              first_unknown);
+    else if (mark_edges != 0)
+      $error("reset: FAIL cpr_tile, est_out_mark was not 0 without an estimate at %0d edges", mark_edges);
     else
       $display("reset: PASS cpr_tile, control outputs known from edge %0d to %0d", 1 + RESET_DELAY, RUN_EDGES);
     $finish;
diff --git a/tests/reset/reset_unknown.py b/tests/reset/reset_unknown.py
index ee94050..a377973 100644
--- a/tests/reset/reset_unknown.py
+++ b/tests/reset/reset_unknown.py
@@ -31,8 +31,9 @@ def main():
     work.mkdir(parents=True, exist_ok=True)
     bench = ROOT / "tests" / "reset" / f"{args.top}_reset_tb.sv"
     if args.rtl:
-        design = json.loads((ROOT / args.rtl).read_text())
-        files = [ROOT / path for path in RTL_MODELS + design["files"]]
+        # Read the design file and its RTL from the working folder, so that a patched copy runs on its own RTL
+        design = json.loads(Path(args.rtl).read_text())
+        files = [ROOT / path for path in RTL_MODELS] + [Path(path) for path in design["files"]]
         label = f"{args.top} RTL"
     else:
         netlists = [args.netlist] + args.lower
diff --git a/tests/simulate.py b/tests/simulate.py
index 1b59cc0..262564f 100644
--- a/tests/simulate.py
+++ b/tests/simulate.py
@@ -11,6 +11,9 @@ from pathlib import Path
 ROOT = Path(__file__).resolve().parent.parent
 sys.path.insert(0, str(ROOT / "scripts"))
 
+# take the scripts of the working folder too, because a patched copy of tests/ has none beside it
+sys.path.append(str(Path.cwd() / "scripts"))
+
 from gate_netlist import write_kit_models  # noqa: E402
 
 FLAVOUR = re.compile(r"\b\w+_ASAP7_75t_(SL|L|R)\b")
diff --git a/tests/sram/sram_enables.py b/tests/sram/sram_enables.py
index e1b4e6c..0d09905 100755
--- a/tests/sram/sram_enables.py
+++ b/tests/sram/sram_enables.py
@@ -31,7 +31,8 @@ def main():
     start = time.monotonic()
     work = Path(args.work).resolve()
     work.mkdir(parents=True, exist_ok=True)
-    design = json.loads((ROOT / args.design).read_text())
+    # Read the design file and its sources from the working folder, so that a patched copy runs on its own RTL
+    design = json.loads(Path(args.design).read_text())
     bench = design["bench"]
 
     # Let the bench find its cases from the work folder
@@ -46,15 +47,17 @@ def main():
         files += [Path(path) for path in args.lower + [args.netlist]]
         label = "netlist"
     else:
-        files = [ROOT / path for path in RTL_MODELS + design["files"]]
+        files = [ROOT / path for path in RTL_MODELS] + [Path(path) for path in design["files"]]
         label = "RTL"
-    files += [ROOT / path for path in bench["files"]] + [CHECKER]
+    files += [Path(path) for path in bench["files"]] + [CHECKER]
     missing = [str(path) for path in files if not Path(path).exists()]
     if missing:
         sys.exit(f"sram: FAIL {label}, missing {', '.join(missing)}")
 
     # Run every case of the bench with the checker bound to each macro
-    runs = [plusargs.split() for plusargs in bench["plusargs"]]
+    # Give a case folder as an absolute path, since the bench runs in the work folder
+    runs = [[f"+cases={Path(plusarg[7:]).resolve()}" if plusarg.startswith("+cases=") else plusarg
+             for plusarg in plusargs.split()] for plusargs in bench["plusargs"]]
     if args.case:
         runs = [plusargs for plusargs in runs if plusargs[0].removeprefix("+case=") in args.case]
         if len(runs) != len(args.case):
