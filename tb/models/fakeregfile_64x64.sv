// =============================================================================
// fakeregfile_64x64.sv  Simulation model of the 64x64 register file macro
// =============================================================================
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in
);

  logic [63:0] mem [64];

  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read in the cycle of a write to the same word returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= 'x;
  end

endmodule
