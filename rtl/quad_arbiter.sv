// =============================================================================
// quad_arbiter.sv  Age-matrix issue select and issue register
// =============================================================================
module quad_arbiter
  import kalisz_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Issue slots and issued operations
  input  logic                             iss_grant,
  output logic [1:0]                       iss_want,
  output logic                             iss_valid,
  output logic                             iss_store,
  output logic [LWARP_W-1:0]               iss_warp,
  output logic [REG_W-1:0]                 iss_reg,
  output logic [LINE_W-1:0]                iss_line,

  // Head operations
  input  logic [WARPS-1:0]                 head_valid,
  input  logic [WARPS-1:0]                 head_store,
  input  logic [WARPS-1:0][REG_W-1:0]      head_reg,
  input  logic [WARPS-1:0][LINE_W-1:0]     head_line,
  input  logic [WARPS-1:0]                 tail_valid,

  // Eligibility of the head after this edge
  input  logic [WARPS-1:0]                 stay_valid,
  input  logic [WARPS-1:0]                 stay_store,
  input  logic [WARPS-1:0]                 move_valid,
  input  logic [WARPS-1:0]                 move_store,
  input  logic [WARPS-1:0]                 clear_stay,
  input  logic [WARPS-1:0]                 clear_move,
  input  logic [WARPS-1:0]                 throttled_next,

  // Selected warp, valid only in a granted cycle
  output logic [WARPS-1:0]                 issue
);

  localparam int PAIRS = WARPS * (WARPS - 1) / 2;

  // Bit of warp pair (i, j) with i < j in the upper triangle
  function automatic int pair(int i, int j);
    return i * WARPS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // Counts up to 3 as thermometer codes, bit k set for a count above k
  function automatic logic [2:0] add_counts(logic [2:0] a, logic [2:0] b);
    return {a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]),
            a[1] | b[1] | (a[0] & b[0]),
            a[0] | b[0]};
  endfunction

  logic                            grant;
  logic [PAIRS-1:0]                age;
  logic [WARPS-1:0][WARPS-1:0]     older_than;
  logic [WARPS-1:0]                eligible;
  logic [WARPS-1:0]                eligible_next;
  logic [WARPS-1:0]                blocked;
  logic [WARPS-1:0]                select;
  logic [WARPS-1:0]                new_head;
  logic [WARPS-1:0]                dispatched_head;
  logic [WARPS-1:0]                eligible_stay;
  logic [WARPS-1:0]                eligible_move;

  logic [WARPS-1:0]                want_stay;
  logic [WARPS-1:0]                want_move;
  logic [WARPS-1:0]                want_second;
  logic [WARPS-1:0]                want_head;
  logic [WARPS-1:0]                want_behind;
  logic [2*WARPS-1:1][2:0]         head_sum;
  logic                            behind_any;
  logic [1:0]                      want_count;
  (* keep *) logic                 slot_extra;

  logic                            store_next;
  logic [LWARP_W-1:0]              warp_next;
  logic [REG_W-1:0]                reg_next;
  logic [LINE_W-1:0]               line_next;

  // ---------------------------------------------------------------------------
  // Grant input register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      grant <= 1'b0;
    else
      grant <= iss_grant;
  end

  // ---------------------------------------------------------------------------
  // Eligibility register
  // ---------------------------------------------------------------------------
  // Eligibility is prepared for both outcomes of this cycle's select from
  // next-state head, scoreboard and mask terms, and registered. The select
  // then starts from one register a warp and leaves room for a further term.
  assign eligible_stay = stay_valid & clear_stay & (stay_store | ~throttled_next);
  assign eligible_move = move_valid & clear_move & (move_store | ~throttled_next);
  assign eligible_next = (issue & eligible_move) | (~issue & eligible_stay);

  always_ff @(posedge clk) begin
    if (!rst_n)
      eligible <= '0;
    else
      eligible <= eligible_next;
  end

  // ---------------------------------------------------------------------------
  // Select
  // ---------------------------------------------------------------------------
  // older_than[w][j] is set when warp j reached its head before warp w
  for (genvar w = 0; w < WARPS; w++) begin : g_select
    for (genvar j = 0; j < WARPS; j++) begin : g_pair
      if (j < w) begin : g_lower
        assign older_than[w][j] = age[pair(j, w)];
      end else if (j > w) begin : g_upper
        assign older_than[w][j] = !age[pair(w, j)];
      end else begin : g_self
        assign older_than[w][j] = 1'b0;
      end
    end
    assign blocked[w] = |(eligible & older_than[w]);
  end

  assign select = eligible & ~blocked;
  assign issue  = grant ? select : '0;

  // ---------------------------------------------------------------------------
  // Age matrix
  // ---------------------------------------------------------------------------
  // A warp whose head changes becomes the youngest. When two heads change
  // at one edge, the one moved up from the tail is older than the one
  // written from dispatch.
  assign new_head        = (issue & move_valid) | (~issue & ~head_valid & stay_valid);
  assign dispatched_head = new_head & ~(issue & tail_valid);

  for (genvar i = 0; i < WARPS; i++) begin : g_age_row
    for (genvar j = i + 1; j < WARPS; j++) begin : g_age_column
      always_ff @(posedge clk) begin
        if (!rst_n)
          age[pair(i, j)] <= 1'b0;
        else if (new_head[j])
          age[pair(i, j)] <= !dispatched_head[i];
        else if (new_head[i])
          age[pair(i, j)] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------
  // The operation is taken from the select before the grant gate, and the
  // grant register enables the capture. This keeps the wide payload off
  // the fanout of the issue vector. The payload holds the last issued
  // operation while nothing issues.
  always_comb begin
    store_next = 1'b0;
    warp_next  = '0;
    reg_next   = '0;
    line_next  = '0;
    for (int w = 0; w < WARPS; w++) begin
      if (select[w]) begin
        store_next = store_next | head_store[w];
        warp_next  = warp_next  | LWARP_W'(w);
        reg_next   = reg_next   | head_reg[w];
        line_next  = line_next  | head_line[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      iss_store <= 1'b0;
      iss_warp  <= '0;
      iss_reg   <= '0;
      iss_line  <= '0;
    end else begin
      iss_valid <= |issue;
      if (grant && (eligible != '0)) begin
        iss_store <= store_next;
        iss_warp  <= warp_next;
        iss_reg   <= reg_next;
        iss_line  <= line_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot request
  // ---------------------------------------------------------------------------
  // iss_want counts, up to 3, the operations that can use a slot after this
  // edge. A warp adds its head and, when it keeps its head, the operation
  // behind it. The count follows this edge's select, so the operation
  // issued at the edge is left out.
  assign want_stay   = stay_valid & clear_stay & (stay_store | ~throttled_next);
  assign want_move   = move_valid & clear_move & (move_store | ~throttled_next);
  assign want_second = head_valid & want_stay & want_move;

  // Heads and operations behind them after this edge
  assign want_head   = (issue & want_move) | (~issue & want_stay);
  assign want_behind = ~issue & want_second;

  // Heads are counted up to 3. An operation behind counts only with its
  // head, so one of them makes two heads or more at least 3.
  for (genvar w = 0; w < WARPS; w++) begin : g_head_leaf
    assign head_sum[WARPS+w] = {2'b00, want_head[w]};
  end

  for (genvar node = 1; node < WARPS; node++) begin : g_head_node
    assign head_sum[node] = add_counts(head_sum[2*node], head_sum[2*node+1]);
  end

  assign behind_any = want_behind != '0;
  assign want_count = (head_sum[1][2] || (head_sum[1][1] && behind_any)) ? 2'd3
                    : (head_sum[1][1] || behind_any) ? 2'd2
                    : {1'b0, head_sum[1][0]};

  // A slot that reaches the grant register at this edge finds nothing
  // eligible and is lost, but the top still counts it as on its way. One is
  // added for it, so that an operation whose token or register is not back
  // yet asks for its own slot in time. The grant port arrives late from the
  // top, so both counts are kept as nets and the port only steers the last
  // mux.
  (* keep *) logic [1:0] want_plain;
  (* keep *) logic [1:0] want_added;

  assign slot_extra = eligible_next == '0;
  assign want_plain = want_count;
  assign want_added = (slot_extra && want_count != 2'd3) ? want_count + 2'd1 : want_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      iss_want <= '0;
    else
      iss_want <= iss_grant ? want_added : want_plain;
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

  a_issue_in_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !iss_valid || $past(grant));

  a_one_issue: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $countones(issue) <= 1);

  a_one_dispatched_head: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $countones(dispatched_head) <= 1);

  a_issue_when_eligible: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(grant && (eligible != '0)) || (issue != '0));

  a_eligible_head: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (eligible & ~head_valid) == '0);

  // The count covers every eligible head and claims no operation that is
  // not held
  a_want_eligible: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    int'(iss_want) >= (($countones(eligible) > 3) ? 3 : $countones(eligible)));

  a_want_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    int'(iss_want) <= $countones(head_valid) + $countones(tail_valid) + int'(grant && (eligible == '0)));

endmodule
