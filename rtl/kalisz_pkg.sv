// =============================================================================
// kalisz_pkg.sv  Shared sizes and field positions
// =============================================================================
package kalisz_pkg;

  // Block sizes
  localparam int WARPS      = 16;
  localparam int QUADS      = 4;
  localparam int WARP_W     = 6;
  localparam int LWARP_W    = 4;
  localparam int REG_W      = 6;
  localparam int LINE_W     = 37;
  localparam int ADDR_W     = 44;
  localparam int OP_W       = 56;
  localparam int SCORE_W    = 10;
  localparam int BUCKETS    = 16;
  localparam int BUCKET_W   = 4;
  localparam int SUM_W      = 16;
  localparam int VTAG_LINE_W = 29;

  // Dispatched operation fields
  localparam int OP_LINE_LSB  = 7;
  localparam int OP_LINE_MSB  = 43;
  localparam int OP_REG_LSB   = 44;
  localparam int OP_REG_MSB   = 49;
  localparam int OP_STORE     = 50;

  // L1 partition
  localparam int L1_CREDITS   = 8;
  localparam int MSHRS        = 8;
  localparam int MSHR_W       = 3;
  localparam int L2ID_W       = 12;
  localparam int FILL_W       = 256;
  localparam int LINE_BITS    = 1024;

  // Register windows
  localparam int CFG_ADDR_W   = 6;
  localparam int CFG_DATA_W   = 32;

  // Scan chains
  localparam int QUAD_CHAINS  = 4;
  localparam int L1_CHAINS    = 6;
  localparam int TOP_CHAINS   = 3;
  localparam int SCAN_CHAINS  = QUADS * QUAD_CHAINS + L1_CHAINS + TOP_CHAINS;

endpackage
