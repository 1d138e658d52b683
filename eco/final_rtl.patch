diff -ruN a/rtl/quad_arbiter.sv b/rtl/quad_arbiter.sv
--- a/rtl/quad_arbiter.sv
+++ b/rtl/quad_arbiter.sv
@@ -31,6 +31,11 @@
   input  logic [WARPS-1:0]                 clear_stay,
   input  logic [WARPS-1:0]                 clear_move,
   input  logic [WARPS-1:0]                 throttled_next,
+  input  logic [WARPS-1:0]                 token_stay,
+  input  logic [WARPS-1:0]                 token_move,
+  input  logic [WARPS-1:0]                 due_stay,
+  input  logic [WARPS-1:0]                 due_issued,
+  input  logic                             pair_entry,
 
   // Selected warp, valid only in a granted cycle
   output logic [WARPS-1:0]                 issue
@@ -62,15 +67,17 @@
   logic [WARPS-1:0]                eligible_stay;
   logic [WARPS-1:0]                eligible_move;
 
-  logic [WARPS-1:0]                want_stay;
-  logic [WARPS-1:0]                want_move;
   logic [WARPS-1:0]                want_second;
-  logic [WARPS-1:0]                want_head;
   logic [WARPS-1:0]                want_behind;
+  logic [WARPS-1:0]                due_head;
+  logic                            due_any;
+  logic [WARPS-1:0]                pair_head;
+  logic [WARPS-1:0]                pair_behind;
+  logic                            pair_load;
+  (* keep *) logic                 slot_extra;
   logic [2*WARPS-1:1][2:0]         head_sum;
   logic                            behind_any;
   logic [1:0]                      want_count;
-  (* keep *) logic                 slot_extra;
 
   logic                            store_next;
   logic [LWARP_W-1:0]              warp_next;
@@ -93,8 +100,8 @@
   // Eligibility is prepared for both outcomes of this cycle's select from
   // next-state head, scoreboard and mask terms, and registered. The select
   // then starts from one register a warp and leaves room for a further term.
-  assign eligible_stay = stay_valid & clear_stay & (stay_store | ~throttled_next);
-  assign eligible_move = move_valid & clear_move & (move_store | ~throttled_next);
+  assign eligible_stay = stay_valid & clear_stay & (stay_store | ~throttled_next | token_stay);
+  assign eligible_move = move_valid & clear_move & (move_store | ~throttled_next | token_move);
   assign eligible_next = (issue & eligible_move) | (~issue & eligible_stay);
 
   always_ff @(posedge clk) begin
@@ -190,42 +197,57 @@
   // Slot request
   // ---------------------------------------------------------------------------
   // iss_want counts, up to 3, the operations that can use a slot after this
-  // edge. A warp adds its head and, when it keeps its head, the operation
-  // behind it. The count follows this edge's select, so the operation
-  // issued at the edge is left out.
-  assign want_stay   = stay_valid & clear_stay & (stay_store | ~throttled_next);
-  assign want_move   = move_valid & clear_move & (move_store | ~throttled_next);
-  assign want_second = head_valid & want_stay & want_move;
-
-  // Heads and operations behind them after this edge
-  assign want_head   = (issue & want_move) | (~issue & want_stay);
+  // edge. A warp adds its eligible head and, when it keeps its head, the
+  // operation behind it if that would be eligible at the head. The count
+  // follows this edge's select, so the operation issued at the edge is left
+  // out.
+  assign want_second = head_valid & eligible_stay & eligible_move;
   assign want_behind = ~issue & want_second;
 
   // Heads are counted up to 3. An operation behind counts only with its
   // head, so one of them makes two heads or more at least 3.
   for (genvar w = 0; w < WARPS; w++) begin : g_head_leaf
