// =============================================================================
// l1_cache.sv  L1 data cache partition
// =============================================================================
module l1_cache
  import kalisz_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Requests from the slot arbiter, and credits back
  input  logic                    req_valid,
  input  logic                    req_store,
  input  logic [WARP_W-1:0]       req_warp,
  input  logic [REG_W-1:0]        req_reg,
  input  logic [LINE_W-1:0]       req_line,
  output logic                    req_credit,

  // Line return
  output logic                    ret_valid,
  output logic [WARP_W-1:0]       ret_warp,
  output logic [REG_W-1:0]        ret_reg,
  output logic [LINE_BITS-1:0]    ret_data,

  // Completions
  output logic                    cpl_load_valid,
  output logic [WARP_W-1:0]       cpl_load_warp,
  output logic [REG_W-1:0]        cpl_load_reg,
  output logic                    cpl_store_valid,
  output logic [WARP_W-1:0]       cpl_store_warp,
  output logic [REG_W-1:0]        cpl_store_reg,

  // Victim tag probes and inserts
  output logic                    vta_probe_valid,
  output logic [WARP_W-1:0]       vta_probe_warp,
  output logic [VTAG_LINE_W-1:0]  vta_probe_line,
  output logic                    vta_ins_valid,
  output logic [WARP_W-1:0]       vta_ins_warp,
  output logic [VTAG_LINE_W-1:0]  vta_ins_line,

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
  input  logic [L1_CHAINS-1:0]    scan_in,
  output logic [L1_CHAINS-1:0]    scan_out
);

  localparam int SET_W   = 6;
  localparam int TAG_W   = LINE_W - SET_W;
  localparam int WAYS    = 4;
  localparam int OWNER_W = 28;

  logic                       core_rst_n;

  logic                       head_valid;
  logic                       head_store;
  logic [WARP_W-1:0]          head_warp;
  logic [REG_W-1:0]           head_reg;
  logic [LINE_W-1:0]          head_line;
  logic                       head_pop;
  logic                       head_sure;
  logic                       tag_queued;
  logic                       tag_retry;
  logic                       tag_conflict;
  logic                       older_waiting;
  logic                       tag_wait;

  logic [2:0]                 l2q_free;
  logic                       l2q_push;
  logic                       l2q_push_kind;
  logic [L2ID_W-1:0]          l2q_push_id;
  logic [LINE_W-1:0]          l2q_push_line;
  logic                       read_accepted;
  logic [MSHR_W-1:0]          read_accepted_id;

  logic                       line_ready;
  logic [MSHR_W-1:0]          line_id;
  logic [LINE_BITS-1:0]       line_data;
  logic                       line_release;
  logic [MSHRS-1:0]           fill_due;
  logic                       beat_dropped;

  logic                       tag_read;
  logic [SET_W-1:0]           tag_read_set;
  logic [WAYS-1:0]            tag_read_valid;
  logic [WAYS-1:0][TAG_W-1:0] tag_read_tag;
  logic                       tag_write;
  logic [SET_W-1:0]           tag_write_set;
  logic [WAYS-1:0]            tag_write_ways;
  logic                       tag_write_valid;
  logic [TAG_W-1:0]           tag_write_tag;
  logic                       owner_enable;
  logic                       owner_write;
  logic [SET_W-1:0]           owner_set;
  logic [OWNER_W-1:0]         owner_wdata;
  logic [OWNER_W-1:0]         owner_rdata;
  logic                       sweep_done;

  logic                       data_enable;
  logic                       data_write;
  logic [7:0]                 data_addr;
  logic [LINE_BITS-1:0]       data_rdata;

  logic                       load_return;
  logic                       return_from_staging;
  logic [WARP_W-1:0]          return_warp;
  logic [REG_W-1:0]           return_reg;

  logic                       event_load_hit;
  logic                       event_load_miss;
  logic                       event_store;
  logic                       event_fill;
  logic                       event_eviction;

  // ===========================================================================
  // Reset
  // ===========================================================================
  // rst_n arrives as a registered copy timed as data and lands here first.
  // This register alone has no reset of its own.
  always_ff @(posedge clk)
    core_rst_n <= rst_n;

  // ===========================================================================
  // Input queue
  // ===========================================================================
  l1_input_queue u_input_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .push          (req_valid),
    .push_store    (req_store),
    .push_warp     (req_warp),
    .push_reg      (req_reg),
    .push_line     (req_line),
    .head_valid    (head_valid),
    .head_store    (head_store),
    .head_warp     (head_warp),
    .head_reg      (head_reg),
    .head_line     (head_line),
    .pop           (head_pop),
    .pop_sure      (head_sure),
    .tag_queued    (tag_queued),
    .tag_retry     (tag_retry),
    .tag_conflict  (tag_conflict),
    .older_waiting (older_waiting),
    .wait_request  (tag_wait),
    .credit        (req_credit)
  );

  // ===========================================================================
  // Tags, owners and data
  // ===========================================================================
  l1_tag_array u_tag_array (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tag_read        (tag_read),
    .tag_read_set    (tag_read_set),
    .tag_read_valid  (tag_read_valid),
    .tag_read_tag    (tag_read_tag),
    .tag_write       (tag_write),
    .tag_write_set   (tag_write_set),
    .tag_write_ways  (tag_write_ways),
    .tag_write_valid (tag_write_valid),
    .tag_write_tag   (tag_write_tag),
    .owner_enable    (owner_enable),
    .owner_write     (owner_write),
    .owner_set       (owner_set),
    .owner_wdata     (owner_wdata),
    .owner_rdata     (owner_rdata),
    .sweep_done      (sweep_done)
  );

  assign cfg_ready = sweep_done;

  l1_data_array u_data_array (
    .clk    (clk),
    .enable (data_enable),
    .write  (data_write),
    .addr   (data_addr),
    .wdata  (line_data),
    .rdata  (data_rdata)
  );

  // ===========================================================================
  // Request pipeline
  // ===========================================================================
  l1_pipeline u_pipeline (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .sweep_done          (sweep_done),
    .head_valid          (head_valid),
    .head_store          (head_store),
    .head_warp           (head_warp),
    .head_reg            (head_reg),
    .head_line           (head_line),
    .head_pop            (head_pop),
    .head_sure           (head_sure),
    .tag_queued          (tag_queued),
    .tag_retry           (tag_retry),
    .tag_conflict        (tag_conflict),
    .older_waiting       (older_waiting),
    .tag_wait            (tag_wait),
    .l2q_free            (l2q_free),
    .l2q_push            (l2q_push),
    .l2q_push_kind       (l2q_push_kind),
    .l2q_push_id         (l2q_push_id),
    .l2q_push_line       (l2q_push_line),
    .read_accepted       (read_accepted),
    .read_accepted_id    (read_accepted_id),
    .line_ready          (line_ready),
    .line_id             (line_id),
    .line_release        (line_release),
    .fill_due            (fill_due),
    .tag_read            (tag_read),
    .tag_read_set        (tag_read_set),
    .tag_read_valid      (tag_read_valid),
    .tag_read_tag        (tag_read_tag),
    .tag_write           (tag_write),
    .tag_write_set       (tag_write_set),
    .tag_write_ways      (tag_write_ways),
    .tag_write_valid     (tag_write_valid),
    .tag_write_tag       (tag_write_tag),
    .owner_enable        (owner_enable),
    .owner_write         (owner_write),
    .owner_set           (owner_set),
    .owner_wdata         (owner_wdata),
    .owner_rdata         (owner_rdata),
    .data_enable         (data_enable),
    .data_write          (data_write),
    .data_addr           (data_addr),
    .load_return         (load_return),
    .return_from_staging (return_from_staging),
    .return_warp         (return_warp),
    .return_reg          (return_reg),
    .vta_probe_valid     (vta_probe_valid),
    .vta_probe_warp      (vta_probe_warp),
    .vta_probe_line      (vta_probe_line),
    .vta_ins_valid       (vta_ins_valid),
    .vta_ins_warp        (vta_ins_warp),
    .vta_ins_line        (vta_ins_line),
    .event_load_hit      (event_load_hit),
    .event_load_miss     (event_load_miss),
    .event_store         (event_store),
    .event_fill          (event_fill),
    .event_eviction      (event_eviction)
  );

  // ===========================================================================
  // Line return
  // ===========================================================================
  l1_return u_return (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .load_return    (load_return),
    .from_staging   (return_from_staging),
    .load_warp      (return_warp),
    .load_reg       (return_reg),
    .bank_data      (data_rdata),
    .staged_data    (line_data),
    .ret_valid      (ret_valid),
    .ret_warp       (ret_warp),
    .ret_reg        (ret_reg),
    .ret_data       (ret_data),
    .cpl_load_valid (cpl_load_valid),
    .cpl_load_warp  (cpl_load_warp),
    .cpl_load_reg   (cpl_load_reg)
  );

  // ===========================================================================
  // L2 request and fill
  // ===========================================================================
  l1_l2_queue u_l2_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .push             (l2q_push),
    .push_kind        (l2q_push_kind),
    .push_id          (l2q_push_id),
    .push_line        (l2q_push_line),
    .free             (l2q_free),
    .read_accepted    (read_accepted),
    .read_accepted_id (read_accepted_id),
    .l2req_valid      (l2req_valid),
    .l2req_ready      (l2req_ready),
    .l2req_kind       (l2req_kind),
    .l2req_id         (l2req_id),
    .l2req_line       (l2req_line),
    .cpl_store_valid  (cpl_store_valid),
    .cpl_store_warp   (cpl_store_warp),
    .cpl_store_reg    (cpl_store_reg)
  );

  l1_fill_buffer u_fill_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .l2fill_valid (l2fill_valid),
    .l2fill_ready (l2fill_ready),
    .l2fill_id    (l2fill_id),
    .l2fill_data  (l2fill_data),
    .fill_due     (fill_due),
    .line_ready   (line_ready),
    .line_id      (line_id),
    .line_data    (line_data),
    .line_release (line_release),
    .beat_dropped (beat_dropped)
  );

  // ===========================================================================
  // Register window
  // ===========================================================================
  l1_registers u_registers (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .load_hit   (event_load_hit),
    .load_miss  (event_load_miss),
    .store      (event_store),
    .fill       (event_fill),
    .eviction   (event_eviction),
    .fill_drop  (beat_dropped)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================
  // Chains are inserted and stitched by the flow. The write data of the
  // register window is unused, because a write of any value clears a counter.
  assign scan_out = '0;

  logic unused;
  assign unused = ^{scan_en, scan_in, cfg_wdata};

endmodule
