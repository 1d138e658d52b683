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

  output logic                head_valid,
  output logic                head_store,
  output logic [WARP_W-1:0]   head_warp,
  output logic [REG_W-1:0]    head_reg,
  output logic [LINE_W-1:0]   head_line,
  input  logic                pop,

  output logic                credit
);

  localparam int DEPTH = L1_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W:0]     count;
  logic               full;

  logic               entry_store [DEPTH];
  logic [WARP_W-1:0]  entry_warp  [DEPTH];
  logic [REG_W-1:0]   entry_reg   [DEPTH];
  logic [LINE_W-1:0]  entry_line  [DEPTH];

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // The free entry at the write pointer is written in every cycle, so the
  // request port reaches only data inputs. req_valid moves the pointer.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write_entry;

    assign write_entry = !full && write_ptr == PTR_W'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_store[i] <= 1'b0;
        entry_warp[i]  <= '0;
        entry_reg[i]   <= '0;
        entry_line[i]  <= '0;
      end else if (write_entry) begin
        entry_store[i] <= push_store;
        entry_warp[i]  <= push_warp;
        entry_reg[i]   <= push_reg;
        entry_line[i]  <= push_line;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      count      <= '0;
      full       <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      count      <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
      full       <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop) == (PTR_W+1)'(DEPTH);
      head_valid <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop) != '0;
    end
  end

  // Head
  assign head_store = entry_store[read_ptr];
  assign head_warp  = entry_warp[read_ptr];
  assign head_reg   = entry_reg[read_ptr];
  assign head_line  = entry_line[read_ptr];

  // Credit return
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= 1'b0;
    else
      credit <= pop;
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

  no_overflow:  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && full));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && !head_valid));

endmodule