-    assign head_sum[WARPS+w] = {2'b00, want_head[w]};
+    assign head_sum[WARPS+w] = {2'b00, eligible_next[w]};
   end
 
   for (genvar node = 1; node < WARPS; node++) begin : g_head_node
     assign head_sum[node] = add_counts(head_sum[2*node], head_sum[2*node+1]);
   end
 
+  // A throttled load head whose token is due by the edge after next, but not
+  // yet held. Behind an issued load it goes by the entry that last loaded
+  // the count. One such head is counted.
+  assign due_head = (~issue & ~eligible_stay & stay_valid & clear_stay & due_stay)
+                  | (issue & ~eligible_move & move_valid & clear_move
+                     & ((head_store & due_stay) | (~head_store & due_issued)));
+
   assign behind_any = want_behind != '0;
-  assign want_count = (head_sum[1][2] || (head_sum[1][1] && behind_any)) ? 2'd3
-                    : (head_sum[1][1] || behind_any) ? 2'd2
-                    : {1'b0, head_sum[1][0]};
+  assign due_any    = due_head != '0;
+  assign want_count = (head_sum[1][2] || (head_sum[1][1] && (behind_any || due_any)) ||
+                       (behind_any && due_any)) ? 2'd3
+                    : (head_sum[1][1] || behind_any || (head_sum[1][0] && due_any)) ? 2'd2
+                    : {1'b0, head_sum[1][0] || due_any};
+
+  // A load in the buffer behind an eligible load head of the warp in the
+  // issue register, with an entry of 2 and clear of the scoreboard, can use
+  // the slot after next if the head takes the slot at the next edge. One is
+  // added for it when that slot is on its way and none serves this edge. The
+  // warp is picked by the issue register, so that the select stays off this
+  // term.
+  assign pair_head   = eligible_stay & ~head_store & ~want_second;
+  assign pair_behind = move_valid & clear_move & ~move_store;
+  assign pair_load   = !grant && pair_entry && pair_head[iss_warp] && pair_behind[iss_warp];
 
   // A slot that reaches the grant register at this edge finds nothing
   // eligible and is lost, but the top still counts it as on its way. One is
   // added for it, so that an operation whose token or register is not back
-  // yet asks for its own slot in time. The grant port arrives late from the
-  // top, so both counts are kept as nets and the port only steers the last
-  // mux.
+  // yet asks for its own slot in time, and one for the pair term. The grant
+  // port arrives late from the top, so both counts are kept as nets and the
+  // port only steers the last mux. The added-slot term is kept as well.
   (* keep *) logic [1:0] want_plain;
   (* keep *) logic [1:0] want_added;
 
-  assign slot_extra = eligible_next == '0;
+  assign slot_extra = (eligible_next == '0) || pair_load;
   assign want_plain = want_count;
   assign want_added = (slot_extra && want_count != 2'd3) ? want_count + 2'd1 : want_count;
 
@@ -268,11 +290,11 @@
     (eligible & ~head_valid) == '0);
 
   // The count covers every eligible head and claims no operation that is
-  // not held
+  // not held, but for one added with a slot on its way
   a_want_eligible: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
     int'(iss_want) >= (($countones(eligible) > 3) ? 3 : $countones(eligible)));
 
   a_want_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
-    int'(iss_want) <= $countones(head_valid) + $countones(tail_valid) + int'(grant && (eligible == '0)));
+    int'(iss_want) <= $countones(head_valid) + $countones(tail_valid) + int'(grant));
 
 endmodule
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
@@ -26,10 +26,12 @@
   input  logic                             decay_tick,
   input  logic [BUCKET_W-1:0]              cutoff,
 
-  // Scores and throttle mask
+  // Scores, throttle mask and the operands of its compare
   output logic [WARPS-1:0][SCORE_W-1:0]    score,
   output logic [WARPS-1:0]                 throttled,
-  output logic [WARPS-1:0]                 throttled_next
+  output logic [WARPS-1:0]                 throttled_next,
+  output logic [BUCKET_W-1:0]              mask_cutoff,
+  output logic [WARPS-1:0][BUCKET_W-1:0]   mask_bucket
 );
 
   // Registers from the score array to the mask compare. With the message
@@ -185,6 +187,8 @@
   // ---------------------------------------------------------------------------
   // Throttle mask
   // ---------------------------------------------------------------------------
+  assign mask_cutoff = cutoff_q;
+
   for (genvar w = 0; w < WARPS; w++) begin : g_mask
 
     logic [BUCKET_DELAY-1:0][BUCKET_W-1:0] bucket;
@@ -197,6 +201,7 @@
     end
 
     assign throttled_next[w] = bucket[BUCKET_DELAY-1] < cutoff_q;
+    assign mask_bucket[w]    = bucket[BUCKET_DELAY-1];
 
     always_ff @(posedge clk) begin
       if (!rst_n)
diff -ruN a/rtl/quad_tokens.sv b/rtl/quad_tokens.sv
--- a/rtl/quad_tokens.sv
+++ b/rtl/quad_tokens.sv
@@ -0,0 +1,137 @@
+// =============================================================================
+// quad_tokens.sv  Wait counters and tokens of the graded throttle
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
+  // Operands and register of the throttle mask
+  input  logic [BUCKET_W-1:0]                 cutoff,
+  input  logic [WARPS-1:0][BUCKET_W-1:0]      bucket,
+  input  logic [WARPS-1:0]                    throttled,
+
+  // Period table, entries 1 to 15
+  input  logic [BUCKETS-1:1][PERIOD_W-1:0]    slot_period,
+
+  // Heads and issue register
+  input  logic [WARPS-1:0]                    head_store,
+  input  logic                                iss_valid,
+  input  logic                                iss_store,
+  input  logic [LWARP_W-1:0]                  iss_warp,
+
+  // Token after this edge, for both outcomes of the select
+  output logic [WARPS-1:0]                    token_stay,
+  output logic [WARPS-1:0]                    token_move,
+
+  // Token due within two edges, for the slot request
+  output logic [WARPS-1:0]                    due_stay,
+  output logic [WARPS-1:0]                    due_issued,
+  output logic                                pair_entry
+);
+
+  logic [BUCKETS-1:0]        entry_nonzero;
+  logic [BUCKETS-1:0]        entry_one;
+  logic [BUCKETS-1:0]        nonzero_reversed;
+  logic [BUCKETS-1:0]        one_reversed;
+  logic [BUCKETS-1:0]        bucket_nonzero;
+  logic [BUCKETS-1:0]        bucket_one;
+
+  logic                      reload;
+  logic [BUCKET_W-1:0]       reload_bucket;
+  logic [BUCKET_W:0]         reload_difference;
+  logic [BUCKET_W-1:0]       reload_distance;
+  logic [PERIOD_W-1:0]       reload_period;
+  logic [PERIOD_W-1:0]       reload_count;
+  logic                      reload_short;
+
+  // ---------------------------------------------------------------------------
+  // Entry classes by bucket
+  // ---------------------------------------------------------------------------
+  assign entry_nonzero[0] = 1'b0;
+  assign entry_one[0]     = 1'b0;
+
+  for (genvar d = 1; d < BUCKETS; d++) begin : g_entry
+    assign entry_nonzero[d] = slot_period[d] != '0;
+    assign entry_one[d]     = slot_period[d] == PERIOD_W'(1);
+  end
+
+  // Bucket b lies at distance cutoff - b. Reversed, the entry vector needs
+  // only a right shift by 15 - cutoff, which also clears the buckets at and
+  // above the cutoff.
+  for (genvar d = 0; d < BUCKETS; d++) begin : g_reverse
+    assign nonzero_reversed[d] = entry_nonzero[BUCKETS-1-d];
+    assign one_reversed[d]     = entry_one[BUCKETS-1-d];
+  end
+
+  assign bucket_nonzero = nonzero_reversed >> ~cutoff;
+  assign bucket_one     = one_reversed >> ~cutoff;
+
+  // ---------------------------------------------------------------------------
+  // Shared count lookup
+  // ---------------------------------------------------------------------------
+  // The count of a throttled load is loaded one edge after the issue, from
+  // the issue register, so that the lookup stays off the issue vector. The
+  // load value is N - 2 to make up for that edge.
+  assign reload            = iss_valid && !iss_store && throttled[iss_warp];
+  assign reload_bucket     = bucket[iss_warp];
+  assign reload_difference = {1'b0, cutoff} - {1'b0, reload_bucket};
+  assign reload_distance   = reload_difference[BUCKET_W] ? '0 : reload_difference[BUCKET_W-1:0];
+
+  always_comb begin
+    reload_period = '0;
+    for (int d = 1; d < BUCKETS; d++) begin
+      if (reload_distance == BUCKET_W'(d))
+        reload_period = slot_period[d];
+    end
+  end
+
+  assign reload_count = (!rst_n || (reload_period <= PERIOD_W'(2))) ? '0 : reload_period - PERIOD_W'(2);
+
+  assign reload_short = rst_n && (reload_period != '0) && (reload_period <= PERIOD_W'(3));
+
+  // The warp in the issue register has an entry of 2
+  assign pair_entry = reload_period == PERIOD_W'(2);
+
+  // ---------------------------------------------------------------------------
+  // Wait counters
+  // ---------------------------------------------------------------------------
+  for (genvar w = 0; w < WARPS; w++) begin : g_warp
+
+    logic                load_due;
+    logic [PERIOD_W-1:0] count;
+    logic [PERIOD_W-1:0] count_next;
+    logic                short;
+
+    // The reset loads 0 through the load path instead of gating every bit.
+    assign load_due   = !rst_n || (reload && (iss_warp == LWARP_W'(w)));
+    assign count_next = load_due ? reload_count
+                      : (count == '0) ? '0
+                      : count - 1'b1;
+
+    // Whether the count was last loaded from an entry of 1 to 3. The issue
+    // vector is too late for a lookup of the issuing warp's entry, so the
+    // slot request behind a throttled load takes this instead.
+    always_ff @(posedge clk) begin
+      count <= count_next;
+      if (load_due)
+        short <= reload_short;
+    end
+
+    // A throttled load spends the token, and only an entry of 1 gives it
+    // back at the same edge. A store leaves the token as it stands.
+    assign token_stay[w] = bucket_nonzero[bucket[w]] && (count_next == '0);
+    assign token_move[w] = head_store[w] ? token_stay[w] : bucket_one[bucket[w]];
+
+    // A slot requested after this edge serves the issue three edges on, so
+    // a load counts once its token is back two edges after this one
+    assign due_stay[w]   = bucket_nonzero[bucket[w]] && (count_next <= PERIOD_W'(2));
+    assign due_issued[w] = bucket_nonzero[bucket[w]] && short;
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
@@ -94,6 +96,15 @@
   logic [WARPS-1:0][SCORE_W-1:0]    score;
   logic [WARPS-1:0]                 throttled;
   logic [WARPS-1:0]                 throttled_next;
+  logic [BUCKET_W-1:0]              mask_cutoff;
+  logic [WARPS-1:0][BUCKET_W-1:0]   mask_bucket;
+
+  logic [BUCKETS-1:1][PERIOD_W-1:0] slot_period;
+  logic [WARPS-1:0]                 token_stay;
+  logic [WARPS-1:0]                 token_move;
+  logic [WARPS-1:0]                 due_stay;
+  logic [WARPS-1:0]                 due_issued;
+  logic                             pair_entry;
 
   // ---------------------------------------------------------------------------
   // Reset
@@ -174,6 +185,11 @@
     .clear_stay     (clear_stay),
     .clear_move     (clear_move),
     .throttled_next (throttled_next),
+    .token_stay     (token_stay),
+    .token_move     (token_move),
+    .due_stay       (due_stay),
+    .due_issued     (due_issued),
+    .pair_entry     (pair_entry),
     .issue          (issue)
   );
 
@@ -217,13 +233,40 @@
     .cutoff            (cutoff),
     .score             (score),
     .throttled         (throttled),
-    .throttled_next    (throttled_next)
+    .throttled_next    (throttled_next),
+    .mask_cutoff       (mask_cutoff),
+    .mask_bucket       (mask_bucket)
+  );
+
+  // ---------------------------------------------------------------------------
+  // Wait counters and tokens
+  // ---------------------------------------------------------------------------
+  quad_tokens #(
+    .PERIOD_W (PERIOD_W)
+  ) u_tokens (
+    .clk         (clk),
+    .rst_n       (reset_n),
+    .cutoff      (mask_cutoff),
+    .bucket      (mask_bucket),
+    .throttled   (throttled),
+    .slot_period (slot_period),
+    .head_store  (head_store),
+    .iss_valid   (iss_valid),
+    .iss_store   (iss_store),
+    .iss_warp    (iss_warp),
+    .token_stay  (token_stay),
+    .token_move  (token_move),
+    .due_stay    (due_stay),
+    .due_issued  (due_issued),
+    .pair_entry  (pair_entry)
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
@@ -234,6 +277,7 @@
     .cfg_rdata    (cfg_rdata),
     .score_inc    (score_inc),
     .decay_amount (decay_amount),
+    .slot_period  (slot_period),
     .drop         (drop),
     .throttled    (throttled),
     .score        (score)
