// =============================================================================
// quad_scores.sv  Locality scores, score messages and throttle mask
// =============================================================================
module quad_scores
  import kalisz_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Probe in the read stage and its result
  input  logic [LWARP_W-1:0]               lookup_warp,
  input  logic                             hit,
  input  logic [LWARP_W-1:0]               hit_warp,

  // Programmed amounts
  input  logic [SCORE_W-1:0]               score_inc,
  input  logic [SCORE_W-1:0]               decay_amount,

  // Score messages, decay and cutoff
  output logic                             score_hit_valid,
  output logic [LWARP_W-1:0]               score_hit_warp,
  output logic [SCORE_W-1:0]               score_hit_value,
  output logic                             score_decay_valid,
  output logic [LWARP_W-1:0]               score_decay_warp,
  output logic [SCORE_W-1:0]               score_decay_value,
  input  logic                             decay_tick,
  input  logic [BUCKET_W-1:0]              cutoff,

  // Scores and throttle mask
  output logic [WARPS-1:0][SCORE_W-1:0]    score,
  output logic [WARPS-1:0]                 throttled,
  output logic [WARPS-1:0]                 throttled_next
);

  // Registers from the score array to the mask compare. With the message
  // register before the array, the bucket meets the cutoff that the top
  // derives from the same message.
  localparam int BUCKET_DELAY = 4;

  logic                                      tick;
  logic [LWARP_W-1:0]                        decay_warp;
  logic [LWARP_W-1:0]                        decay_warp_next;
  logic [BUCKET_W-1:0]                       cutoff_q;

  logic [SCORE_W-1:0]                        probe_score;
  logic [SCORE_W-1:0]                        probe_score_next;
  logic [SCORE_W-1:0]                        decay_score;
  logic [SCORE_W-1:0]                        decay_score_next;

  logic                                      decay_floor;
  logic [SCORE_W-1:0]                        decayed;
  logic                                      decay_on_hit;
  logic [SCORE_W:0]                          plain_sum;
  logic [SCORE_W-1:0]                        plain_new;
  logic [SCORE_W+1:0]                        both_sum;
  logic [SCORE_W-1:0]                        both_new;
  logic [SCORE_W-1:0]                        hit_new;

  // Score of a warp with the messages of the last edge applied
  function automatic logic [SCORE_W-1:0] current(input logic [LWARP_W-1:0] warp);
    if (score_hit_valid && (score_hit_warp == warp))
      return score_hit_value;
    else if (score_decay_valid && (score_decay_warp == warp))
      return score_decay_value;
    else
      return score[warp];
  endfunction

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick     <= 1'b0;
      cutoff_q <= '0;
    end else begin
      tick     <= decay_tick;
      cutoff_q <= cutoff;
    end
  end

  // ---------------------------------------------------------------------------
  // Decay pointer
  // ---------------------------------------------------------------------------
  always_comb begin
    decay_warp_next = decay_warp;
    if (tick)
      decay_warp_next = (decay_warp == LWARP_W'(WARPS - 1)) ? '0 : decay_warp + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      decay_warp <= '0;
    else
      decay_warp <= decay_warp_next;
  end

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------
  // The scores of the warp in the VTA read stage and of the next warp to
  // decay are fetched a cycle early, with this edge's messages forwarded,
  // so the arithmetic below starts from registers.
  assign probe_score_next = (hit && (hit_warp == lookup_warp)) ? hit_new
                          : (tick && (decay_warp == lookup_warp)) ? decayed
                          : current(lookup_warp);

  assign decay_score_next = (hit && (hit_warp == decay_warp_next)) ? hit_new
                          : current(decay_warp_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_score <= '0;
      decay_score <= '0;
    end else begin
      probe_score <= probe_score_next;
      decay_score <= decay_score_next;
    end
  end

  // ---------------------------------------------------------------------------
  // New scores
  // ---------------------------------------------------------------------------
  // Decay
  assign decay_floor = decay_score < decay_amount;
  assign decayed     = decay_floor ? '0 : decay_score - decay_amount;

  // Hit alone
  assign plain_sum   = {1'b0, probe_score} + {1'b0, score_inc};
  assign plain_new   = plain_sum[SCORE_W] ? '1 : plain_sum[SCORE_W-1:0];

  // A decay of the probed warp at the same edge is applied before the
  // increment, and both go out as one hit message. The sum is formed in
  // one step to avoid a subtract followed by an add.
  assign both_sum    = {2'b0, decay_score} + {2'b0, score_inc} - {2'b0, decay_amount};
  assign both_new    = decay_floor ? score_inc
                     : (both_sum[SCORE_W] ? '1 : both_sum[SCORE_W-1:0]);

  assign decay_on_hit = tick && (decay_warp == hit_warp);
  assign hit_new      = decay_on_hit ? both_new : plain_new;

  // ---------------------------------------------------------------------------
  // Score messages
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_hit_valid   <= 1'b0;
      score_hit_warp    <= '0;
      score_hit_value   <= '0;
      score_decay_valid <= 1'b0;
      score_decay_warp  <= '0;
      score_decay_value <= '0;
    end else begin
      score_hit_valid   <= hit;
      score_decay_valid <= tick && !(hit && decay_on_hit);
      if (hit) begin
        score_hit_warp  <= hit_warp;
        score_hit_value <= hit_new;
      end
      if (tick) begin
        score_decay_warp  <= decay_warp;
        score_decay_value <= decayed;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Score array
  // ---------------------------------------------------------------------------
  // The array takes each message one edge after it is sent, which keeps the
  // VTA hit off the array's enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score <= '0;
    end else begin
      for (int w = 0; w < WARPS; w++) begin
        if (score_hit_valid && (score_hit_warp == LWARP_W'(w)))
          score[w] <= score_hit_value;
        else if (score_decay_valid && (score_decay_warp == LWARP_W'(w)))
          score[w] <= score_decay_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Throttle mask
  // ---------------------------------------------------------------------------
  for (genvar w = 0; w < WARPS; w++) begin : g_mask

    logic [BUCKET_DELAY-1:0][BUCKET_W-1:0] bucket;

    always_ff @(posedge clk) begin
      if (!rst_n)
        bucket <= '0;
      else
        bucket <= {bucket[BUCKET_DELAY-2:0], score[w][SCORE_W-1:SCORE_W-BUCKET_W]};
    end

    assign throttled_next[w] = bucket[BUCKET_DELAY-1] < cutoff_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        throttled[w] <= 1'b0;
      else
        throttled[w] <= throttled_next[w];
    end

  end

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

  a_one_message_a_warp: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(score_hit_valid && score_decay_valid && (score_hit_warp == score_decay_warp)));

endmodule
