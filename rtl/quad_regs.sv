// =============================================================================
// quad_regs.sv  Quadrant register window
// =============================================================================
module quad_regs
  import kalisz_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Register access
  input  logic                             cfg_valid,
  input  logic                             cfg_write,
  input  logic [CFG_ADDR_W-1:0]            cfg_addr,
  input  logic [SCORE_W-1:0]               cfg_wdata,
  output logic                             cfg_rvalid,
  output logic [CFG_DATA_W-1:0]            cfg_rdata,

  // Programmed amounts
  output logic [SCORE_W-1:0]               score_inc,
  output logic [SCORE_W-1:0]               decay_amount,

  // Status
  input  logic                             drop,
  input  logic [WARPS-1:0]                 throttled,
  input  logic [WARPS-1:0][SCORE_W-1:0]    score
);

  // Word addresses
  localparam logic [CFG_ADDR_W-1:0] ADDR_SCORE_INC    = 6'd0;
  localparam logic [CFG_ADDR_W-1:0] ADDR_DECAY_AMOUNT = 6'd1;
  localparam logic [CFG_ADDR_W-1:0] ADDR_VTA_DROPS    = 6'd2;
  localparam logic [CFG_ADDR_W-1:0] ADDR_THROTTLED    = 6'd3;
  localparam logic [CFG_ADDR_W-1:0] ADDR_SCORE        = 6'd16;

  // Reset values
  localparam logic [SCORE_W-1:0]    SCORE_INC_RESET    = 10'd16;
  localparam logic [SCORE_W-1:0]    DECAY_AMOUNT_RESET = 10'd1;

  localparam int DROPS_W = 16;

  logic                        access;
  logic                        write;
  logic [CFG_ADDR_W-1:0]       addr;
  logic [SCORE_W-1:0]          wdata;
  logic [DROPS_W-1:0]          vta_drops;
  logic [CFG_DATA_W-1:0]       read_word;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      write  <= 1'b0;
      addr   <= '0;
      wdata  <= '0;
    end else begin
      access <= cfg_valid;
      write  <= cfg_write;
      addr   <= cfg_addr;
      wdata  <= cfg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Writable registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_inc    <= SCORE_INC_RESET;
      decay_amount <= DECAY_AMOUNT_RESET;
    end else if (access && write) begin
      if (addr == ADDR_SCORE_INC)
        score_inc <= wdata;
      if (addr == ADDR_DECAY_AMOUNT)
        decay_amount <= wdata;
    end
  end

  // A drop at the edge of a clearing write is still counted.
  always_ff @(posedge clk) begin
    if (!rst_n)
      vta_drops <= '0;
    else if (access && write && (addr == ADDR_VTA_DROPS))
      vta_drops <= DROPS_W'(drop);
    else if (drop && (vta_drops != '1))
      vta_drops <= vta_drops + 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    read_word = '0;
    if (addr == ADDR_SCORE_INC)
      read_word = CFG_DATA_W'(score_inc);
    if (addr == ADDR_DECAY_AMOUNT)
      read_word = CFG_DATA_W'(decay_amount);
    if (addr == ADDR_VTA_DROPS)
      read_word = CFG_DATA_W'(vta_drops);
    if (addr == ADDR_THROTTLED)
      read_word = CFG_DATA_W'(throttled);
    for (int w = 0; w < WARPS; w++) begin
      if (addr == ADDR_SCORE + CFG_ADDR_W'(w))
        read_word = CFG_DATA_W'(score[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= access;
      cfg_rdata  <= (access && !write) ? read_word : '0;
    end
  end

endmodule
