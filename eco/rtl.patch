# ECO 1 RTL: each tile marks a held coarse estimate on est_out_mark, and the top sends the words that such an estimate reaches as zeros
diff --git a/rtl/cpr_tile.sv b/rtl/cpr_tile.sv
index 26f967e..43dacd6 100644
--- a/rtl/cpr_tile.sv
+++ b/rtl/cpr_tile.sv
@@ -16,6 +16,7 @@ module cpr_tile #(
     input  logic [1:0]            cfg_window,
     output logic                  est_out_valid,
     output logic [7:0]            est_out_data,
+    output logic                  est_out_mark,
     input  logic                  phase_in_valid,
     input  logic [9:0]            phase_in_data,
     input  logic [LANES*16-1:0]   sym_dly_data,
@@ -212,6 +213,23 @@ module cpr_tile #(
     coarse_hold <= reset_n ? coarse_angle : 10'd0;
   end
 
+  // note a nonzero coarse window since the reset
+  logic hold_loaded;
+
+  always_ff @(posedge hold_clock) begin
+    hold_loaded <= reset_n & (hold_loaded | ~coarse_zero);
+  end
+
+  // Mark a word whose middle lanes are decided against the hold's reset value. The mark runs on the ungated
+  // clock with a reset, beside the valid line, so that it is 0 for every word that is not valid.
+  logic [27:16] mark_line;
+
+  always_ff @(posedge clk) begin
+    mark_line <= reset_n ? {mark_line[26:16], estimate_valid[15] & coarse_zero & ~hold_loaded} : 12'd0;
+  end
+
+  assign est_out_mark = mark_line[27];
+
   // delay the coarse estimate for a fine window that sums to zero, without the bit that quartering drops
   logic [9:1] coarse_line [16:26];
 
diff --git a/rtl/cpr_top.sv b/rtl/cpr_top.sv
index 27e14ee..ec4b07a 100644
--- a/rtl/cpr_top.sv
+++ b/rtl/cpr_top.sv
@@ -315,6 +315,23 @@ module cpr_top (
       spine_fine_data <= '0;
   end
 
+  // Mark a word whose estimate rests on a held coarse estimate, edges 28 to 33. Tile 0's window takes tile 7's
+  // last lanes of the word just before, so tile 7's mark of that word counts too. mark_previous takes a mark at
+  // every edge, so a gap or a reset between the two words leaves it 0.
+  logic [7:0]   estimate_mark;
+  logic         mark_previous;
+  logic [33:28] mark_line;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n_unwrap) begin
+      mark_previous <= 1'b0;
+      mark_line <= '0;
+    end else begin
+      mark_previous <= estimate_mark[7];
+      mark_line <= {mark_line[32:28], |estimate_mark | mark_previous};
+    end
+  end
+
   // Tiles. Tile 7 takes tile 0's early link, so tile 0's late link to the
   // previous tile and the early links of tiles 1 to 7 stay open.
   logic [7:0]        tile_out_valid;
@@ -335,6 +352,7 @@ module cpr_top (
       .cfg_window(feeder_window[0]),
       .est_out_valid(estimate_valid[0]),
       .est_out_data(estimate_data[0]),
+      .est_out_mark(estimate_mark[0]),
       .phase_in_valid(phase_valid[0]),
       .phase_in_data(phase_data[0]),
       .sym_dly_data(delayed_data[0][127:0]),
@@ -377,6 +395,7 @@ module cpr_top (
       .cfg_window(feeder_window[0]),
       .est_out_valid(estimate_valid[1]),
       .est_out_data(estimate_data[1]),
+      .est_out_mark(estimate_mark[1]),
       .phase_in_valid(phase_valid[1]),
       .phase_in_data(phase_data[1]),
       .sym_dly_data(delayed_data[0][255:128]),
@@ -419,6 +438,7 @@ module cpr_top (
       .cfg_window(feeder_window[1]),
       .est_out_valid(estimate_valid[2]),
       .est_out_data(estimate_data[2]),
+      .est_out_mark(estimate_mark[2]),
       .phase_in_valid(phase_valid[2]),
       .phase_in_data(phase_data[2]),
       .sym_dly_data(delayed_data[1][127:0]),
@@ -461,6 +481,7 @@ module cpr_top (
       .cfg_window(feeder_window[1]),
       .est_out_valid(estimate_valid[3]),
       .est_out_data(estimate_data[3]),
+      .est_out_mark(estimate_mark[3]),
       .phase_in_valid(phase_valid[3]),
       .phase_in_data(phase_data[3]),
       .sym_dly_data(delayed_data[1][255:128]),
@@ -503,6 +524,7 @@ module cpr_top (
       .cfg_window(feeder_window[2]),
       .est_out_valid(estimate_valid[4]),
       .est_out_data(estimate_data[4]),
+      .est_out_mark(estimate_mark[4]),
       .phase_in_valid(phase_valid[4]),
       .phase_in_data(phase_data[4]),
       .sym_dly_data(delayed_data[2][127:0]),
@@ -545,6 +567,7 @@ module cpr_top (
       .cfg_window(feeder_window[2]),
       .est_out_valid(estimate_valid[5]),
       .est_out_data(estimate_data[5]),
+      .est_out_mark(estimate_mark[5]),
       .phase_in_valid(phase_valid[5]),
       .phase_in_data(phase_data[5]),
       .sym_dly_data(delayed_data[2][255:128]),
@@ -587,6 +610,7 @@ module cpr_top (
       .cfg_window(feeder_window[3]),
       .est_out_valid(estimate_valid[6]),
       .est_out_data(estimate_data[6]),
+      .est_out_mark(estimate_mark[6]),
       .phase_in_valid(phase_valid[6]),
       .phase_in_data(phase_data[6]),
       .sym_dly_data(delayed_data[3][127:0]),
@@ -629,6 +653,7 @@ module cpr_top (
       .cfg_window(feeder_window[3]),
       .est_out_valid(estimate_valid[7]),
       .est_out_data(estimate_data[7]),
+      .est_out_mark(estimate_mark[7]),
       .phase_in_valid(phase_valid[7]),
       .phase_in_data(phase_data[7]),
       .sym_dly_data(delayed_data[3][255:128]),
@@ -666,7 +691,7 @@ module cpr_top (
 
   // Each lane of the output register gets its own copy of the load enable.
   // A copy is 0 when the output register is reset at the next edge, so the port
-  // reads 0 from the reset edge on.
+  // reads 0 from the reset edge on, and for a marked word, which leaves as zeros.
   for (genvar tile = 0; tile < 8; tile++) begin : g_collector
     logic       valid;
     logic       sat;
@@ -680,7 +705,7 @@ module cpr_top (
       end else begin
         valid <= tile_out_valid[tile];
         sat <= tile_out_valid[tile] & tile_out_sat[tile];
-        load <= {8{tile_out_valid[tile] & rst_n_first_pair[tile/2]}};
+        load <= {8{tile_out_valid[tile] & rst_n_first_pair[tile/2] & ~mark_line[33]}};
       end
     end
 
