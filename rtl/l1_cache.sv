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

endmodule
