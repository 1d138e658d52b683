diff -ruN a/rtl/quad_arbiter.sv b/rtl/quad_arbiter.sv
--- a/rtl/quad_arbiter.sv
+++ b/rtl/quad_arbiter.sv
@@ -31,6 +31,8 @@
   input  logic [WARPS-1:0]                 clear_stay,
   input  logic [WARPS-1:0]                 clear_move,
   input  logic [WARPS-1:0]                 throttled_next,
+  input  logic [WARPS-1:0]                 token_stay,
+  input  logic [WARPS-1:0]                 token_move,
 
   // Selected warp, valid only in a granted cycle
   output logic [WARPS-1:0]                 issue
@@ -74,10 +76,10 @@
   // Eligibility register
   // ---------------------------------------------------------------------------
   // Eligibility is prepared for both outcomes of this cycle's select from
-  // next-state head, scoreboard and mask terms, and registered. The select
-  // then starts from one register a warp and leaves room for a further term.
-  assign eligible_stay = stay_valid & clear_stay & (stay_store | ~throttled_next);
-  assign eligible_move = move_valid & clear_move & (move_store | ~throttled_next);
+  // next-state head, scoreboard, mask and token terms, and registered. The
+  // select then starts from one register a warp.
+  assign eligible_stay = stay_valid & clear_stay & (stay_store | ~throttled_next | token_stay);
+  assign eligible_move = move_valid & clear_move & (move_store | ~throttled_next | token_move);
   assign eligible_next = (issue & eligible_move) | (~issue & eligible_stay);
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/quad_regs.sv b/rtl/quad_regs.sv
--- a/rtl/quad_regs.sv
+++ b/rtl/quad_regs.sv
@@ -3,6 +3,9 @@
 // =============================================================================
 module quad_regs
   import kalisz_pkg::*;
