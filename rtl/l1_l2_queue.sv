// =============================================================================
// l1_l2_queue.sv  L2 request queue and store completions
// =============================================================================
module l1_l2_queue
  import kalisz_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    push,
  input  logic                    push_kind,
  input  logic [L2ID_W-1:0]       push_id,
  input  logic [LINE_W-1:0]       push_line,
  output logic [2:0]              free,

  // Fill ids whose read was accepted this cycle
  output logic                    read_accepted,
  output logic [MSHR_W-1:0]       read_accepted_id,

  output logic                    l2req_valid,
  input  logic                    l2req_ready,
  output logic                    l2req_kind,
  output logic [L2ID_W-1:0]       l2req_id,
  output logic [LINE_W-1:0]       l2req_line,

  output logic                    cpl_store_valid,
  output logic [WARP_W-1:0]       cpl_store_warp,
  output logic [REG_W-1:0]        cpl_store_reg
);

  // The output register is the first of the four entries. The three behind
  // it form a ring.
  localparam int DEPTH   = 4;
  localparam int RING    = DEPTH - 1;
  localparam int ENTRY_W = 1 + L2ID_W + LINE_W;

  logic [ENTRY_W-1:0]   ring [RING];
  logic [1:0]           ring_head;
  logic [1:0]           ring_tail;
  logic [1:0]           ring_count;
  logic                 ring_empty;
  logic [2:0]           used;
  logic [2:0]           used_if_load;
  logic [2:0]           used_if_hold;
  logic                 out_load;
  logic [ENTRY_W-1:0]   push_entry;
  logic [ENTRY_W-1:0]   next_entry;

  assign push_entry = {push_kind, push_id, push_line};
  assign ring_empty = ring_count == '0;

  // ---------------------------------------------------------------------------
  // Queue control
  // ---------------------------------------------------------------------------
  // The output register takes the ring head when it empties, or the new
  // request when the ring is empty. Every next state is prepared for both
  // outcomes, and l2req_ready only selects between them, to keep the port
  // path short.
  assign out_load     = l2req_ready || !l2req_valid;
  assign next_entry   = ring_empty ? push_entry : ring[ring_head];
  assign used_if_load = used + 3'(push) - 3'(l2req_valid);
  assign used_if_hold = used + 3'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_head  <= '0;
      ring_tail  <= '0;
      ring_count <= '0;
      used       <= '0;
      free       <= 3'(DEPTH);
    end else begin
      if (out_load && !ring_empty)
        ring_head <= ring_head == 2'(RING-1) ? '0 : ring_head + 1'b1;
      if (push && !(out_load && ring_empty))
        ring_tail <= ring_tail == 2'(RING-1) ? '0 : ring_tail + 1'b1;
      if (out_load)
        ring_count <= ring_empty ? '0 : ring_count + 2'(push) - 2'd1;
      else
        ring_count <= ring_count + 2'(push);
      used <= out_load ? used_if_load : used_if_hold;
      free <= out_load ? 3'(DEPTH) - used_if_load : 3'(DEPTH) - used_if_hold;
    end
  end

  // A push always writes the tail slot. The slot is free because the head
  // room rule keeps the queue from filling, and the tail only advances when
  // the request stays in the ring.
  for (genvar i = 0; i < RING; i++) begin : g_ring
    always_ff @(posedge clk) begin
      if (!rst_n)
        ring[i] <= '0;
      else if (push && ring_tail == 2'(i))
        ring[i] <= push_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2req_valid <= 1'b0;
      l2req_kind  <= 1'b0;
      l2req_id    <= '0;
      l2req_line  <= '0;
    end else if (out_load) begin
      l2req_valid <= !ring_empty || push;
      {l2req_kind, l2req_id, l2req_line} <= next_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Accepted requests
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_store_valid  <= 1'b0;
      cpl_store_warp   <= '0;
      cpl_store_reg    <= '0;
      read_accepted    <= 1'b0;
      read_accepted_id <= '0;
    end else begin
      cpl_store_valid <= l2req_valid && l2req_ready && l2req_kind;
      read_accepted   <= l2req_valid && l2req_ready && !l2req_kind;
      if (l2req_valid) begin
        cpl_store_warp   <= l2req_id[REG_W +: WARP_W];
        cpl_store_reg    <= l2req_id[REG_W-1:0];
        read_accepted_id <= l2req_id[MSHR_W-1:0];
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

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && used == 3'(DEPTH)));

endmodule
