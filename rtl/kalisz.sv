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

endmodule
