// =============================================================================
// l1_pipeline.sv  Tag stage, miss handling and fill operations
// =============================================================================
module l1_pipeline
  import kalisz_pkg::*;
#(
  localparam int SET_W   = 6,
  localparam int TAG_W   = LINE_W - SET_W,
  localparam int WAYS    = 4,
  localparam int WAY_W   = 2,
  localparam int PLACES  = 4,
  localparam int COUNT_W = 3,
  localparam int FIELD_W = 7,
  localparam int OWNER_W = WAYS * FIELD_W
)
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        sweep_done,

  // Input queue head
  input  logic                        head_valid,
  input  logic                        head_store,
  input  logic [WARP_W-1:0]           head_warp,
  input  logic [REG_W-1:0]            head_reg,
  input  logic [LINE_W-1:0]           head_line,
  output logic                        head_pop,
  output logic                        head_sure,
  input  logic                        tag_queued,
  input  logic                        tag_retry,
  input  logic                        tag_conflict,
  input  logic                        older_waiting,
  output logic                        tag_wait,

  // L2 request queue
  input  logic [2:0]                  l2q_free,
  output logic                        l2q_push,
  output logic                        l2q_push_kind,
  output logic [L2ID_W-1:0]           l2q_push_id,
  output logic [LINE_W-1:0]           l2q_push_line,
  input  logic                        read_accepted,
  input  logic [MSHR_W-1:0]           read_accepted_id,

  // Fill staging
  input  logic                        line_ready,
  input  logic [MSHR_W-1:0]           line_id,
  output logic                        line_release,
  output logic [MSHRS-1:0]            fill_due,

  // Tag register files and owner SRAM
  output logic                        tag_read,
  output logic [SET_W-1:0]            tag_read_set,
  input  logic [WAYS-1:0]             tag_read_valid,
  input  logic [WAYS-1:0][TAG_W-1:0]  tag_read_tag,
  output logic                        tag_write,
  output logic [SET_W-1:0]            tag_write_set,
  output logic [WAYS-1:0]             tag_write_ways,
  output logic                        tag_write_valid,
  output logic [TAG_W-1:0]            tag_write_tag,
  output logic                        owner_enable,
  output logic                        owner_write,
  output logic [SET_W-1:0]            owner_set,
  output logic [OWNER_W-1:0]          owner_wdata,
  input  logic [OWNER_W-1:0]          owner_rdata,

  // Data macros
  output logic                        data_enable,
  output logic                        data_write,
  output logic [SET_W+WAY_W-1:0]      data_addr,

  // Return registers
  output logic                        load_return,
  output logic                        return_from_staging,
  output logic [WARP_W-1:0]           return_warp,
  output logic [REG_W-1:0]            return_reg,

  // Victim tag probes and inserts
  output logic                        vta_probe_valid,
  output logic [WARP_W-1:0]           vta_probe_warp,
  output logic [VTAG_LINE_W-1:0]      vta_probe_line,
  output logic                        vta_ins_valid,
  output logic [WARP_W-1:0]           vta_ins_warp,
  output logic [VTAG_LINE_W-1:0]      vta_ins_line,

  // Counter events
  output logic                        event_load_hit,
  output logic                        event_load_miss,
  output logic                        event_store,
  output logic                        event_fill,
  output logic                        event_eviction
);

  typedef enum logic [2:0] {
    KIND_LOAD,
    KIND_STORE,
    KIND_INSTALL_READ,
    KIND_INSTALL_WRITE,
    KIND_RETURN
  } op_kind_e;

  // Miss entries
  logic [MSHRS-1:0]       search_match;
  logic [MSHRS-1:0]       live;
  logic [MSHRS-1:0]       stale;
  logic [COUNT_W-1:0]     joined [MSHRS];
  logic [LINE_W-1:0]      entry_line [MSHRS];
  logic [WARP_W-1:0]      list_warp [MSHRS][PLACES];
  logic [REG_W-1:0]       list_reg [MSHRS][PLACES];
  logic [MSHRS-1:0]       stale_next;
  logic [COUNT_W-1:0]     joined_next [MSHRS];
  logic [MSHR_W-1:0]      free_entry;
  logic [MSHR_W:0]        free_count;

  // Head room
  logic                   loads_past;
  logic                   requests_past;
  logic                   lists_have_room;
  logic                   head_room;
  logic [MSHRS-1:0]       list_full;

  // Fill sequence
  logic                   fill_issuing;
  logic                   fill_started;
  logic                   fill_install;
  logic                   fill_draining;
  logic [COUNT_W-1:0]     fill_returned;
  op_kind_e               fill_kind;
  logic [COUNT_W-1:0]     fill_place;
  logic                   fill_last;
  logic [WAY_W-1:0]       fill_way;
  logic                   fill_evict;
  logic [VTAG_LINE_W-SET_W-1:0] fill_evict_tag;
  logic [OWNER_W-1:0]     fill_owner_word;

  // Next operation for the tag stage
  logic                   next_valid;
  op_kind_e               next_kind;
  logic [LINE_W-1:0]      next_line;
  logic [WARP_W-1:0]      next_warp;
  logic [REG_W-1:0]       next_reg;

  // Tag stage
  logic                   tag_valid;
  op_kind_e               tag_kind;
  logic [LINE_W-1:0]      tag_line;
  logic [WARP_W-1:0]      tag_warp;
  logic [REG_W-1:0]       tag_reg;
  logic                   tag_last;
  logic [MSHRS-1:0]       tag_search;
  logic                   tag_same_line;
  logic                   tag_same_set;
  logic [SET_W-1:0]       tag_set;
  logic [TAG_W-1:0]       tag_tag;

  // Tag write register, for the bypass
  logic                   write_done;
  logic [WAYS-1:0]        write_done_ways;
  logic                   write_done_valid;
  logic [TAG_W-1:0]       write_done_tag;

  // Allocation at the last edge, for the search bypass
  logic                   alloc_done;
  logic [MSHR_W-1:0]      alloc_done_entry;

  // Tag compare
  logic [WAYS-1:0]        bypass_way;
  logic                   bypass_hit;
  logic [WAYS-1:0]        way_valid;
  logic [TAG_W-1:0]       way_tag [WAYS];
  logic [WAYS-1:0]        hit_ways;
  logic                   hit;
  logic [WAY_W-1:0]       hit_way;

  // Search result
  logic [MSHRS-1:0]       join_ways;
  logic                   join_found;
  logic [MSHR_W-1:0]      join_entry;

  // Decisions
  logic                   is_load;
  logic                   is_store;
  logic                   is_install_read;
  logic                   is_install_write;
  logic                   is_return;
  logic                   wait_behind;
  logic                   join_room;
  logic                   miss_room;
  logic                   load_hit;
  logic                   load_join;
  logic                   load_alloc;
  logic                   store_go;
  logic                   store_invalidate;
  logic                   store_stale;
  logic [WAY_W-1:0]       replace_way;
  logic [WAY_W-1:0]       victim_way;
  logic                   victim_owned;
  logic                   data_last;

  // ===========================================================================
  // Miss entries and replacement state
  // ===========================================================================
  l1_mshr u_mshr (
    .clk            (clk),
    .rst_n          (rst_n),
    .search_line    (head_line),
    .search_match   (search_match),
    .live           (live),
    .stale          (stale),
    .fill_due       (fill_due),
    .joined         (joined),
    .line           (entry_line),
    .list_warp      (list_warp),
    .list_reg       (list_reg),
    .stale_next     (stale_next),
    .joined_next    (joined_next),
    .free_entry     (free_entry),
    .free_count     (free_count),
    .allocate       (load_alloc),
    .allocate_line  (tag_line),
    .merge          (load_join),
    .merge_entry    (join_entry),
    .mark_stale     (store_stale),
    .stale_entry    (join_entry),
    .load_warp      (tag_warp),
    .load_reg       (tag_reg),
    .read_accepted  (read_accepted),
    .read_entry     (read_accepted_id),
    .release_entry  (fill_issuing && fill_last),
    .released_entry (line_id)
  );

  l1_replace u_replace (
    .clk          (clk),
    .rst_n        (rst_n),
    .lookup_set   (tag_set),
    .lookup_way   (replace_way),
    .install      (is_install_write),
    .install_set  (tag_set),
    .install_way  (fill_way)
  );

  // ===========================================================================
  // Head room
  // ===========================================================================
  // A request sent while free MSHRs, free places in every live merge list
  // and free L2 queue entries all exceed the requests already in the tag
  // stage cannot wait, so it returns its credit at once. A store there counts
  // against the L2 queue alone.
  assign loads_past    = tag_valid && tag_kind == KIND_LOAD;
  assign requests_past = tag_valid && (tag_kind == KIND_LOAD || tag_kind == KIND_STORE);

  always_comb begin
    lists_have_room = 1'b1;
    for (int e = 0; e < MSHRS; e++) begin
      if (live[e] && joined[e] >= COUNT_W'(PLACES) - COUNT_W'(loads_past))
        lists_have_room = 1'b0;
    end
  end

  assign head_room = free_count > (MSHR_W+1)'(loads_past) &&
                     l2q_free > 3'(requests_past) &&
                     lists_have_room;

  // ===========================================================================
  // Fill operations
  // ===========================================================================
  // The first operation decides between install and stale return, and the
  // last one frees the entry. Both read the entry as the request entering the
  // data stage at the same edge leaves it, through stale_next and joined_next.
  assign fill_issuing = line_ready && !fill_draining;

  always_comb begin
    if (!fill_started && !stale_next[line_id]) begin
      fill_kind  = KIND_INSTALL_READ;
      fill_place = '0;
    end else if (!fill_started) begin
      fill_kind  = KIND_RETURN;
      fill_place = '0;
    end else if (fill_install && fill_returned == '0) begin
      fill_kind  = KIND_INSTALL_WRITE;
      fill_place = '0;
    end else begin
      fill_kind  = KIND_RETURN;
      fill_place = fill_returned;
    end
  end

  assign fill_last = fill_kind != KIND_INSTALL_READ && fill_place + 1'b1 == joined_next[line_id];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_started  <= 1'b0;
      fill_install  <= 1'b0;
      fill_returned <= '0;
      fill_draining <= 1'b0;
    end else if (line_release) begin
      fill_started  <= 1'b0;
      fill_install  <= 1'b0;
      fill_returned <= '0;
      fill_draining <= 1'b0;
    end else if (fill_issuing) begin
      fill_started <= 1'b1;
      if (!fill_started)
        fill_install <= fill_kind == KIND_INSTALL_READ;
      if (fill_kind != KIND_INSTALL_READ)
        fill_returned <= fill_returned + 1'b1;
      if (fill_last)
        fill_draining <= 1'b1;
    end
  end

  // Staging is owed until the last return from it is captured.
  assign line_release = data_last;

  // ===========================================================================
  // Tag stage selection
  // ===========================================================================
  // Fill operations take the tag stage ahead of the input queue.
  assign head_pop   = !fill_issuing && head_valid && sweep_done;
  assign head_sure  = head_room;
  assign next_valid = fill_issuing || head_pop;

  always_comb begin
    if (fill_issuing) begin
      next_kind = fill_kind;
      next_line = entry_line[line_id];
      next_warp = list_warp[line_id][fill_place[1:0]];
      next_reg  = list_reg[line_id][fill_place[1:0]];
    end else if (head_store) begin
      next_kind = KIND_STORE;
      next_line = head_line;
      next_warp = head_warp;
      next_reg  = head_reg;
    end else begin
      next_kind = KIND_LOAD;
      next_line = head_line;
      next_warp = head_warp;
      next_reg  = head_reg;
    end
  end

  assign tag_read     = head_pop || (fill_issuing && fill_kind == KIND_INSTALL_READ);
  assign tag_read_set = next_line[SET_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid     <= 1'b0;
      tag_kind      <= KIND_LOAD;
      tag_line      <= '0;
      tag_warp      <= '0;
      tag_reg       <= '0;
      tag_last      <= 1'b0;
      tag_search    <= '0;
      tag_same_line <= 1'b0;
      tag_same_set  <= 1'b0;
    end else begin
      tag_valid     <= next_valid;
      tag_last      <= fill_issuing && fill_last;
      tag_search    <= search_match;
      tag_same_line <= head_line == tag_line;
      tag_same_set  <= next_line[SET_W-1:0] == tag_set;
      if (next_valid) begin
        tag_kind <= next_kind;
        tag_line <= next_line;
        tag_warp <= next_warp;
        tag_reg  <= next_reg;
      end
    end
  end

  assign tag_set = tag_line[SET_W-1:0];
  assign tag_tag = tag_line[LINE_W-1:SET_W];

  assign is_load          = tag_valid && tag_kind == KIND_LOAD;
  assign is_store         = tag_valid && tag_kind == KIND_STORE;
  assign is_install_read  = tag_valid && tag_kind == KIND_INSTALL_READ;
  assign is_install_write = tag_valid && tag_kind == KIND_INSTALL_WRITE;
  assign is_return        = tag_valid && tag_kind == KIND_RETURN;

  // ===========================================================================
  // Tag compare
  // ===========================================================================
  // A tag read captured at the edge of a tag write returns the old word, so
  // the way written at that edge is taken from the write register instead.
  // The bypass compare uses registers only and runs beside the macro read.
  assign bypass_hit = write_done_valid && write_done_tag == tag_tag;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign bypass_way[w] = write_done && tag_same_set && write_done_ways[w];
    assign way_valid[w]  = bypass_way[w] ? write_done_valid : tag_read_valid[w];
    assign way_tag[w]    = bypass_way[w] ? write_done_tag : tag_read_tag[w];
    assign hit_ways[w]   = bypass_way[w] ? bypass_hit : tag_read_valid[w] && tag_read_tag[w] == tag_tag;
  end

  assign hit = |hit_ways;

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit_ways[w])
        hit_way = WAY_W'(w);
    end
  end

  // ===========================================================================
  // MSHR search
  // ===========================================================================
  // The search was captured against the table before this edge. An entry
  // freed or marked stale at this edge is masked by the live table, and one
  // allocated at this edge by the request ahead is added here.
  always_comb begin
    join_ways = tag_search & live & ~stale;
    if (tag_same_line && alloc_done)
      join_ways[alloc_done_entry] = 1'b1;
  end

  assign join_found = |join_ways;

  always_comb begin
    join_entry = '0;
    for (int e = 0; e < MSHRS; e++) begin
      if (join_ways[e])
        join_entry = MSHR_W'(e);
    end
  end

  // ===========================================================================
  // Request decisions
  // ===========================================================================
  // A hit returns from the cache whatever the search finds. A request that
  // needs a miss resource that is not free waits in the input queue, and so
  // does every later miss or store until the oldest waiting request is
  // served, to keep their issue order. A hit on a line that a waiting store
  // names waits as well.
  for (genvar e = 0; e < MSHRS; e++) begin : g_list_full
    assign list_full[e] = joined[e] == COUNT_W'(PLACES);
  end

  assign wait_behind = older_waiting && !tag_retry;
  assign join_room   = (join_ways & ~list_full) != '0;
  assign miss_room   = free_count != '0 && l2q_free != '0;

  assign load_hit         = is_load && hit && !tag_conflict;
  assign load_join        = is_load && !hit && join_found && join_room && !wait_behind;
  assign load_alloc       = is_load && !hit && !join_found && miss_room && !wait_behind;
  assign store_go         = is_store && l2q_free != '0 && !wait_behind;
  assign store_invalidate = store_go && hit;
  assign store_stale      = store_go && join_found;

  assign tag_wait = (is_load && !load_hit && !load_join && !load_alloc) || (is_store && !store_go);

  // L2 requests
  assign l2q_push      = load_alloc || store_go;
  assign l2q_push_kind = is_store;
  assign l2q_push_id   = is_store ? {tag_warp, tag_reg} : L2ID_W'(free_entry);
  assign l2q_push_line = tag_line;

  // Tag writes
  assign tag_write       = store_invalidate || is_install_write;
  assign tag_write_set   = tag_set;
  assign tag_write_ways  = is_install_write ? WAYS'(1) << fill_way : hit_ways;
  assign tag_write_valid = is_install_write;
  assign tag_write_tag   = tag_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_done       <= 1'b0;
      write_done_ways  <= '0;
      write_done_valid <= 1'b0;
      write_done_tag   <= '0;
    end else begin
      write_done <= tag_write;
      if (tag_write) begin
        write_done_ways  <= tag_write_ways;
        write_done_valid <= tag_write_valid;
        write_done_tag   <= tag_write_tag;
      end
    end
  end

  // Data macros
  assign data_enable = load_hit || is_install_write;
  assign data_write  = is_install_write;
  assign data_addr   = {tag_set, is_install_write ? fill_way : hit_way};

  // ===========================================================================
  // Install read and install write
  // ===========================================================================
  // The victim is the lowest invalid way, else the set's replacement pointer.
  always_comb begin
    victim_way = replace_way;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!way_valid[w])
        victim_way = WAY_W'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_way        <= '0;
      fill_evict      <= 1'b0;
      fill_evict_tag  <= '0;
      fill_owner_word <= '0;
    end else if (is_install_read) begin
      fill_way        <= victim_way;
      fill_evict      <= way_valid[victim_way];
      fill_evict_tag  <= way_tag[victim_way][VTAG_LINE_W-SET_W-1:0];
      fill_owner_word <= owner_rdata;
    end
  end

  // Owner word, read by the install read and rewritten whole by the install
  // write, because the macro has no write mask.
  assign owner_enable = (fill_issuing && fill_kind == KIND_INSTALL_READ) || is_install_write;
  assign owner_write  = is_install_write;
  assign owner_set    = is_install_write ? tag_set : next_line[SET_W-1:0];

  always_comb begin
    owner_wdata = fill_owner_word;
    // Assigned way by way, because Yosys writes a variable part-select here
    // with a negative start index, which Verilator then reads wrongly.
    for (int w = 0; w < WAYS; w++) begin
      if (fill_way == WAY_W'(w))
        owner_wdata[FIELD_W*w +: FIELD_W] = {1'b1, tag_warp};
    end
  end

  assign victim_owned = fill_owner_word[FIELD_W*fill_way + FIELD_W - 1];

  // ===========================================================================
  // Data stage registers
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_return         <= 1'b0;
      return_from_staging <= 1'b0;
      return_warp         <= '0;
      return_reg          <= '0;
      data_last           <= 1'b0;
      alloc_done          <= 1'b0;
      alloc_done_entry    <= '0;
    end else begin
      load_return         <= load_hit || is_install_write || is_return;
      return_from_staging <= is_install_write || is_return;
      data_last           <= tag_valid && tag_last;
      alloc_done          <= load_alloc;
      if (tag_valid) begin
        return_warp <= tag_warp;
        return_reg  <= tag_reg;
      end
      if (load_alloc)
        alloc_done_entry <= free_entry;
    end
  end

  // ===========================================================================
  // Victim tag probes and inserts
  // ===========================================================================
  // Every load miss probes, merged ones included. An eviction is sent only for
  // a valid victim whose owner field is valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vta_probe_valid <= 1'b0;
      vta_probe_warp  <= '0;
      vta_probe_line  <= '0;
      vta_ins_valid   <= 1'b0;
      vta_ins_warp    <= '0;
      vta_ins_line    <= '0;
    end else begin
      vta_probe_valid <= load_join || load_alloc;
      if (load_join || load_alloc) begin
        vta_probe_warp <= tag_warp;
        vta_probe_line <= tag_line[VTAG_LINE_W-1:0];
      end
      vta_ins_valid <= is_install_write && fill_evict && victim_owned;
      if (is_install_write) begin
        vta_ins_warp <= fill_owner_word[FIELD_W*fill_way +: WARP_W];
        vta_ins_line <= {fill_evict_tag, tag_set};
      end
    end
  end

  // ===========================================================================
  // Counter events
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_load_hit  <= 1'b0;
      event_load_miss <= 1'b0;
      event_store     <= 1'b0;
      event_fill      <= 1'b0;
      event_eviction  <= 1'b0;
    end else begin
      event_load_hit  <= load_hit;
      event_load_miss <= load_join || load_alloc;
      event_store     <= store_go;
      event_fill      <= is_install_write;
      event_eviction  <= is_install_write && fill_evict && victim_owned;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================
  // Loads past the tag stage and not yet returned. A second return of one
  // load would find the count at zero.
  logic [7:0] loads_owed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      loads_owed <= '0;
    else
      loads_owed <= loads_owed + 8'(load_hit || load_join || load_alloc) - 8'(load_return);
  end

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

  one_return_per_load:  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(load_return && loads_owed == '0));
  fill_entry_live:      assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(fill_issuing && !live[line_id]));
  owner_port_free:      assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(is_install_write && fill_issuing && fill_kind == KIND_INSTALL_READ));
  no_request_in_sweep:  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(head_pop && !sweep_done));
  one_tag_match:        assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !((is_load || is_store) && $countones(hit_ways) > 1));
  one_live_entry:       assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !((is_load || is_store) && $countones(join_ways) > 1));
  queued_waits_only:    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(tag_wait && !tag_queued));
  victim_unchanged:     assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(is_install_write && tag_same_set && write_done && write_done_ways[fill_way]));

endmodule
