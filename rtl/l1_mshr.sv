// =============================================================================
// l1_mshr.sv  Miss entries with merge lists
// =============================================================================
module l1_mshr
  import kalisz_pkg::*;
#(
  localparam int PLACES  = 4,
  localparam int COUNT_W = 3
)
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Search against the input queue head
  input  logic [LINE_W-1:0]             search_line,
  output logic [MSHRS-1:0]              search_match,

  // Table state
  output logic [MSHRS-1:0]              live,
  output logic [MSHRS-1:0]              stale,
  output logic [MSHRS-1:0]              fill_due,
  output logic [COUNT_W-1:0]            joined [MSHRS],
  output logic [LINE_W-1:0]             line [MSHRS],
  output logic [WARP_W-1:0]             list_warp [MSHRS][PLACES],
  output logic [REG_W-1:0]              list_reg [MSHRS][PLACES],

  // State after this edge's writes
  output logic [MSHRS-1:0]              stale_next,
  output logic [COUNT_W-1:0]            joined_next [MSHRS],

  // Allocation takes the lowest free entry
  output logic [MSHR_W-1:0]             free_entry,
  output logic [MSHR_W:0]               free_count,
  input  logic                          allocate,
  input  logic [LINE_W-1:0]             allocate_line,

  // Writes of the request entering the data stage
  input  logic                          merge,
  input  logic [MSHR_W-1:0]             merge_entry,
  input  logic                          mark_stale,
  input  logic [MSHR_W-1:0]             stale_entry,
  input  logic [WARP_W-1:0]             load_warp,
  input  logic [REG_W-1:0]              load_reg,

  // L2 read accepted, and entry freed by its last fill operation
  input  logic                          read_accepted,
  input  logic [MSHR_W-1:0]             read_entry,
  input  logic                          release_entry,
  input  logic [MSHR_W-1:0]             released_entry
);

  logic [MSHRS-1:0]   sent;
  logic [MSHRS-1:0]   allocate_at;
  logic [MSHRS-1:0]   merge_at;

  // ---------------------------------------------------------------------------
  // Search
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < MSHRS; e++) begin : g_search
    assign search_match[e] = live[e] && line[e] == search_line;
  end

  // ---------------------------------------------------------------------------
  // Free entries
  // ---------------------------------------------------------------------------
  always_comb begin
    free_entry = '0;
    free_count = '0;
    for (int e = MSHRS - 1; e >= 0; e--) begin
      if (!live[e])
        free_entry = MSHR_W'(e);
    end
    for (int e = 0; e < MSHRS; e++)
      free_count = free_count + (MSHR_W+1)'(!live[e]);
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < MSHRS; e++) begin : g_entry
    assign allocate_at[e]    = allocate && free_entry == MSHR_W'(e);
    assign merge_at[e]       = merge && merge_entry == MSHR_W'(e);
    assign stale_next[e]     = allocate_at[e] ? 1'b0 : stale[e] || (mark_stale && stale_entry == MSHR_W'(e));
    assign joined_next[e]    = allocate_at[e] ? COUNT_W'(1) : joined[e] + COUNT_W'(merge_at[e]);
    assign fill_due[e]       = live[e] && sent[e];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live[e]   <= 1'b0;
        stale[e]  <= 1'b0;
        sent[e]   <= 1'b0;
        joined[e] <= '0;
        line[e]   <= '0;
      end else begin
        if (allocate_at[e])
          live[e] <= 1'b1;
        else if (release_entry && released_entry == MSHR_W'(e))
          live[e] <= 1'b0;
        if (allocate_at[e])
          sent[e] <= 1'b0;
        else if (read_accepted && read_entry == MSHR_W'(e))
          sent[e] <= 1'b1;
        if (allocate_at[e])
          line[e] <= allocate_line;
        stale[e]  <= stale_next[e];
        joined[e] <= joined_next[e];
      end
    end

    // Merge list, in joining order
    for (genvar p = 0; p < PLACES; p++) begin : g_place
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          list_warp[e][p] <= '0;
          list_reg[e][p]  <= '0;
        end else if ((allocate_at[e] && p == 0) || (merge_at[e] && joined[e] == COUNT_W'(p))) begin
          list_warp[e][p] <= load_warp;
          list_reg[e][p]  <= load_reg;
        end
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

  no_miss_without_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(allocate && free_count == '0));
  no_list_overflow:      assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(merge && joined[merge_entry] == COUNT_W'(PLACES)));
  no_merge_into_free:    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(merge && !live[merge_entry]));
  no_stale_mark_on_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(mark_stale && !live[stale_entry]));
  no_merge_as_freed:     assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(merge && release_entry && merge_entry == released_entry));
  no_second_read:        assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(read_accepted && (!live[read_entry] || sent[read_entry])));

endmodule
