// =============================================================================
// top_reset.sv  Reset synchronizers, partition resets and core-active
// =============================================================================
module top_reset
  import kalisz_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pclk,
  input  logic               presetn,
  input  logic               scan_mode,

  input  logic [QUADS-1:0]   quad_cfg_ready,
  input  logic               l1_cfg_ready,

  output logic               core_rst_n,
  output logic               apb_rst_n,
  output logic [QUADS-1:0]   quad_rst_n,
  output logic               l1_rst_n,
  output logic               core_active
);

  logic ports_open;

  // Synchronizers
  sync_reset u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  sync_reset u_apb_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .scan_mode   (scan_mode),
    .sync_rst_n  (apb_rst_n)
  );

  // Partition reset copies
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      quad_rst_n <= '0;
      l1_rst_n   <= 1'b0;
    end else begin
      quad_rst_n <= '1;
      l1_rst_n   <= 1'b1;
    end
  end

  // Ports open once every partition has swept its macros
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      ports_open <= 1'b0;
    else
      ports_open <= &{quad_cfg_ready, l1_cfg_ready};
  end

  // The synchronizer output clears asynchronously, so the ports close at the
  // instant rst_n falls and not at the next edge.
  assign core_active = core_rst_n & ports_open;

endmodule
