// =============================================================================
// top_fanout.sv  Probe, insert and completion fan-out to quadrants
// =============================================================================
module top_fanout
  import kalisz_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // From the L1, block-wide warps
  input  logic                        probe_valid,
  input  logic [WARP_W-1:0]           probe_warp,
  input  logic [VTAG_LINE_W-1:0]      probe_line,
  input  logic                        ins_valid,
  input  logic [WARP_W-1:0]           ins_warp,
  input  logic [VTAG_LINE_W-1:0]      ins_line,
  input  logic                        load_valid,
  input  logic [WARP_W-1:0]           load_warp,
  input  logic [REG_W-1:0]            load_reg,
  input  logic                        store_valid,
  input  logic [WARP_W-1:0]           store_warp,
  input  logic [REG_W-1:0]            store_reg,

  // To the quadrants, one valid each and shared fields
  output logic [QUADS-1:0]            quad_probe_valid,
  output logic [LWARP_W-1:0]          quad_probe_warp,
  output logic [VTAG_LINE_W-1:0]      quad_probe_line,
  output logic [QUADS-1:0]            quad_ins_valid,
  output logic [LWARP_W-1:0]          quad_ins_warp,
  output logic [VTAG_LINE_W-1:0]      quad_ins_line,
  output logic [QUADS-1:0]            quad_load_valid,
  output logic [LWARP_W-1:0]          quad_load_warp,
  output logic [REG_W-1:0]            quad_load_reg,
  output logic [QUADS-1:0]            quad_store_valid,
  output logic [LWARP_W-1:0]          quad_store_warp,
  output logic [REG_W-1:0]            quad_store_reg
);

  function automatic logic [QUADS-1:0] quad_valid(logic valid, logic [WARP_W-LWARP_W-1:0] quad);
    quad_valid       = '0;
    quad_valid[quad] = valid;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_probe_valid <= '0;
      quad_probe_warp  <= '0;
      quad_probe_line  <= '0;
      quad_ins_valid   <= '0;
      quad_ins_warp    <= '0;
      quad_ins_line    <= '0;
      quad_load_valid  <= '0;
      quad_load_warp   <= '0;
      quad_load_reg    <= '0;
      quad_store_valid <= '0;
      quad_store_warp  <= '0;
      quad_store_reg   <= '0;
    end else begin
      quad_probe_valid <= quad_valid(probe_valid, probe_warp[WARP_W-1:LWARP_W]);
      quad_probe_warp  <= probe_warp[LWARP_W-1:0];
      quad_probe_line  <= probe_line;
      quad_ins_valid   <= quad_valid(ins_valid, ins_warp[WARP_W-1:LWARP_W]);
      quad_ins_warp    <= ins_warp[LWARP_W-1:0];
      quad_ins_line    <= ins_line;
      quad_load_valid  <= quad_valid(load_valid, load_warp[WARP_W-1:LWARP_W]);
      quad_load_warp   <= load_warp[LWARP_W-1:0];
      quad_load_reg    <= load_reg;
      quad_store_valid <= quad_valid(store_valid, store_warp[WARP_W-1:LWARP_W]);
      quad_store_warp  <= store_warp[LWARP_W-1:0];
      quad_store_reg   <= store_reg;
    end
  end

endmodule
