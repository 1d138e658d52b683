// =============================================================================
// top_throttle.sv  Shadow scores, suffix sums and cutoff
// =============================================================================
module top_throttle
  import kalisz_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Score messages from the quadrants
  input  logic [QUADS-1:0]                  hit_valid,
  input  logic [QUADS-1:0][LWARP_W-1:0]     hit_warp,
  input  logic [QUADS-1:0][SCORE_W-1:0]     hit_value,
  input  logic [QUADS-1:0]                  decay_valid,
  input  logic [QUADS-1:0][LWARP_W-1:0]     decay_warp,
  input  logic [QUADS-1:0][SCORE_W-1:0]     decay_value,

  input  logic [SUM_W-1:0]                  capacity,
  output logic [BUCKET_W-1:0]               cutoff,

  // Bucket sum read
  input  logic [BUCKET_W-1:0]               read_bucket,
  output logic [SUM_W-1:0]                  read_sum
);

  localparam int QUAD_W      = $clog2(QUADS);
  localparam int BLOCK_WARPS = QUADS * WARPS;
  localparam int DELTA_W     = SCORE_W + 1;

  // Edge 3, warps one-hot
  logic                                 hit_msg_valid;
  logic [BLOCK_WARPS-1:0]               hit_msg_warp;
  logic [SCORE_W-1:0]                   hit_msg_value;
  logic                                 decay_msg_valid;
  logic [BLOCK_WARPS-1:0]               decay_msg_warp;
  logic [SCORE_W-1:0]                   decay_msg_value;

  // Edge 4
  logic [BLOCK_WARPS-1:0][SCORE_W-1:0]  score;
  logic                                 hit_move_valid;
  logic [SCORE_W-1:0]                   hit_move_new;
  logic [BUCKET_W-1:0]                  hit_move_old_bucket;
  logic [DELTA_W-1:0]                   hit_move_loss;
  logic [DELTA_W-1:0]                   hit_move_shift;
  logic                                 decay_move_valid;
  logic [SCORE_W-1:0]                   decay_move_new;
  logic [BUCKET_W-1:0]                  decay_move_old_bucket;
  logic [DELTA_W-1:0]                   decay_move_loss;
  logic [DELTA_W-1:0]                   decay_move_shift;

  // Edge 5
  logic [BUCKETS-1:0][SUM_W-1:0]        suffix_sum;

  logic [SCORE_W-1:0]                   hit_old;
  logic [SCORE_W-1:0]                   decay_old;
  logic [BUCKET_W-1:0]                  hit_move_new_bucket;
  logic [BUCKET_W-1:0]                  decay_move_new_bucket;
  logic [BUCKETS-1:0][SUM_W-1:0]        suffix_next;
  logic [BUCKETS-1:0][SUM_W-1:0]        suffix_above;
  logic [BUCKET_W:0]                    lowest_fit;
  logic [BUCKET_W-1:0]                  highest_occupied;

  function automatic logic [BLOCK_WARPS-1:0] message_warp(logic [QUADS-1:0] valid,
                                                          logic [QUADS-1:0][LWARP_W-1:0] warp);
    message_warp = '0;
    for (int q = 0; q < QUADS; q++)
      message_warp[{QUAD_W'(q), warp[q]}] = valid[q];
  endfunction

  function automatic logic [SCORE_W-1:0] message_value(logic [QUADS-1:0] valid,
                                                       logic [QUADS-1:0][SCORE_W-1:0] value);
    message_value = '0;
    for (int q = 0; q < QUADS; q++) begin
      if (valid[q])
        message_value = message_value | value[q];
    end
  endfunction

  function automatic logic [SCORE_W-1:0] read_score(logic [BLOCK_WARPS-1:0] warp,
                                                    logic [BLOCK_WARPS-1:0][SCORE_W-1:0] scores);
    read_score = '0;
    for (int w = 0; w < BLOCK_WARPS; w++) begin
      if (warp[w])
        read_score = read_score | scores[w];
    end
  endfunction

  function automatic logic [SUM_W-1:0] extend(logic [DELTA_W-1:0] delta);
    extend = {{(SUM_W - DELTA_W){delta[DELTA_W-1]}}, delta};
  endfunction

  // Amount added to one sum when a score moves. The flags tell whether the
  // new and the old score belong to that sum.
  function automatic logic [SUM_W-1:0] change(logic new_counts, logic old_counts,
                                              logic [SCORE_W-1:0] new_score,
                                              logic [DELTA_W-1:0] loss,
                                              logic [DELTA_W-1:0] shift);
    case ({new_counts, old_counts})
      2'b11:   change = extend(shift);
      2'b10:   change = SUM_W'(new_score);
      2'b01:   change = extend(loss);
      default: change = '0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Message registers (edge 3)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_msg_valid   <= 1'b0;
      hit_msg_warp    <= '0;
      hit_msg_value   <= '0;
      decay_msg_valid <= 1'b0;
      decay_msg_warp  <= '0;
      decay_msg_value <= '0;
    end else begin
      hit_msg_valid   <= hit_valid != '0;
      hit_msg_warp    <= message_warp(hit_valid, hit_warp);
      hit_msg_value   <= message_value(hit_valid, hit_value);
      decay_msg_valid <= decay_valid != '0;
      decay_msg_warp  <= message_warp(decay_valid, decay_warp);
      decay_msg_value <= message_value(decay_valid, decay_value);
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow scores and score moves (edge 4)
  // ---------------------------------------------------------------------------

  assign hit_old   = read_score(hit_msg_warp, score);
  assign decay_old = read_score(decay_msg_warp, score);

  // The subtractions are made here, ahead of the sums, so that edge 5 is
  // one adder deep.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score                 <= '0;
      hit_move_valid        <= 1'b0;
      hit_move_new          <= '0;
      hit_move_old_bucket   <= '0;
      hit_move_loss         <= '0;
      hit_move_shift        <= '0;
      decay_move_valid      <= 1'b0;
      decay_move_new        <= '0;
      decay_move_old_bucket <= '0;
      decay_move_loss       <= '0;
      decay_move_shift      <= '0;
    end else begin
      for (int w = 0; w < BLOCK_WARPS; w++) begin
        if (hit_msg_warp[w])
          score[w] <= hit_msg_value;
        else if (decay_msg_warp[w])
          score[w] <= decay_msg_value;
      end

      hit_move_valid        <= hit_msg_valid;
      hit_move_new          <= hit_msg_value;
      hit_move_old_bucket   <= hit_old[SCORE_W-1 -: BUCKET_W];
      hit_move_loss         <= -DELTA_W'(hit_old);
      hit_move_shift        <= DELTA_W'(hit_msg_value) - DELTA_W'(hit_old);
      decay_move_valid      <= decay_msg_valid;
      decay_move_new        <= decay_msg_value;
      decay_move_old_bucket <= decay_old[SCORE_W-1 -: BUCKET_W];
      decay_move_loss       <= -DELTA_W'(decay_old);
      decay_move_shift      <= DELTA_W'(decay_msg_value) - DELTA_W'(decay_old);
    end
  end

  // ---------------------------------------------------------------------------
  // Suffix sums (edge 5)
  // ---------------------------------------------------------------------------

  assign hit_move_new_bucket   = hit_move_new[SCORE_W-1 -: BUCKET_W];
  assign decay_move_new_bucket = decay_move_new[SCORE_W-1 -: BUCKET_W];

  // The suffix sums are kept up to date from the score moves, and the bucket
  // sums are their differences. Suffix sum b counts every score whose bucket
  // is b or higher.
  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      suffix_next[b] = suffix_sum[b]
                     + change(hit_move_valid && hit_move_new_bucket >= BUCKET_W'(b),
                              hit_move_valid && hit_move_old_bucket >= BUCKET_W'(b),
                              hit_move_new, hit_move_loss, hit_move_shift)
                     + change(decay_move_valid && decay_move_new_bucket >= BUCKET_W'(b),
                              decay_move_valid && decay_move_old_bucket >= BUCKET_W'(b),
                              decay_move_new, decay_move_loss, decay_move_shift);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      suffix_sum <= '0;
    else
      suffix_sum <= suffix_next;
  end

  // ---------------------------------------------------------------------------
  // Cutoff (edge 6)
  // ---------------------------------------------------------------------------

  always_comb begin
    suffix_above[BUCKETS-1] = '0;
    for (int b = 0; b < BUCKETS - 1; b++)
      suffix_above[b] = suffix_sum[b+1];
  end

  // A bucket is occupied when its suffix sum differs from the one above
  always_comb begin
    lowest_fit       = (BUCKET_W + 1)'(BUCKETS);
    highest_occupied = '0;
    for (int b = BUCKETS - 1; b >= 0; b--) begin
      if (suffix_sum[b] <= capacity)
        lowest_fit = (BUCKET_W + 1)'(b);
    end
    for (int b = 0; b < BUCKETS; b++) begin
      if (suffix_sum[b] != suffix_above[b])
        highest_occupied = BUCKET_W'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cutoff <= '0;
    else if (lowest_fit < {1'b0, highest_occupied})
      cutoff <= lowest_fit[BUCKET_W-1:0];
    else
      cutoff <= highest_occupied;
  end

  // ---------------------------------------------------------------------------
  // Bucket sum read
  // ---------------------------------------------------------------------------

  assign read_sum = suffix_sum[read_bucket] - suffix_above[read_bucket];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // The initializers keep the checks off from a random start until rst_n has
  // been low at two edges in a row, since the registered reset copy can show
  // one random low edge before the reset itself. Only assertions read these
  // flags, so synthesis drops them.
  logic reset_low  = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low)
      reset_seen <= 1'b1;
  end

  a_one_hit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $countones(hit_valid) <= 1);

  a_one_decay: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $countones(decay_valid) <= 1);

  a_distinct_warps: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (hit_msg_warp & decay_msg_warp) == '0);

endmodule
