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
  output logic               apb_active,
  output logic [QUADS-1:0]   quad_rst_n,
  output logic               l1_rst_n,
  output logic               core_active
);

  logic ports_open;
  logic apb_sampled_rst_n;

  // Synchronizers
  sync_reset u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  // The APB registers take presetn through plain flops, so their reset
  // asserts on a pclk edge too. The bridge registers feed the core side, and
  // an asynchronous assertion could clear some of them at the edge that loads
  // the others.
  sync_bit u_apb_sync (
    .clk      (pclk),
    .async_in (presetn),
    .sync_out (apb_sampled_rst_n)
  );

  // The tester drives the reset pin directly in scan mode
  assign apb_rst_n = scan_mode ? presetn : apb_sampled_rst_n;

  // Only the APB port's handshake outputs see presetn at once
  sync_reset u_port_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .scan_mode   (scan_mode),
    .sync_rst_n  (apb_active)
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