+#(
+  parameter int PERIOD_W = 6
+)
 (
   input  logic                             clk,
   input  logic                             rst_n,
@@ -18,6 +21,7 @@
   // Programmed amounts
   output logic [SCORE_W-1:0]               score_inc,
   output logic [SCORE_W-1:0]               decay_amount,
+  output logic [BUCKETS-1:1][PERIOD_W-1:0] slot_period,
 
   // Status
   input  logic                             drop,
@@ -31,6 +35,7 @@
   localparam logic [CFG_ADDR_W-1:0] ADDR_VTA_DROPS    = 6'd2;
   localparam logic [CFG_ADDR_W-1:0] ADDR_THROTTLED    = 6'd3;
   localparam logic [CFG_ADDR_W-1:0] ADDR_SCORE        = 6'd16;
+  localparam logic [CFG_ADDR_W-1:0] ADDR_SLOT_PERIOD  = 6'd32;
 
   // Reset values
   localparam logic [SCORE_W-1:0]    SCORE_INC_RESET    = 10'd16;
@@ -77,6 +82,19 @@
     end
   end
 
+  // Entry d of the period table is word 32 + d. Entry 0 has no register,
+  // because a warp at distance 0 is not throttled.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      slot_period <= '0;
+    end else if (access && write) begin
+      for (int entry = 1; entry < BUCKETS; entry++) begin
+        if (addr == ADDR_SLOT_PERIOD + CFG_ADDR_W'(entry))
+          slot_period[entry] <= wdata[PERIOD_W-1:0];
+      end
+    end
+  end
+
   // A drop at the edge of a clearing write is still counted.
   always_ff @(posedge clk) begin
     if (!rst_n)
@@ -104,6 +122,10 @@
       if (addr == ADDR_SCORE + CFG_ADDR_W'(w))
         read_word = CFG_DATA_W'(score[w]);
     end
+    for (int entry = 1; entry < BUCKETS; entry++) begin
+      if (addr == ADDR_SLOT_PERIOD + CFG_ADDR_W'(entry))
+        read_word = CFG_DATA_W'(slot_period[entry]);
+    end
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/quad_scores.sv b/rtl/quad_scores.sv
--- a/rtl/quad_scores.sv
+++ b/rtl/quad_scores.sv
@@ -26,10 +26,11 @@
   input  logic                             decay_tick,
   input  logic [BUCKET_W-1:0]              cutoff,
 
-  // Scores and throttle mask
+  // Scores, throttle mask and distance
   output logic [WARPS-1:0][SCORE_W-1:0]    score,
   output logic [WARPS-1:0]                 throttled,
-  output logic [WARPS-1:0]                 throttled_next
+  output logic [WARPS-1:0]                 throttled_next,
+  output logic [WARPS-1:0][BUCKET_W-1:0]   distance
 );
 
   // Registers from the score array to the mask compare. With the message
@@ -197,6 +198,7 @@
     end
 
     assign throttled_next[w] = bucket[BUCKET_DELAY-1] < cutoff_q;
+    assign distance[w]       = throttled_next[w] ? cutoff_q - bucket[BUCKET_DELAY-1] : '0;
 
     always_ff @(posedge clk) begin
       if (!rst_n)
diff -ruN a/rtl/quad_tokens.sv b/rtl/quad_tokens.sv
--- a/rtl/quad_tokens.sv
+++ b/rtl/quad_tokens.sv
@@ -0,0 +1,67 @@
+// =============================================================================
+// quad_tokens.sv  Token counters of the graded throttle
+// =============================================================================
+module quad_tokens
+  import kalisz_pkg::*;
+#(
+  parameter int PERIOD_W = 6
+)
+(
+  input  logic                                clk,
+  input  logic                                rst_n,
+
+  // Distance and mask of the throttle
+  input  logic [WARPS-1:0][BUCKET_W-1:0]      distance,
+  input  logic [WARPS-1:0]                    throttled,
+
+  // Period table, entries 1 to 15
+  input  logic [BUCKETS-1:1][PERIOD_W-1:0]    slot_period,
+
+  // Issued head
+  input  logic [WARPS-1:0]                    issue,
+  input  logic [WARPS-1:0]                    head_store,
+
+  // Token after this edge, for both outcomes of the select
+  output logic [WARPS-1:0]                    token_stay,
+  output logic [WARPS-1:0]                    token_move
+);
+
+  localparam logic [PERIOD_W-1:0] COUNT_RESET = '1;
+
+  for (genvar w = 0; w < WARPS; w++) begin : g_warp
+
+    logic [PERIOD_W-1:0] count;
+    logic [PERIOD_W-1:0] count_stay;
+    logic [PERIOD_W-1:0] period;
+    logic                throttled_load;
+    logic                restart;
+
+    // Entry of the distance that sets the mask at this edge
+    assign period = (distance[w] == '0) ? '0 : slot_period[distance[w]];
+
+    // Count after this edge
+    // The load test uses the mask held before the edge, which is the one
+    // that made the head eligible. Only the restart waits for the issue
+    // vector, which keeps one load a warp on it.
+    assign throttled_load = throttled[w] && !head_store[w];
+    assign restart        = issue[w] && throttled_load;
+    assign count_stay     = (count == '1) ? count : count + 1'b1;
+
+    always_ff @(posedge clk) begin
+      if (!rst_n)
+        count <= COUNT_RESET;
+      else if (restart)
+        count <= PERIOD_W'(1);
+      else
+        count <= count_stay;
+    end
+
+    // Token terms
+    // An entry of 0 blocks. After a throttled load the count is 1, so only
+    // an entry of 1 gives the token back at once.
+    assign token_stay[w] = (period != '0) && (count_stay >= period);
+    assign token_move[w] = throttled_load ? (period == PERIOD_W'(1)) : token_stay[w];
+
+  end
+
+endmodule
diff -ruN a/rtl/quadrant.sv b/rtl/quadrant.sv
--- a/rtl/quadrant.sv
+++ b/rtl/quadrant.sv
@@ -66,6 +66,8 @@
 );
 // verilator lint_on UNUSEDSIGNAL
 
+  localparam int PERIOD_W = 6;
+
   logic                             reset_n;
 
   logic [WARPS-1:0]                 issue;
@@ -94,6 +96,11 @@
   logic [WARPS-1:0][SCORE_W-1:0]    score;
   logic [WARPS-1:0]                 throttled;
   logic [WARPS-1:0]                 throttled_next;
+  logic [WARPS-1:0][BUCKET_W-1:0]   distance;
+
+  logic [BUCKETS-1:1][PERIOD_W-1:0] slot_period;
+  logic [WARPS-1:0]                 token_stay;
+  logic [WARPS-1:0]                 token_move;
 
   // ---------------------------------------------------------------------------
   // Reset
@@ -174,6 +181,8 @@
     .clear_stay     (clear_stay),
     .clear_move     (clear_move),
     .throttled_next (throttled_next),
+    .token_stay     (token_stay),
+    .token_move     (token_move),
     .issue          (issue)
   );
 
@@ -217,13 +226,33 @@
     .cutoff            (cutoff),
     .score             (score),
     .throttled         (throttled),
-    .throttled_next    (throttled_next)
+    .throttled_next    (throttled_next),
+    .distance          (distance)
+  );
+
+  // ---------------------------------------------------------------------------
+  // Token counters
+  // ---------------------------------------------------------------------------
+  quad_tokens #(
+    .PERIOD_W (PERIOD_W)
+  ) u_tokens (
+    .clk         (clk),
+    .rst_n       (reset_n),
+    .distance    (distance),
+    .throttled   (throttled),
+    .slot_period (slot_period),
+    .issue       (issue),
+    .head_store  (head_store),
+    .token_stay  (token_stay),
+    .token_move  (token_move)
   );
 
   // ---------------------------------------------------------------------------
   // Register window
   // ---------------------------------------------------------------------------
-  quad_regs u_regs (
+  quad_regs #(
+    .PERIOD_W (PERIOD_W)
+  ) u_regs (
     .clk          (clk),
     .rst_n        (reset_n),
     .cfg_valid    (cfg_valid),
@@ -234,6 +263,7 @@
     .cfg_rdata    (cfg_rdata),
     .score_inc    (score_inc),
     .decay_amount (decay_amount),
+    .slot_period  (slot_period),
     .drop         (drop),
     .throttled    (throttled),
     .score        (score)
