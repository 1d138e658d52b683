// =============================================================================
// quadrant.sv  Scheduler quadrant of 16 warps
// =============================================================================
// Scan pins and the ignored operation and write-data bits are read by nothing
// verilator lint_off UNUSEDSIGNAL
module quadrant
  import kalisz_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Dispatch
  input  logic                    disp_valid,
  input  logic [LWARP_W-1:0]      disp_warp,
  input  logic [OP_W-1:0]         disp_op,
  output logic [WARPS-1:0]        disp_ready,

  // Issue slots and issued operations
  output logic [1:0]              iss_want,
  input  logic                    iss_grant,
  output logic                    iss_valid,
  output logic                    iss_store,
  output logic [LWARP_W-1:0]      iss_warp,
  output logic [REG_W-1:0]        iss_reg,
  output logic [LINE_W-1:0]       iss_line,

  // Completions
  input  logic                    cpl_load_valid,
  input  logic [LWARP_W-1:0]      cpl_load_warp,
  input  logic [REG_W-1:0]        cpl_load_reg,
  input  logic                    cpl_store_valid,
  input  logic [LWARP_W-1:0]      cpl_store_warp,
  input  logic [REG_W-1:0]        cpl_store_reg,

  // Victim tag array
  input  logic                    vta_probe_valid,
  input  logic [LWARP_W-1:0]      vta_probe_warp,
  input  logic [VTAG_LINE_W-1:0]  vta_probe_line,
  input  logic                    vta_ins_valid,
  input  logic [LWARP_W-1:0]      vta_ins_warp,
  input  logic [VTAG_LINE_W-1:0]  vta_ins_line,

  // Score messages, decay and cutoff
  output logic                    score_hit_valid,
  output logic [LWARP_W-1:0]      score_hit_warp,
  output logic [SCORE_W-1:0]      score_hit_value,
  output logic                    score_decay_valid,
  output logic [LWARP_W-1:0]      score_decay_warp,
  output logic [SCORE_W-1:0]      score_decay_value,
  input  logic                    decay_tick,
  input  logic [BUCKET_W-1:0]     cutoff,

  // Register window
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [CFG_ADDR_W-1:0]   cfg_addr,
  input  logic [CFG_DATA_W-1:0]   cfg_wdata,
  output logic                    cfg_rvalid,
  output logic [CFG_DATA_W-1:0]   cfg_rdata,
  output logic                    cfg_ready,

  // Scan
  input  logic                    scan_en,
  input  logic [QUAD_CHAINS-1:0]  scan_in,
  output logic [QUAD_CHAINS-1:0]  scan_out
);
// verilator lint_on UNUSEDSIGNAL

  logic                             reset_n;

  logic [WARPS-1:0]                 issue;
  logic [WARPS-1:0]                 head_valid;
  logic [WARPS-1:0]                 head_store;
  logic [WARPS-1:0][REG_W-1:0]      head_reg;
  logic [WARPS-1:0][LINE_W-1:0]     head_line;
  logic [WARPS-1:0]                 tail_valid;
  logic [WARPS-1:0]                 stay_valid;
  logic [WARPS-1:0]                 stay_store;
  logic [WARPS-1:0][REG_W-1:0]      stay_reg;
  logic [WARPS-1:0]                 move_valid;
  logic [WARPS-1:0]                 move_store;
  logic [WARPS-1:0][REG_W-1:0]      move_reg;

  logic [WARPS-1:0]                 clear_stay;
  logic [WARPS-1:0]                 clear_move;

  logic [LWARP_W-1:0]               lookup_warp;
  logic                             hit;
  logic [LWARP_W-1:0]               hit_warp;
  logic                             drop;

  logic [SCORE_W-1:0]               score_inc;
  logic [SCORE_W-1:0]               decay_amount;
  logic [WARPS-1:0][SCORE_W-1:0]    score;
  logic [WARPS-1:0]                 throttled;
  logic [WARPS-1:0]                 throttled_next;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // rst_n arrives as a registered copy from the top and lands on this
  // register, which has no reset of its own and drives every synchronous
  // reset below.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Warp buffers
  // ---------------------------------------------------------------------------
  quad_warp_buffer u_buffer (
    .clk        (clk),
    .rst_n      (reset_n),
    .disp_valid (disp_valid),
    .disp_warp  (disp_warp),
    .disp_op    (disp_op),
    .disp_ready (disp_ready),
    .issue      (issue),
    .head_valid (head_valid),
    .head_store (head_store),
    .head_reg   (head_reg),
    .head_line  (head_line),
    .tail_valid (tail_valid),
    .stay_valid (stay_valid),
    .stay_store (stay_store),
    .stay_reg   (stay_reg),
    .move_valid (move_valid),
    .move_store (move_store),
    .move_reg   (move_reg)
  );

  // ---------------------------------------------------------------------------
  // Load scoreboard
  // ---------------------------------------------------------------------------
  quad_scoreboard u_scoreboard (
    .clk             (clk),
    .rst_n           (reset_n),
    .cpl_load_valid  (cpl_load_valid),
    .cpl_load_warp   (cpl_load_warp),
    .cpl_load_reg    (cpl_load_reg),
    .cpl_store_valid (cpl_store_valid),
    .cpl_store_warp  (cpl_store_warp),
    .cpl_store_reg   (cpl_store_reg),
    .issue           (issue),
    .head_reg        (head_reg),
    .stay_reg        (stay_reg),
    .move_reg        (move_reg),
    .clear_stay      (clear_stay),
    .clear_move      (clear_move)
  );

  // ---------------------------------------------------------------------------
  // Issue arbiter
  // ---------------------------------------------------------------------------
  quad_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (reset_n),
    .iss_grant      (iss_grant),
    .iss_want       (iss_want),
    .iss_valid      (iss_valid),
    .iss_store      (iss_store),
    .iss_warp       (iss_warp),
    .iss_reg        (iss_reg),
    .iss_line       (iss_line),
    .head_valid     (head_valid),
    .head_store     (head_store),
    .head_reg       (head_reg),
    .head_line      (head_line),
    .tail_valid     (tail_valid),
    .stay_valid     (stay_valid),
    .stay_store     (stay_store),
    .move_valid     (move_valid),
    .move_store     (move_store),
    .clear_stay     (clear_stay),
    .clear_move     (clear_move),
    .throttled_next (throttled_next),
    .issue          (issue)
  );

  // ---------------------------------------------------------------------------
  // Victim tag array
  // ---------------------------------------------------------------------------
  quad_vta u_vta (
    .clk             (clk),
    .rst_n           (reset_n),
    .vta_probe_valid (vta_probe_valid),
    .vta_probe_warp  (vta_probe_warp),
    .vta_probe_line  (vta_probe_line),
    .vta_ins_valid   (vta_ins_valid),
    .vta_ins_warp    (vta_ins_warp),
    .vta_ins_line    (vta_ins_line),
    .lookup_warp     (lookup_warp),
    .hit             (hit),
    .hit_warp        (hit_warp),
    .drop            (drop),
    .swept           (cfg_ready)
  );

  // ---------------------------------------------------------------------------
  // Scores and throttle mask
  // ---------------------------------------------------------------------------
  quad_scores u_scores (
    .clk               (clk),
    .rst_n             (reset_n),
    .lookup_warp       (lookup_warp),
    .hit               (hit),
    .hit_warp          (hit_warp),
    .score_inc         (score_inc),
    .decay_amount      (decay_amount),
    .score_hit_valid   (score_hit_valid),
    .score_hit_warp    (score_hit_warp),
    .score_hit_value   (score_hit_value),
    .score_decay_valid (score_decay_valid),
    .score_decay_warp  (score_decay_warp),
    .score_decay_value (score_decay_value),
    .decay_tick        (decay_tick),
    .cutoff            (cutoff),
    .score             (score),
    .throttled         (throttled),
    .throttled_next    (throttled_next)
  );

  // ---------------------------------------------------------------------------
  // Register window
  // ---------------------------------------------------------------------------
  quad_regs u_regs (
    .clk          (clk),
    .rst_n        (reset_n),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata[SCORE_W-1:0]),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .score_inc    (score_inc),
    .decay_amount (decay_amount),
    .drop         (drop),
    .throttled    (throttled),
    .score        (score)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are inserted and stitched by the flow.
  assign scan_out = '0;

endmodule
