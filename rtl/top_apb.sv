// =============================================================================
// top_apb.sv  APB side of the register bridge
// =============================================================================
module top_apb
  import kalisz_pkg::*;
(
  input  logic                    pclk,
  input  logic                    rst_n,
  input  logic                    apb_active,

  // APB
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:2]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // Core clock domain
  input  logic                    core_rst_n,
  output logic                    bridge_req,
  output logic [2:0]              bridge_window,
  output logic [CFG_ADDR_W-1:0]   bridge_addr,
  output logic                    bridge_write,
  output logic [CFG_DATA_W-1:0]   bridge_wdata,
  input  logic                    bridge_ack,
  input  logic [CFG_DATA_W-1:0]   bridge_rdata
);

  // Top, four quadrants and the L1
  localparam int WINDOWS = QUADS + 2;

  logic ack;
  logic core_up;
  logic respond;
  logic start;
  logic window_ok;
  logic pready;
  logic pslverr;

  // Synchronizers
  sync_bit u_ack_sync (
    .clk      (pclk),
    .async_in (bridge_ack),
    .sync_out (ack)
  );

  // The core counts as up only once it has been sampled up, also right after
  // an APB reset, so no transfer starts on a stale view of the core reset.
  sync_bit u_core_sync (
    .clk      (pclk),
    .async_in (core_rst_n),
    .sync_out (core_up)
  );

  // A transfer starts in its setup phase unless the core side still holds
  // the acknowledge of an earlier one, as it can after an APB reset.
  assign start     = !bridge_req && !respond && apb_psel && !pready && !ack;
  assign window_ok = apb_paddr[11:8] < 4'(WINDOWS);

  // The registers take the APB reset up to three edges after presetn falls,
  // so apb_active, which falls at once, holds the handshake outputs low.
  assign apb_pready  = pready  & apb_active;
  assign apb_pslverr = pslverr & apb_active;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      bridge_req    <= 1'b0;
      bridge_window <= '0;
      bridge_addr   <= '0;
      bridge_write  <= 1'b0;
      bridge_wdata  <= '0;
      respond       <= 1'b0;
      apb_prdata    <= '0;
      pready        <= 1'b0;
      pslverr       <= 1'b0;
    end else begin
      pready <= 1'b0;

      // Waiting for the core side. The acknowledge wins over a core reset seen
      // in the same cycle, because the reset clears whatever the access did.
      if (bridge_req) begin
        if (ack) begin
          bridge_req  <= 1'b0;
          respond     <= 1'b1;
          apb_prdata  <= bridge_write ? '0 : bridge_rdata;
          pslverr     <= 1'b0;
        end else if (!core_up) begin
          bridge_req  <= 1'b0;
          respond     <= 1'b1;
          apb_prdata  <= '0;
          pslverr     <= 1'b1;
        end

      // Completion in the access phase
      end else if (respond) begin
        if (apb_psel && apb_penable) begin
          respond    <= 1'b0;
          pready     <= 1'b1;
        end

      // New transfer
      end else if (start) begin
        if (window_ok && core_up) begin
          bridge_req    <= 1'b1;
          bridge_window <= apb_paddr[10:8];
          bridge_addr   <= apb_paddr[7:2];
          bridge_write  <= apb_pwrite;
          bridge_wdata  <= apb_pwdata;
        end else begin
          respond     <= 1'b1;
          apb_prdata  <= '0;
          pslverr     <= 1'b1;
        end
      end
    end
  end

endmodule
