// =============================================================================
// regfile_64x64.sv  64x64 register file wrapper, one read and one write port
// =============================================================================
module regfile_64x64 (
  input  logic        clk,
  input  logic        read,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [5:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wmask_in  (wmask),
    .wdata_in  (wdata)
  );

endmodule
