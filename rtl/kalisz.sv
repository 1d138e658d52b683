// =============================================================================
// kalisz.sv  Load scheduler and L1 data cache, top level
// =============================================================================
module kalisz
  import kalisz_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Dispatch, one port a quadrant
  input  logic                    disp0_valid,
  input  logic [LWARP_W-1:0]      disp0_warp,
  input  logic [OP_W-1:0]         disp0_op,
  output logic [WARPS-1:0]        disp0_ready,
  input  logic                    disp1_valid,
  input  logic [LWARP_W-1:0]      disp1_warp,
  input  logic [OP_W-1:0]         disp1_op,
  output logic [WARPS-1:0]        disp1_ready,
  input  logic                    disp2_valid,
  input  logic [LWARP_W-1:0]      disp2_warp,
  input  logic [OP_W-1:0]         disp2_op,
  output logic [WARPS-1:0]        disp2_ready,
  input  logic                    disp3_valid,
  input  logic [LWARP_W-1:0]      disp3_warp,
  input  logic [OP_W-1:0]         disp3_op,
  output logic [WARPS-1:0]        disp3_ready,

  // Line return
  output logic                    ret_valid,
  output logic [WARP_W-1:0]       ret_warp,
  output logic [REG_W-1:0]        ret_reg,
  output logic [LINE_BITS-1:0]    ret_data,

  // L2 request
  output logic                    l2req_valid,
  input  logic                    l2req_ready,
  output logic                    l2req_kind,
  output logic [L2ID_W-1:0]       l2req_id,
  output logic [LINE_W-1:0]       l2req_line,

  // L2 fill
  input  logic                    l2fill_valid,
  output logic                    l2fill_ready,
  input  logic [L2ID_W-1:0]       l2fill_id,
  input  logic [FILL_W-1:0]       l2fill_data,

  // APB
  input  logic                    pclk,
  input  logic                    presetn,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // Scan
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // Register windows in APB address order
  localparam int WINDOW_TOP   = 0;
  localparam int WINDOW_QUAD0 = 1;
  localparam int WINDOW_L1    = QUADS + 1;
  localparam int WINDOWS      = QUADS + 2;

  // Resets
  logic                                   core_rst_n;
  logic                                   apb_rst_n;
  logic                                   apb_active;
  logic [QUADS-1:0]                       quad_rst_n;
  logic                                   l1_rst_n;
  logic                                   core_active;
  logic [QUADS-1:0]                       quad_cfg_ready;
  logic                                   l1_cfg_ready;

  // Quadrant ports
  logic [QUADS-1:0][WARPS-1:0]            quad_disp_ready;
  logic [QUADS-1:0][1:0]                  quad_iss_want;
  logic [QUADS-1:0]                       quad_iss_grant;
  logic [QUADS-1:0]                       quad_iss_valid;
  logic [QUADS-1:0]                       quad_iss_store;
  logic [QUADS-1:0][LWARP_W-1:0]          quad_iss_warp;
  logic [QUADS-1:0][REG_W-1:0]            quad_iss_reg;
  logic [QUADS-1:0][LINE_W-1:0]           quad_iss_line;
  logic [QUADS-1:0]                       quad_score_hit_valid;
  logic [QUADS-1:0][LWARP_W-1:0]          quad_score_hit_warp;
  logic [QUADS-1:0][SCORE_W-1:0]          quad_score_hit_value;
  logic [QUADS-1:0]                       quad_score_decay_valid;
  logic [QUADS-1:0][LWARP_W-1:0]          quad_score_decay_warp;
  logic [QUADS-1:0][SCORE_W-1:0]          quad_score_decay_value;
  logic [QUADS-1:0]                       quad_decay_tick;
  logic [BUCKET_W-1:0]                    cutoff;
  logic [QUADS-1:0][QUAD_CHAINS-1:0]      quad_scan_out;

  // Fan-out to the quadrants
  logic [QUADS-1:0]                       quad_cpl_load_valid;
  logic [LWARP_W-1:0]                     quad_cpl_load_warp;
  logic [REG_W-1:0]                       quad_cpl_load_reg;
  logic [QUADS-1:0]                       quad_cpl_store_valid;
  logic [LWARP_W-1:0]                     quad_cpl_store_warp;
  logic [REG_W-1:0]                       quad_cpl_store_reg;
  logic [QUADS-1:0]                       quad_vta_probe_valid;
  logic [LWARP_W-1:0]                     quad_vta_probe_warp;
  logic [VTAG_LINE_W-1:0]                 quad_vta_probe_line;
  logic [QUADS-1:0]                       quad_vta_ins_valid;
  logic [LWARP_W-1:0]                     quad_vta_ins_warp;
  logic [VTAG_LINE_W-1:0]                 quad_vta_ins_line;

  // L1 ports
  logic                                   req_valid;
  logic                                   req_store;
  logic [WARP_W-1:0]                      req_warp;
  logic [REG_W-1:0]                       req_reg;
  logic [LINE_W-1:0]                      req_line;
  logic                                   req_credit;
  logic                                   l1_ret_valid;
  logic                                   l1_cpl_load_valid;
  logic [WARP_W-1:0]                      l1_cpl_load_warp;
  logic [REG_W-1:0]                       l1_cpl_load_reg;
  logic                                   l1_cpl_store_valid;
  logic [WARP_W-1:0]                      l1_cpl_store_warp;
  logic [REG_W-1:0]                       l1_cpl_store_reg;
  logic                                   l1_vta_probe_valid;
  logic [WARP_W-1:0]                      l1_vta_probe_warp;
  logic [VTAG_LINE_W-1:0]                 l1_vta_probe_line;
  logic                                   l1_vta_ins_valid;
  logic [WARP_W-1:0]                      l1_vta_ins_warp;
  logic [VTAG_LINE_W-1:0]                 l1_vta_ins_line;
  logic                                   l1_l2req_valid;
  logic                                   l1_l2fill_ready;
  logic [L1_CHAINS-1:0]                   l1_scan_out;

  // Register bridge and windows
  logic                                   bridge_req;
  logic [2:0]                             bridge_window;
  logic [CFG_ADDR_W-1:0]                  bridge_addr;
  logic                                   bridge_write;
  logic [CFG_DATA_W-1:0]                  bridge_wdata;
  logic                                   bridge_ack;
  logic [CFG_DATA_W-1:0]                  bridge_rdata;
  logic [WINDOWS-1:0]                     cfg_valid;
  logic                                   cfg_write;
  logic [CFG_ADDR_W-1:0]                  cfg_addr;
  logic [CFG_DATA_W-1:0]                  cfg_wdata;
  logic [WINDOWS-1:0]                     cfg_rvalid;
  logic [WINDOWS-1:0][CFG_DATA_W-1:0]     cfg_rdata;
  logic [SUM_W-1:0]                       capacity;
  logic [15:0]                            decay_period;
  logic [BUCKET_W-1:0]                    read_bucket;
  logic [SUM_W-1:0]                       read_sum;

  logic [TOP_CHAINS+1:0]                  unused_inputs;

  // ===========================================================================
  // Resets and core-active
  // ===========================================================================

  top_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_mode      (scan_mode),
    .quad_cfg_ready (quad_cfg_ready),
    .l1_cfg_ready   (l1_cfg_ready),
    .core_rst_n     (core_rst_n),
    .apb_rst_n      (apb_rst_n),
    .apb_active     (apb_active),
    .quad_rst_n     (quad_rst_n),
    .l1_rst_n       (l1_rst_n),
    .core_active    (core_active)
  );

  // ===========================================================================
  // Quadrants
  // ===========================================================================

  // Core-active closes the valid side of each handshake as well as the ready
  // side, so that an operation held at a port across a reset is taken once.
  assign disp0_ready = quad_disp_ready[0] & {WARPS{core_active}};
  assign disp1_ready = quad_disp_ready[1] & {WARPS{core_active}};
  assign disp2_ready = quad_disp_ready[2] & {WARPS{core_active}};
  assign disp3_ready = quad_disp_ready[3] & {WARPS{core_active}};

  quadrant u_quad0 (
    .clk               (clk),
    .rst_n             (quad_rst_n[0]),
    .disp_valid        (disp0_valid & core_active),
    .disp_warp         (disp0_warp),
    .disp_op           (disp0_op),
    .disp_ready        (quad_disp_ready[0]),
    .iss_want          (quad_iss_want[0]),
    .iss_grant         (quad_iss_grant[0]),
    .iss_valid         (quad_iss_valid[0]),
    .iss_store         (quad_iss_store[0]),
    .iss_warp          (quad_iss_warp[0]),
    .iss_reg           (quad_iss_reg[0]),
    .iss_line          (quad_iss_line[0]),
    .cpl_load_valid    (quad_cpl_load_valid[0]),
    .cpl_load_warp     (quad_cpl_load_warp),
    .cpl_load_reg      (quad_cpl_load_reg),
    .cpl_store_valid   (quad_cpl_store_valid[0]),
    .cpl_store_warp    (quad_cpl_store_warp),
    .cpl_store_reg     (quad_cpl_store_reg),
    .vta_probe_valid   (quad_vta_probe_valid[0]),
    .vta_probe_warp    (quad_vta_probe_warp),
    .vta_probe_line    (quad_vta_probe_line),
    .vta_ins_valid     (quad_vta_ins_valid[0]),
    .vta_ins_warp      (quad_vta_ins_warp),
    .vta_ins_line      (quad_vta_ins_line),
    .score_hit_valid   (quad_score_hit_valid[0]),
    .score_hit_warp    (quad_score_hit_warp[0]),
    .score_hit_value   (quad_score_hit_value[0]),
    .score_decay_valid (quad_score_decay_valid[0]),
    .score_decay_warp  (quad_score_decay_warp[0]),
    .score_decay_value (quad_score_decay_value[0]),
    .decay_tick        (quad_decay_tick[0]),
    .cutoff            (cutoff),
    .cfg_valid         (cfg_valid[WINDOW_QUAD0 + 0]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid[WINDOW_QUAD0 + 0]),
    .cfg_rdata         (cfg_rdata[WINDOW_QUAD0 + 0]),
    .cfg_ready         (quad_cfg_ready[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out          (quad_scan_out[0])
  );

  quadrant u_quad1 (
    .clk               (clk),
    .rst_n             (quad_rst_n[1]),
    .disp_valid        (disp1_valid & core_active),
    .disp_warp         (disp1_warp),
    .disp_op           (disp1_op),
    .disp_ready        (quad_disp_ready[1]),
    .iss_want          (quad_iss_want[1]),
    .iss_grant         (quad_iss_grant[1]),
    .iss_valid         (quad_iss_valid[1]),
    .iss_store         (quad_iss_store[1]),
    .iss_warp          (quad_iss_warp[1]),
    .iss_reg           (quad_iss_reg[1]),
    .iss_line          (quad_iss_line[1]),
    .cpl_load_valid    (quad_cpl_load_valid[1]),
    .cpl_load_warp     (quad_cpl_load_warp),
    .cpl_load_reg      (quad_cpl_load_reg),
    .cpl_store_valid   (quad_cpl_store_valid[1]),
    .cpl_store_warp    (quad_cpl_store_warp),
    .cpl_store_reg     (quad_cpl_store_reg),
    .vta_probe_valid   (quad_vta_probe_valid[1]),
    .vta_probe_warp    (quad_vta_probe_warp),
    .vta_probe_line    (quad_vta_probe_line),
    .vta_ins_valid     (quad_vta_ins_valid[1]),
    .vta_ins_warp      (quad_vta_ins_warp),
    .vta_ins_line      (quad_vta_ins_line),
    .score_hit_valid   (quad_score_hit_valid[1]),
    .score_hit_warp    (quad_score_hit_warp[1]),
    .score_hit_value   (quad_score_hit_value[1]),
    .score_decay_valid (quad_score_decay_valid[1]),
    .score_decay_warp  (quad_score_decay_warp[1]),
    .score_decay_value (quad_score_decay_value[1]),
    .decay_tick        (quad_decay_tick[1]),
    .cutoff            (cutoff),
    .cfg_valid         (cfg_valid[WINDOW_QUAD0 + 1]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid[WINDOW_QUAD0 + 1]),
    .cfg_rdata         (cfg_rdata[WINDOW_QUAD0 + 1]),
    .cfg_ready         (quad_cfg_ready[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out          (quad_scan_out[1])
  );

  quadrant u_quad2 (
    .clk               (clk),
    .rst_n             (quad_rst_n[2]),
    .disp_valid        (disp2_valid & core_active),
    .disp_warp         (disp2_warp),
    .disp_op           (disp2_op),
    .disp_ready        (quad_disp_ready[2]),
    .iss_want          (quad_iss_want[2]),
    .iss_grant         (quad_iss_grant[2]),
    .iss_valid         (quad_iss_valid[2]),
    .iss_store         (quad_iss_store[2]),
    .iss_warp          (quad_iss_warp[2]),
    .iss_reg           (quad_iss_reg[2]),
    .iss_line          (quad_iss_line[2]),
    .cpl_load_valid    (quad_cpl_load_valid[2]),
    .cpl_load_warp     (quad_cpl_load_warp),
    .cpl_load_reg      (quad_cpl_load_reg),
    .cpl_store_valid   (quad_cpl_store_valid[2]),
    .cpl_store_warp    (quad_cpl_store_warp),
    .cpl_store_reg     (quad_cpl_store_reg),
    .vta_probe_valid   (quad_vta_probe_valid[2]),
    .vta_probe_warp    (quad_vta_probe_warp),
    .vta_probe_line    (quad_vta_probe_line),
    .vta_ins_valid     (quad_vta_ins_valid[2]),
    .vta_ins_warp      (quad_vta_ins_warp),
    .vta_ins_line      (quad_vta_ins_line),
    .score_hit_valid   (quad_score_hit_valid[2]),
    .score_hit_warp    (quad_score_hit_warp[2]),
    .score_hit_value   (quad_score_hit_value[2]),
    .score_decay_valid (quad_score_decay_valid[2]),
    .score_decay_warp  (quad_score_decay_warp[2]),
    .score_decay_value (quad_score_decay_value[2]),
    .decay_tick        (quad_decay_tick[2]),
    .cutoff            (cutoff),
    .cfg_valid         (cfg_valid[WINDOW_QUAD0 + 2]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid[WINDOW_QUAD0 + 2]),
    .cfg_rdata         (cfg_rdata[WINDOW_QUAD0 + 2]),
    .cfg_ready         (quad_cfg_ready[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out          (quad_scan_out[2])
  );

  quadrant u_quad3 (
    .clk               (clk),
    .rst_n             (quad_rst_n[3]),
    .disp_valid        (disp3_valid & core_active),
    .disp_warp         (disp3_warp),
    .disp_op           (disp3_op),
    .disp_ready        (quad_disp_ready[3]),
    .iss_want          (quad_iss_want[3]),
    .iss_grant         (quad_iss_grant[3]),
    .iss_valid         (quad_iss_valid[3]),
    .iss_store         (quad_iss_store[3]),
    .iss_warp          (quad_iss_warp[3]),
    .iss_reg           (quad_iss_reg[3]),
    .iss_line          (quad_iss_line[3]),
    .cpl_load_valid    (quad_cpl_load_valid[3]),
    .cpl_load_warp     (quad_cpl_load_warp),
    .cpl_load_reg      (quad_cpl_load_reg),
    .cpl_store_valid   (quad_cpl_store_valid[3]),
    .cpl_store_warp    (quad_cpl_store_warp),
    .cpl_store_reg     (quad_cpl_store_reg),
    .vta_probe_valid   (quad_vta_probe_valid[3]),
    .vta_probe_warp    (quad_vta_probe_warp),
    .vta_probe_line    (quad_vta_probe_line),
    .vta_ins_valid     (quad_vta_ins_valid[3]),
    .vta_ins_warp      (quad_vta_ins_warp),
    .vta_ins_line      (quad_vta_ins_line),
    .score_hit_valid   (quad_score_hit_valid[3]),
    .score_hit_warp    (quad_score_hit_warp[3]),
    .score_hit_value   (quad_score_hit_value[3]),
    .score_decay_valid (quad_score_decay_valid[3]),
    .score_decay_warp  (quad_score_decay_warp[3]),
    .score_decay_value (quad_score_decay_value[3]),
    .decay_tick        (quad_decay_tick[3]),
    .cutoff            (cutoff),
    .cfg_valid         (cfg_valid[WINDOW_QUAD0 + 3]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid[WINDOW_QUAD0 + 3]),
    .cfg_rdata         (cfg_rdata[WINDOW_QUAD0 + 3]),
    .cfg_ready         (quad_cfg_ready[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out          (quad_scan_out[3])
  );

  // ===========================================================================
  // L1 partition
  // ===========================================================================

  l1_cache u_l1 (
    .clk             (clk),
    .rst_n           (l1_rst_n),
    .req_valid       (req_valid),
    .req_store       (req_store),
    .req_warp        (req_warp),
    .req_reg         (req_reg),
    .req_line        (req_line),
    .req_credit      (req_credit),
    .ret_valid       (l1_ret_valid),
    .ret_warp        (ret_warp),
    .ret_reg         (ret_reg),
    .ret_data        (ret_data),
    .cpl_load_valid  (l1_cpl_load_valid),
    .cpl_load_warp   (l1_cpl_load_warp),
    .cpl_load_reg    (l1_cpl_load_reg),
    .cpl_store_valid (l1_cpl_store_valid),
    .cpl_store_warp  (l1_cpl_store_warp),
    .cpl_store_reg   (l1_cpl_store_reg),
    .vta_probe_valid (l1_vta_probe_valid),
    .vta_probe_warp  (l1_vta_probe_warp),
    .vta_probe_line  (l1_vta_probe_line),
    .vta_ins_valid   (l1_vta_ins_valid),
    .vta_ins_warp    (l1_vta_ins_warp),
    .vta_ins_line    (l1_vta_ins_line),
    .l2req_valid     (l1_l2req_valid),
    .l2req_ready     (l2req_ready & core_active),
    .l2req_kind      (l2req_kind),
    .l2req_id        (l2req_id),
    .l2req_line      (l2req_line),
    .l2fill_valid    (l2fill_valid & core_active),
    .l2fill_ready    (l1_l2fill_ready),
    .l2fill_id       (l2fill_id),
    .l2fill_data     (l2fill_data),
    .cfg_valid       (cfg_valid[WINDOW_L1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[WINDOW_L1]),
    .cfg_rdata       (cfg_rdata[WINDOW_L1]),
    .cfg_ready       (l1_cfg_ready),
    .scan_en         (scan_en),
    .scan_in         (scan_in[QUADS*QUAD_CHAINS +: L1_CHAINS]),
    .scan_out        (l1_scan_out)
  );

  assign ret_valid    = l1_ret_valid & core_active;
  assign l2req_valid  = l1_l2req_valid & core_active;
  assign l2fill_ready = l1_l2fill_ready & core_active;

  // ===========================================================================
  // Slot arbiter and request register
  // ===========================================================================

  top_slots u_slots (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .iss_want   (quad_iss_want),
    .iss_grant  (quad_iss_grant),
    .iss_valid  (quad_iss_valid),
    .iss_store  (quad_iss_store),
    .iss_warp   (quad_iss_warp),
    .iss_reg    (quad_iss_reg),
    .iss_line   (quad_iss_line),
    .req_valid  (req_valid),
    .req_store  (req_store),
    .req_warp   (req_warp),
    .req_reg    (req_reg),
    .req_line   (req_line),
    .req_credit (req_credit)
  );

  // ===========================================================================
  // Fan-out from the L1
  // ===========================================================================

  top_fanout u_fanout (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .probe_valid      (l1_vta_probe_valid),
    .probe_warp       (l1_vta_probe_warp),
    .probe_line       (l1_vta_probe_line),
    .ins_valid        (l1_vta_ins_valid),
    .ins_warp         (l1_vta_ins_warp),
    .ins_line         (l1_vta_ins_line),
    .load_valid       (l1_cpl_load_valid),
    .load_warp        (l1_cpl_load_warp),
    .load_reg         (l1_cpl_load_reg),
    .store_valid      (l1_cpl_store_valid),
    .store_warp       (l1_cpl_store_warp),
    .store_reg        (l1_cpl_store_reg),
    .quad_probe_valid (quad_vta_probe_valid),
    .quad_probe_warp  (quad_vta_probe_warp),
    .quad_probe_line  (quad_vta_probe_line),
    .quad_ins_valid   (quad_vta_ins_valid),
    .quad_ins_warp    (quad_vta_ins_warp),
    .quad_ins_line    (quad_vta_ins_line),
    .quad_load_valid  (quad_cpl_load_valid),
    .quad_load_warp   (quad_cpl_load_warp),
    .quad_load_reg    (quad_cpl_load_reg),
    .quad_store_valid (quad_cpl_store_valid),
    .quad_store_warp  (quad_cpl_store_warp),
    .quad_store_reg   (quad_cpl_store_reg)
  );

  // ===========================================================================
  // Throttle and decay
  // ===========================================================================

  top_throttle u_throttle (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .hit_valid   (quad_score_hit_valid),
    .hit_warp    (quad_score_hit_warp),
    .hit_value   (quad_score_hit_value),
    .decay_valid (quad_score_decay_valid),
    .decay_warp  (quad_score_decay_warp),
    .decay_value (quad_score_decay_value),
    .capacity    (capacity),
    .cutoff      (cutoff),
    .read_bucket (read_bucket),
    .read_sum    (read_sum)
  );

  top_decay u_decay (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .period     (decay_period),
    .decay_tick (quad_decay_tick)
  );

  // ===========================================================================
  // Register bridge and top registers
  // ===========================================================================

  top_apb u_apb (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .apb_active    (apb_active),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr[11:2]),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_rst_n    (core_rst_n),
    .bridge_req    (bridge_req),
    .bridge_window (bridge_window),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write),
    .bridge_wdata  (bridge_wdata),
    .bridge_ack    (bridge_ack),
    .bridge_rdata  (bridge_rdata)
  );

  top_cfg u_cfg (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bridge_req    (bridge_req),
    .bridge_window (bridge_window),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write),
    .bridge_wdata  (bridge_wdata),
    .bridge_ack    (bridge_ack),
    .bridge_rdata  (bridge_rdata),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata)
  );

  top_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg_valid    (cfg_valid[WINDOW_TOP]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata[SUM_W-1:0]),
    .cfg_rvalid   (cfg_rvalid[WINDOW_TOP]),
    .cfg_rdata    (cfg_rdata[WINDOW_TOP]),
    .capacity     (capacity),
    .decay_period (decay_period),
    .cutoff       (cutoff),
    .read_bucket  (read_bucket),
    .read_sum     (read_sum)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  // The partitions' chains pass straight to the pins. The top's own chains
  // are inserted and stitched by the flow, so the RTL ties their outputs to 0.
  assign scan_out      = {{TOP_CHAINS{1'b0}}, l1_scan_out, quad_scan_out};
  assign unused_inputs = {apb_paddr[1:0], scan_in[SCAN_CHAINS-1 -: TOP_CHAINS]};

endmodule
