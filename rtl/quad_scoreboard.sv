// =============================================================================
// quad_scoreboard.sv  Per-warp reserved registers of issued operations
// =============================================================================
module quad_scoreboard
  import kalisz_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Completions
  input  logic                             cpl_load_valid,
  input  logic [LWARP_W-1:0]               cpl_load_warp,
  input  logic [REG_W-1:0]                 cpl_load_reg,
  input  logic                             cpl_store_valid,
  input  logic [LWARP_W-1:0]               cpl_store_warp,
  input  logic [REG_W-1:0]                 cpl_store_reg,

  // Issued operation
  input  logic [WARPS-1:0]                 issue,
  input  logic [WARPS-1:0][REG_W-1:0]      head_reg,

  // Candidate heads after this edge
  input  logic [WARPS-1:0][REG_W-1:0]      stay_reg,
  input  logic [WARPS-1:0][REG_W-1:0]      move_reg,

  // Head after this edge may issue as far as the scoreboard goes
  output logic [WARPS-1:0]                 clear_stay,
  output logic [WARPS-1:0]                 clear_move
);

  localparam int ENTRIES = 4;

  logic                                       load_valid;
  logic [LWARP_W-1:0]                         load_warp;
  logic [REG_W-1:0]                           load_reg;
  logic                                       store_valid;
  logic [LWARP_W-1:0]                         store_warp;
  logic [REG_W-1:0]                           store_reg;

  logic [WARPS-1:0][ENTRIES-1:0]              entry_valid;
  logic [WARPS-1:0][ENTRIES-1:0]              load_match;
  logic [WARPS-1:0][ENTRIES-1:0]              store_match;
  logic [WARPS-1:0]                           full;

  function automatic int count(input logic [ENTRIES-1:0] bits);
    count = 0;
    for (int e = 0; e < ENTRIES; e++)
      count = count + int'(bits[e]);
  endfunction

  // ---------------------------------------------------------------------------
  // Completion input registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid  <= 1'b0;
      load_warp   <= '0;
      load_reg    <= '0;
      store_valid <= 1'b0;
      store_warp  <= '0;
      store_reg   <= '0;
    end else begin
      load_valid  <= cpl_load_valid;
      load_warp   <= cpl_load_warp;
      load_reg    <= cpl_load_reg;
      store_valid <= cpl_store_valid;
      store_warp  <= cpl_store_warp;
      store_reg   <= cpl_store_reg;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar w = 0; w < WARPS; w++) begin : g_warp

    logic [ENTRIES-1:0]              kept;
    logic [ENTRIES-1:0]              insert;
    logic [ENTRIES-1:0]              stay_match;
    logic [ENTRIES-1:0]              move_match;
    logic [ENTRIES-1:0][REG_W-1:0]   entry_reg;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry

      // Release
      assign load_match[w][e]  = entry_valid[w][e] && load_valid
                                 && (load_warp == LWARP_W'(w)) && (load_reg == entry_reg[e]);
      assign store_match[w][e] = entry_valid[w][e] && store_valid
                                 && (store_warp == LWARP_W'(w)) && (store_reg == entry_reg[e]);
      assign kept[e]           = entry_valid[w][e] && !load_match[w][e] && !store_match[w][e];

      // Insert into the lowest free entry
      assign insert[e] = issue[w] && !entry_valid[w][e]
                         && ((entry_valid[w] | ~ENTRIES'((1 << e) - 1)) == '1);

      // A free entry follows its warp's head register, so that only the
      // valid bit waits for the select.
      always_ff @(posedge clk) begin
        if (!rst_n)
          entry_reg[e] <= '0;
        else if (!entry_valid[w][e])
          entry_reg[e] <= head_reg[w];
      end

      assign stay_match[e] = kept[e] && (entry_reg[e] == stay_reg[w]);
      assign move_match[e] = kept[e] && (entry_reg[e] == move_reg[w]);

    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        entry_valid[w] <= '0;
      else
        entry_valid[w] <= kept | insert;
    end

    assign full[w] = &entry_valid[w];

    // Clear terms for the next select
    // Both outcomes of the select are prepared against the entries that
    // survive this edge, so the select only steers the result.
    assign clear_stay[w] = (stay_match == '0) && (count(kept) < ENTRIES);
    assign clear_move[w] = (move_match == '0) && (move_reg[w] != head_reg[w])
                           && (count(kept) < ENTRIES - 1);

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

  a_insert_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (issue & full) == '0);

  a_load_release: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !load_valid || ($countones(load_match) == 1));

  a_store_release: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !store_valid || ($countones(store_match) == 1));

endmodule
