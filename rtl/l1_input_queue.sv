// =============================================================================
// l1_input_queue.sv  Request queue ahead of the tag stage
// =============================================================================
module l1_input_queue
  import kalisz_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                push,
  input  logic                push_store,
  input  logic [WARP_W-1:0]   push_warp,
  input  logic [REG_W-1:0]    push_reg,
  input  logic [LINE_W-1:0]   push_line,

  // Next request for the tag stage, new or waiting
  output logic                head_valid,
  output logic                head_store,
  output logic [WARP_W-1:0]   head_warp,
  output logic [REG_W-1:0]    head_reg,
  output logic [LINE_W-1:0]   head_line,
  input  logic                pop,
  input  logic                pop_sure,

  // Decision on the request in the tag stage
  output logic                tag_queued,
  output logic                tag_retry,
  output logic                tag_conflict,
  output logic                older_waiting,
  input  logic                wait_request,

  output logic                credit
);

  localparam int DEPTH = L1_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);

  // Entries, freed in any order
  logic               entry_store [DEPTH];
  logic [WARP_W-1:0]  entry_warp  [DEPTH];
  logic [REG_W-1:0]   entry_reg   [DEPTH];
  logic [LINE_W-1:0]  entry_line  [DEPTH];
  logic [DEPTH-1:0]   used;
  logic [DEPTH-1:0]   used_next;
  logic [PTR_W-1:0]   free_index;

  // Arrival order of new requests
  logic [PTR_W-1:0]   arrival [DEPTH];
  logic [PTR_W-1:0]   arrival_head;
  logic [PTR_W-1:0]   arrival_tail;
  logic [PTR_W-1:0]   arrival_head_next;
  logic [PTR_W:0]     new_count;
  logic [PTR_W:0]     new_count_next;
  logic               new_valid;
  logic [PTR_W-1:0]   new_index;

  // Issue order of waiting requests
  logic [PTR_W-1:0]   waiters [DEPTH];
  logic [PTR_W-1:0]   wait_head;
  logic [PTR_W-1:0]   wait_tail;
  logic [PTR_W-1:0]   wait_head_next;
  logic [PTR_W:0]     wait_count;
  logic [PTR_W:0]     wait_count_next;
  logic [PTR_W-1:0]   wait_index;
  logic [DEPTH-1:0]   waiting;

  logic               retry;
  logic               retry_ready;
  logic               pop_new;
  logic               pass;
  logic               served;
  logic               enqueue_wait;
  logic               dequeue_wait;
  logic [PTR_W-1:0]   out_index;
  logic [PTR_W-1:0]   new_index_next;
  logic [PTR_W-1:0]   wait_index_next;
  logic               enqueue_first;
  logic               retry_next;
  logic [PTR_W-1:0]   tag_index;
  logic [DEPTH-1:0]   in_tag;
  logic [DEPTH-1:0]   same_line;
  logic [DEPTH-1:0]   held_store;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // The lowest free entry is written in every cycle, so the request port
  // reaches only data inputs. req_valid takes the entry.
  always_comb begin
    free_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!used[i])
        free_index = PTR_W'(i);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_store[i] <= 1'b0;
        entry_warp[i]  <= '0;
        entry_reg[i]   <= '0;
        entry_line[i]  <= '0;
      end else if (!used[i] && free_index == PTR_W'(i)) begin
        entry_store[i] <= push_store;
        entry_warp[i]  <= push_warp;
        entry_reg[i]   <= push_reg;
        entry_line[i]  <= push_line;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request for the tag stage
  // ---------------------------------------------------------------------------
  // New requests go first. The oldest waiting request is tried again only in
  // a cycle without one, so a hit never waits for a retry.
  assign retry_ready = wait_count != '0 && !tag_retry;
  assign retry       = !new_valid && retry_ready;
  assign head_valid  = new_valid || retry_ready;

  // The entry is chosen at the edge before, so the read starts from a
  // register as in a plain FIFO.
  assign retry_next = new_count_next == '0 && wait_count_next != '0 && !(pop && retry);

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_index <= '0;
    else
      out_index <= retry_next ? wait_index_next : new_index_next;
  end

  assign head_store = entry_store[out_index];
  assign head_warp  = entry_warp[out_index];
  assign head_reg   = entry_reg[out_index];
  assign head_line  = entry_line[out_index];

  assign pop_new = pop && !retry;

  // A request sent with room for every outcome, while nothing waits or is
  // still to be decided, cannot wait, so it frees its entry at once.
  assign pass = pop_new && pop_sure && wait_count == '0 && !tag_queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_queued <= 1'b0;
      tag_retry  <= 1'b0;
      tag_index  <= '0;
    end else begin
      tag_queued <= pop && !pass;
      tag_retry  <= pop && retry;
      tag_index  <= out_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------
  assign served       = tag_queued && !wait_request;
  assign enqueue_wait = tag_queued && wait_request && !tag_retry;
  assign dequeue_wait = served && tag_retry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_held
    assign in_tag[i]     = tag_queued && tag_index == PTR_W'(i);
    assign same_line[i]  = entry_line[i] == head_line;
    assign held_store[i] = (waiting[i] || in_tag[i]) && entry_store[i];
    assign used_next[i]  = (used[i] || (push && free_index == PTR_W'(i))) &&
                           !(pass && out_index == PTR_W'(i)) &&
                           !(served && tag_index == PTR_W'(i));
  end

  // Loads behind a held store to their line
  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_conflict <= 1'b0;
    else
      tag_conflict <= pop_new && (held_store & same_line) != '0;
  end

  assign older_waiting = wait_count != '0;

  // ---------------------------------------------------------------------------
  // Orders and occupancy
  // ---------------------------------------------------------------------------
  assign arrival_head_next = arrival_head + PTR_W'(pop_new);
  assign new_count_next    = new_count + (PTR_W+1)'(push) - (PTR_W+1)'(pop_new);
  assign wait_head_next    = wait_head + PTR_W'(dequeue_wait);
  assign wait_count_next   = wait_count + (PTR_W+1)'(enqueue_wait) - (PTR_W+1)'(dequeue_wait);
  assign new_index_next    = (push && arrival_tail == arrival_head_next) ? free_index : arrival[arrival_head_next];
  assign enqueue_first     = enqueue_wait && wait_tail == wait_head_next;
  assign wait_index_next   = enqueue_first ? tag_index : waiters[wait_head_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used         <= '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        arrival[entry] <= '0;
        waiters[entry] <= '0;
      end
      arrival_head <= '0;
      arrival_tail <= '0;
      new_count    <= '0;
      new_valid    <= 1'b0;
      new_index    <= '0;
      wait_head    <= '0;
      wait_tail    <= '0;
      wait_count   <= '0;
      wait_index   <= '0;
      waiting      <= '0;
    end else begin
      used <= used_next;

      if (push) begin
        arrival[arrival_tail] <= free_index;
        arrival_tail          <= arrival_tail + 1'b1;
      end
      arrival_head <= arrival_head_next;
      new_count    <= new_count_next;
      new_valid    <= new_count_next != '0;
      new_index    <= new_index_next;

      if (enqueue_wait) begin
        waiters[wait_tail] <= tag_index;
        wait_tail          <= wait_tail + 1'b1;
        waiting[tag_index] <= 1'b1;
      end
      if (dequeue_wait)
        waiting[tag_index] <= 1'b0;
      wait_head  <= wait_head_next;
      wait_count <= wait_count_next;
      wait_index <= wait_index_next;
    end
  end

  // Credit return
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= 1'b0;
    else
      credit <= pass || served;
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

  no_overflow:     assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && used == '1));
  no_underflow:    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && !head_valid));
  passed_not_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(wait_request && !tag_queued));
  retry_is_oldest: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(tag_retry && tag_index != waiters[wait_head]));
  read_chosen:     assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) out_index == (retry ? wait_index : new_index));
  sent_is_used:    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && !used[out_index]));

endmodule
