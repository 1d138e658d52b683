// =============================================================================
// top_slots.sv  Issue slot arbiter, L1 credits and request register
// =============================================================================
module top_slots
  import kalisz_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Quadrant issue ports
  input  logic [QUADS-1:0][1:0]           iss_want,
  output logic [QUADS-1:0]                iss_grant,
  input  logic [QUADS-1:0]                iss_valid,
  input  logic [QUADS-1:0]                iss_store,
  input  logic [QUADS-1:0][LWARP_W-1:0]   iss_warp,
  input  logic [QUADS-1:0][REG_W-1:0]     iss_reg,
  input  logic [QUADS-1:0][LINE_W-1:0]    iss_line,

  // L1 request port
  output logic                            req_valid,
  output logic                            req_store,
  output logic [WARP_W-1:0]               req_warp,
  output logic [REG_W-1:0]                req_reg,
  output logic [LINE_W-1:0]               req_line,
  input  logic                            req_credit
);

  localparam int QUAD_W   = $clog2(QUADS);
  localparam int CREDIT_W = $clog2(L1_CREDITS + 1);

  logic [CREDIT_W-1:0] credits;
  logic [QUAD_W-1:0]   last_grant;
  logic [QUADS-1:0]    slot_select;
  logic [QUADS-1:0]    slot_issue;

  logic [QUADS-1:0]    wants;
  logic                grant_found;
  logic                grant;
  logic [QUAD_W-1:0]   grant_index;
  logic [QUAD_W-1:0]   candidate;
  logic [QUADS-1:0]    issued;
  logic                slot_unused;
  logic [QUAD_W-1:0]   issue_index;
  logic [CREDIT_W:0]   credits_next;

  // ---------------------------------------------------------------------------
  // Slot grant
  // ---------------------------------------------------------------------------

  // A quadrant's count leaves out what it issued at the last edge, but still
  // holds the operations that its two slots in flight will take.
  for (genvar q = 0; q < QUADS; q++) begin : g_wants
    assign wants[q] = iss_want[q] > 2'(iss_grant[q]) + 2'(slot_select[q]);
  end

  // Round robin from the quadrant after the last grant
  always_comb begin
    grant_found = 1'b0;
    grant_index = last_grant;
    candidate   = last_grant;
    for (int offset = 1; offset <= QUADS; offset++) begin
      candidate = last_grant + QUAD_W'(offset);
      if (!grant_found && wants[candidate]) begin
        grant_found = 1'b1;
        grant_index = candidate;
      end
    end
  end

  assign grant = grant_found && credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_grant  <= '0;
      last_grant <= '0;
    end else begin
      iss_grant <= '0;
      if (grant) begin
        iss_grant[grant_index] <= 1'b1;
        last_grant             <= grant_index;
      end
    end
  end

  // Slot owner at the quadrant's select and issue edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_select <= '0;
      slot_issue  <= '0;
    end else begin
      slot_select <= iss_grant;
      slot_issue  <= slot_select;
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // A grant takes a credit. It comes back from the L1 when the request leaves
  // the input queue, or at the request register when the slot went unused.
  assign issued      = iss_valid & slot_issue;
  assign slot_unused = (slot_issue != '0) && (issued == '0);

  always_comb begin
    credits_next = {1'b0, credits};
    if (grant)
      credits_next = credits_next - 1'b1;
    if (req_credit)
      credits_next = credits_next + 1'b1;
    if (slot_unused)
      credits_next = credits_next + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_W'(L1_CREDITS);
    else
      credits <= credits_next[CREDIT_W-1:0];
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  always_comb begin
    issue_index = '0;
    for (int q = 0; q < QUADS; q++) begin
      if (slot_issue[q])
        issue_index = QUAD_W'(q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_store <= 1'b0;
      req_warp  <= '0;
      req_reg   <= '0;
      req_line  <= '0;
    end else begin
      req_valid <= issued != '0;
      if (issued != '0) begin
        req_store <= iss_store[issue_index];
        req_warp  <= {issue_index, iss_warp[issue_index]};
        req_reg   <= iss_reg[issue_index];
        req_line  <= iss_line[issue_index];
      end
    end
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

  a_credits_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    credits_next <= (CREDIT_W + 1)'(L1_CREDITS));

  a_one_grant: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $countones(iss_grant) <= 1);

  a_issue_in_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (iss_valid & ~slot_issue) == '0);

  // A new grant and the slots still ahead of its quadrant's issue edge
  // never outnumber the count that the grant was made on
  logic [QUADS-1:0][1:0] want_seen;

  always_ff @(posedge clk)
    want_seen <= iss_want;

  for (genvar q = 0; q < QUADS; q++) begin : g_slot_checks
    a_slots_counted: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !iss_grant[q] || int'(want_seen[q]) >= int'(iss_grant[q]) + int'(slot_select[q]) + int'(slot_issue[q]));
  end

endmodule
