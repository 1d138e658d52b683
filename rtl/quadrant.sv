// =============================================================================
// quadrant.sv  Scheduler quadrant of 16 warps
// =============================================================================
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
  output logic                    iss_want,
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

endmodule
