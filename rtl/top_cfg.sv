// =============================================================================
// top_cfg.sv  Core side of the register bridge, cfg fan-out
// =============================================================================
module top_cfg
  import kalisz_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // APB clock domain, fields held while the request is high
  input  logic                                  bridge_req,
  input  logic [2:0]                            bridge_window,
  input  logic [CFG_ADDR_W-1:0]                 bridge_addr,
  input  logic                                  bridge_write,
  input  logic [CFG_DATA_W-1:0]                 bridge_wdata,
  output logic                                  bridge_ack,
  output logic [CFG_DATA_W-1:0]                 bridge_rdata,

  // Register windows: top, quadrants 0 to 3, L1
  output logic [QUADS+1:0]                      cfg_valid,
  output logic                                  cfg_write,
  output logic [CFG_ADDR_W-1:0]                 cfg_addr,
  output logic [CFG_DATA_W-1:0]                 cfg_wdata,
  input  logic [QUADS+1:0]                      cfg_rvalid,
  input  logic [QUADS+1:0][CFG_DATA_W-1:0]      cfg_rdata
);

  localparam int WINDOWS = QUADS + 2;

  logic                  req;
  logic                  armed;
  logic                  busy;
  logic [WINDOWS-1:0]    target;
  logic                  launch;
  logic [WINDOWS-1:0]    answer;
  logic [CFG_DATA_W-1:0] answer_data;

  sync_bit u_req_sync (
    .clk      (clk),
    .async_in (bridge_req),
    .sync_out (req)
  );

  // A request already high when the core leaves reset is never served. The
  // APB side ends it with PSLVERR, and armed rises only on a sample of the
  // request low.
  assign launch = req && armed && !busy && !bridge_ack;

  assign answer = cfg_rvalid & target;

  always_comb begin
    answer_data = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (target[w])
        answer_data = cfg_rdata[w];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      busy         <= 1'b0;
      target       <= '0;
      cfg_valid    <= '0;
      cfg_write    <= 1'b0;
      cfg_addr     <= '0;
      cfg_wdata    <= '0;
      bridge_ack   <= 1'b0;
    end else begin
      cfg_valid <= '0;
      if (!req)
        armed <= 1'b1;

      // Launch
      if (launch) begin
        busy                     <= 1'b1;
        target                   <= '0;
        target[bridge_window]    <= 1'b1;
        cfg_valid[bridge_window] <= 1'b1;
        cfg_write                <= bridge_write;
        cfg_addr                 <= bridge_addr;
        cfg_wdata                <= bridge_wdata;
      end

      // The partition access always runs to its answer, even when the
      // request has fallen meanwhile, and the acknowledge then drops at once.
      if (busy && answer != '0) begin
        busy         <= 1'b0;
        bridge_ack   <= 1'b1;
      end else if (bridge_ack && !req) begin
        bridge_ack <= 1'b0;
      end
    end
  end

  // Read data has no reset. The APB side can still sample it for two pclk
  // edges after a core reset clears the acknowledge, so it must keep the
  // value that was read.
  always_ff @(posedge clk) begin
    if (busy && answer != '0)
      bridge_rdata <= answer_data;
  end

endmodule
