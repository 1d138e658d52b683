// =============================================================================
// quad_warp_buffer.sv  Dispatch register and two-entry warp buffers
// =============================================================================
module quad_warp_buffer
  import kalisz_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Dispatch port
  input  logic                             disp_valid,
  input  logic [LWARP_W-1:0]               disp_warp,
  input  logic [OP_W-1:0]                  disp_op,
  output logic [WARPS-1:0]                 disp_ready,

  // Pop of the issued warp
  input  logic [WARPS-1:0]                 issue,

  // Head operations
  output logic [WARPS-1:0]                 head_valid,
  output logic [WARPS-1:0]                 head_store,
  output logic [WARPS-1:0][REG_W-1:0]      head_reg,
  output logic [WARPS-1:0][LINE_W-1:0]     head_line,
  output logic [WARPS-1:0]                 tail_valid,

  // Head after this edge, if the warp keeps its head
  output logic [WARPS-1:0]                 stay_valid,
  output logic [WARPS-1:0]                 stay_store,
  output logic [WARPS-1:0][REG_W-1:0]      stay_reg,

  // Head after this edge, if the warp issues
  output logic [WARPS-1:0]                 move_valid,
  output logic [WARPS-1:0]                 move_store,
  output logic [WARPS-1:0][REG_W-1:0]      move_reg
);

  logic                                  in_valid;
  logic [LWARP_W-1:0]                    in_warp;
  logic                                  in_store;
  logic [REG_W-1:0]                      in_reg;
  logic [LINE_W-1:0]                     in_line;
  logic [WARPS-1:0]                      in_hit;

  logic [WARPS-1:0]                      offered;
  logic [WARPS-1:0]                      ready_seen;

  logic [WARPS-1:0]                      head_slot;
  logic [WARPS-1:0][1:0]                 slot_store;
  logic [WARPS-1:0][1:0][REG_W-1:0]      slot_reg;
  logic [WARPS-1:0][1:0][LINE_W-1:0]     slot_line;
  logic [WARPS-1:0]                      tail_store;
  logic [WARPS-1:0][REG_W-1:0]           tail_reg;

  // ---------------------------------------------------------------------------
  // Dispatch input register
  // ---------------------------------------------------------------------------
  // The port is registered as offered, together with the ready bits it saw,
  // and the transfer is decided in the next cycle. Only the ready bits keep
  // logic behind the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_warp    <= '0;
      in_store   <= 1'b0;
      in_reg     <= '0;
      in_line    <= '0;
      ready_seen <= '0;
    end else begin
      in_valid   <= disp_valid;
      in_warp    <= disp_warp;
      in_store   <= disp_op[OP_STORE];
      in_reg     <= disp_op[OP_REG_MSB:OP_REG_LSB];
      in_line    <= disp_op[OP_LINE_MSB:OP_LINE_LSB];
      ready_seen <= disp_ready;
    end
  end

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      offered[w] = disp_valid && (disp_warp == LWARP_W'(w));
      in_hit[w]  = in_valid && (in_warp == LWARP_W'(w)) && ready_seen[w];
    end
  end

  // ---------------------------------------------------------------------------
  // Warp buffers
  // ---------------------------------------------------------------------------
  for (genvar w = 0; w < WARPS; w++) begin : g_warp

    logic [1:0] occupancy;
    logic       ready_if_idle;
    logic       ready_if_accept;
    logic       write_slot;

    // Ready bit
    // The occupancy counts the operation in the input register. The offer
    // selects last because it comes straight from the dispatch port.
    assign occupancy       = 2'(head_valid[w]) + 2'(tail_valid[w]) + 2'(in_hit[w]);
    assign ready_if_idle   = issue[w] || (occupancy < 2'd2);
    assign ready_if_accept = !disp_ready[w] ? ready_if_idle
                           : issue[w] ? (occupancy < 2'd2) : (occupancy == 2'd0);

    always_ff @(posedge clk) begin
      if (!rst_n)
        disp_ready[w] <= 1'b0;
      else
        disp_ready[w] <= offered[w] ? ready_if_accept : ready_if_idle;
    end

    // Slot state
    // The two slots form a ring, and a pop only moves the head pointer. The
    // slot written from dispatch does not depend on the pop, so the payload
    // stays off the select path.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[w] <= 1'b0;
        tail_valid[w] <= 1'b0;
        head_slot[w]  <= 1'b0;
      end else if (issue[w]) begin
        head_valid[w] <= tail_valid[w] || in_hit[w];
        tail_valid[w] <= 1'b0;
        head_slot[w]  <= !head_slot[w];
      end else if (in_hit[w]) begin
        head_valid[w] <= 1'b1;
        tail_valid[w] <= head_valid[w];
      end
    end

    // Slot payload
    assign write_slot = head_slot[w] ^ head_valid[w];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_store[w] <= '0;
        slot_reg[w]   <= '0;
        slot_line[w]  <= '0;
      end else if (in_hit[w]) begin
        slot_store[w][write_slot] <= in_store;
        slot_reg[w][write_slot]   <= in_reg;
        slot_line[w][write_slot]  <= in_line;
      end
    end

    assign head_store[w] = slot_store[w][head_slot[w]];
    assign head_reg[w]   = slot_reg[w][head_slot[w]];
    assign head_line[w]  = slot_line[w][head_slot[w]];
    assign tail_store[w] = slot_store[w][!head_slot[w]];
    assign tail_reg[w]   = slot_reg[w][!head_slot[w]];

    // Next head candidates
    assign stay_valid[w] = head_valid[w] || in_hit[w];
    assign stay_store[w] = head_valid[w] ? head_store[w] : in_store;
    assign stay_reg[w]   = head_valid[w] ? head_reg[w]   : in_reg;
    assign move_valid[w] = tail_valid[w] || in_hit[w];
    assign move_store[w] = tail_valid[w] ? tail_store[w] : in_store;
    assign move_reg[w]   = tail_valid[w] ? tail_reg[w]   : in_reg;

  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // The initializers keep the checks off from a random start until rst_n has
  // been low at two edges in a row, since the registered reset copy can show
  // one random low edge before the reset itself. Only assertions read these
  // flags, so synthesis drops them.
  logic reset_low  = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low)
      reset_seen <= 1'b1;
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (in_hit & head_valid & tail_valid) == '0);

  a_pop_valid: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (issue & ~head_valid) == '0);

  a_tail_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (tail_valid & ~head_valid) == '0);

endmodule
