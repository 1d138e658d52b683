// =============================================================================
// l1_data_array.sv  Eight data macros in four banks
// =============================================================================
module l1_data_array
  import kalisz_pkg::*;
(
  input  logic                    clk,

  input  logic                    enable,
  input  logic                    write,
  input  logic [7:0]              addr,
  input  logic [LINE_BITS-1:0]    wdata,
  output logic [LINE_BITS-1:0]    rdata
);

  localparam int MACRO_BITS = 128;
  localparam int MACROS     = LINE_BITS / MACRO_BITS;

  // Bank b is macros 2b (bytes 32b to 32b+15) and 2b+1 (bytes 32b+16 to
  // 32b+31). Every access uses all eight, addressed by {set, way}.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_256x128 u_data (
      .clk    (clk),
      .enable (enable),
      .write  (write),
      .addr   (addr),
      .wdata  (wdata[MACRO_BITS*m +: MACRO_BITS]),
      .rdata  (rdata[MACRO_BITS*m +: MACRO_BITS])
    );
  end

endmodule
