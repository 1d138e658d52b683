// =============================================================================
// top_regs.sv  Throttle and decay registers
// =============================================================================
module top_regs
  import kalisz_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Register window
  input  logic                            cfg_valid,
  input  logic                            cfg_write,
  input  logic [CFG_ADDR_W-1:0]           cfg_addr,
  input  logic [SUM_W-1:0]                cfg_wdata,
  output logic                            cfg_rvalid,
  output logic [CFG_DATA_W-1:0]           cfg_rdata,

  // Throttle state
  output logic [SUM_W-1:0]                capacity,
  output logic [15:0]                     decay_period,
  input  logic [BUCKET_W-1:0]             cutoff,
  output logic [BUCKET_W-1:0]             read_bucket,
  input  logic [SUM_W-1:0]                read_sum
);

  // Word addresses
  localparam logic [CFG_ADDR_W-1:0] WORD_CAPACITY     = 6'd0;
  localparam logic [CFG_ADDR_W-1:0] WORD_DECAY_PERIOD = 6'd1;
  localparam logic [CFG_ADDR_W-1:0] WORD_CUTOFF       = 6'd2;
  localparam logic [CFG_ADDR_W-1:0] WORD_BUCKET_SUM   = 6'd16;

  localparam logic [SUM_W-1:0]      CAPACITY_RESET    = 16'hFFFF;

  logic                  access_valid;
  logic                  access_write;
  logic [CFG_ADDR_W-1:0] access_addr;
  logic [SUM_W-1:0]      access_wdata;
  logic [CFG_DATA_W-1:0] read_word;

  // The request is registered first because the bucket sum read that
  // follows takes most of a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else begin
      access_valid <= cfg_valid;
      access_write <= cfg_write;
      access_addr  <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  assign read_bucket = access_addr[BUCKET_W-1:0];

  always_comb begin
    read_word = '0;
    if (access_addr == WORD_CAPACITY)
      read_word = CFG_DATA_W'(capacity);
    else if (access_addr == WORD_DECAY_PERIOD)
      read_word = CFG_DATA_W'(decay_period);
    else if (access_addr == WORD_CUTOFF)
      read_word = CFG_DATA_W'(cutoff);
    else if (access_addr[CFG_ADDR_W-1:BUCKET_W] == WORD_BUCKET_SUM[CFG_ADDR_W-1:BUCKET_W])
      read_word = CFG_DATA_W'(read_sum);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capacity     <= CAPACITY_RESET;
      decay_period <= '0;
      cfg_rvalid   <= 1'b0;
      cfg_rdata    <= '0;
    end else begin
      cfg_rvalid <= access_valid;
      if (access_valid)
        cfg_rdata <= read_word;
      if (access_valid && access_write && access_addr == WORD_CAPACITY)
        capacity <= access_wdata;
      if (access_valid && access_write && access_addr == WORD_DECAY_PERIOD)
        decay_period <= access_wdata;
    end
  end

endmodule
