// =============================================================================
// l1_registers.sv  L1 register window and event counters
// =============================================================================
module l1_registers
  import kalisz_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [CFG_ADDR_W-1:0]   cfg_addr,
  output logic                    cfg_rvalid,
  output logic [CFG_DATA_W-1:0]   cfg_rdata,

  input  logic                    load_hit,
  input  logic                    load_miss,
  input  logic                    store,
  input  logic                    fill,
  input  logic                    eviction,
  input  logic                    fill_drop
);

  localparam int COUNTERS = 6;

  logic                     access_valid;
  logic                     access_write;
  logic [CFG_ADDR_W-1:0]    access_addr;
  logic [COUNTERS-1:0]      event_pulse;
  logic [CFG_DATA_W-1:0]    counter [COUNTERS];

  // ---------------------------------------------------------------------------
  // Access input registers
  // ---------------------------------------------------------------------------
  // Write data is not kept, because a write of any value clears a counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
    end else begin
      access_valid <= cfg_valid;
      access_write <= cfg_write;
      access_addr  <= cfg_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // Word  Name
  // 0     LOAD_HITS
  // 1     LOAD_MISSES
  // 2     STORES
  // 3     FILLS
  // 4     EVICTIONS
  // 5     FILL_DROPS
  assign event_pulse = {fill_drop, eviction, fill, store, load_miss, load_hit};

  // A clear wins over an event in the same cycle.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n)
        counter[i] <= '0;
      else if (access_valid && access_write && access_addr == CFG_ADDR_W'(i))
        counter[i] <= '0;
      else if (event_pulse[i] && counter[i] != '1)
        counter[i] <= counter[i] + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= access_valid;
      if (access_valid && !access_write && access_addr < CFG_ADDR_W'(COUNTERS))
        cfg_rdata <= counter[access_addr[2:0]];
      else
        cfg_rdata <= '0;
    end
  end

endmodule
