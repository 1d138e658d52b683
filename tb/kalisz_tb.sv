// =============================================================================
// kalisz_tb.sv  Self-checking testbench of the Kalisz-L1 block
// =============================================================================
module kalisz_tb;
  import kalisz_pkg::*;
  import kalisz_model::*;

  // ===========================================================================
  // Run settings
  // ===========================================================================
  string        test_name     = "workload";
  int           seed          = 1;
  real          period_ns     = 1.25;
  real          pclk_half_ns  = 5.0185;
  real          pclk_phase_ns = 0.0;
  longint       edge_limit    = 60000;
  Random        random;
  CoreModel     model;
  ThrottleModel throttle;

  // ===========================================================================
  // Design
  // ===========================================================================
  logic                   clk          = 1'b0;
  logic                   rst_n        = 1'b1;
  logic                   pclk         = 1'b0;
  logic                   presetn      = 1'b1;

  logic                   disp_valid [QUADS];
  logic [LWARP_W-1:0]     disp_warp  [QUADS];
  logic [OP_W-1:0]        disp_op    [QUADS];
  logic [WARPS-1:0]       disp_ready [QUADS];

  logic                   ret_valid;
  logic [WARP_W-1:0]      ret_warp;
  logic [REG_W-1:0]       ret_reg;
  logic [LINE_BITS-1:0]   ret_data;

  logic                   l2req_valid;
  logic                   l2req_ready  = 1'b0;
  logic                   l2req_kind;
  logic [L2ID_W-1:0]      l2req_id;
  logic [LINE_W-1:0]      l2req_line;

  logic                   l2fill_valid = 1'b0;
  logic                   l2fill_ready;
  logic [L2ID_W-1:0]      l2fill_id    = '0;
  logic [FILL_W-1:0]      l2fill_data  = '0;

  logic                   apb_psel     = 1'b0;
  logic                   apb_penable  = 1'b0;
  logic                   apb_pwrite   = 1'b0;
  logic [11:0]            apb_paddr    = '0;
  logic [31:0]            apb_pwdata   = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;

  logic [SCAN_CHAINS-1:0] scan_out;

  initial begin
    for (int quad = 0; quad < QUADS; quad++) begin
      disp_valid[quad] = 1'b0;
      disp_warp[quad]  = '0;
      disp_op[quad]    = '0;
    end
  end

  kalisz dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .disp0_valid  (disp_valid[0]),
    .disp0_warp   (disp_warp[0]),
    .disp0_op     (disp_op[0]),
    .disp0_ready  (disp_ready[0]),
    .disp1_valid  (disp_valid[1]),
    .disp1_warp   (disp_warp[1]),
    .disp1_op     (disp_op[1]),
    .disp1_ready  (disp_ready[1]),
    .disp2_valid  (disp_valid[2]),
    .disp2_warp   (disp_warp[2]),
    .disp2_op     (disp_op[2]),
    .disp2_ready  (disp_ready[2]),
    .disp3_valid  (disp_valid[3]),
    .disp3_warp   (disp_warp[3]),
    .disp3_op     (disp_op[3]),
    .disp3_ready  (disp_ready[3]),
    .ret_valid    (ret_valid),
    .ret_warp     (ret_warp),
    .ret_reg      (ret_reg),
    .ret_data     (ret_data),
    .l2req_valid  (l2req_valid),
    .l2req_ready  (l2req_ready),
    .l2req_kind   (l2req_kind),
    .l2req_id     (l2req_id),
    .l2req_line   (l2req_line),
    .l2fill_valid (l2fill_valid),
    .l2fill_ready (l2fill_ready),
    .l2fill_id    (l2fill_id),
    .l2fill_data  (l2fill_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ({SCAN_CHAINS{1'b0}}),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Failures
  // ===========================================================================
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL at %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
  endfunction

  function automatic void take_model_errors();
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
  endfunction

  // ===========================================================================
  // Core clock cycle: drive after the edge, sample just before the next one
  // ===========================================================================
  longint edge_count = 0;

  // Operations offered on the dispatch ports
  typedef struct {
    bit    store;
    line_t line;
    int    register_index;
    int    ticket;
  } request_t;

  request_t pending     [QUADS][WARPS][$];
  bit       offer_valid [QUADS];
  int       offer_warp  [QUADS];
  bit       offer_taken [QUADS];
  bit       hold_offer  [QUADS];
  int       rr_pointer  [QUADS];
  bit       serial_warp [BLOCK_WARPS];
  int       idle_percent     = 0;
  int       unready_percent  = 0;
  int       next_ticket      = 0;

  // Streams that refill a warp whenever it has nothing pending
  bit       stream_on       [BLOCK_WARPS];
  int       stream_register [BLOCK_WARPS];
  line_t    stream_lines[$];
  line_t    stream_miss_lines[$];
  line_t    stream_store_lines[$];
  int       stream_miss_percent  = 0;
  int       stream_store_percent = 0;

  // Issue inference from the ready bits of full warps
  Op        last_dispatched   [BLOCK_WARPS];
  Op        before_last       [BLOCK_WARPS];
  bit       previous_ready    [BLOCK_WARPS];
  bit       previous_open     = 1'b0;

  // L2 request channel
  int       l2req_ready_percent = 100;
  longint   l2req_block_until   = 0;
  bit       l2req_waiting       = 1'b0;
  logic     held_kind;
  logic [L2ID_W-1:0] held_id;
  line_t    held_line;

  // Fill channel
  Read      pending_reads[$];
  Read      fill_current;
  int       fill_beat        = 0;
  bit       fill_offered     = 1'b0;
  bit       fill_accepted    = 1'b0;
  int       fill_delay_min   = 2;
  int       fill_delay_max   = 12;
  int       fill_gap_percent = 0;
  bit       fill_in_order    = 1'b0;
  bit       fill_hold_new    = 1'b0;
  int       stray_ids[$];
  bit       stray_enable     = 1'b1;
  int       stray_beats_sent = 0;

  // Reset state seen by the monitor
  bit       checks_armed       = 1'b0;
  bit       ports_open         = 1'b0;
  longint   release_edge       = 0;
  bit       late_open_reported = 1'b0;
  real      reset_fall[$];
  real      reset_rise[$];
  real      reset_open[$];

  // Every decay position that the scores read so far allow. A window of
  // ticks often fits several counts, so all of them are carried forward.
  ThrottleModel decay_states[$];

  // Measurements
  bit       measuring             = 1'b0;
  int       window_returns        = 0;
  int       window_fills          = 0;
  int       window_reads          = 0;
  int       issue_samples         = 0;
  int       issue_to_data_max     = 0;
  longint   issue_to_data_total   = 0;
  longint   load_latency_total    = 0;
  int       load_latency_count    = 0;
  longint   returns_seen          = 0;
  int       returns_by_warp[BLOCK_WARPS];
  longint   last_return_edge[BLOCK_WARPS];
  int       largest_gap[BLOCK_WARPS];

  // Hits of watched warps, timed from their issue edges
  bit       hit_watch[BLOCK_WARPS];
  int       hit_samples     = 0;
  int       hit_mistimed    = 0;
  int       hit_latency_max = 0;

  initial begin
    for (int quad = 0; quad < QUADS; quad++) begin
      offer_valid[quad] = 1'b0;
      offer_warp[quad]  = 0;
      offer_taken[quad] = 1'b0;
      hold_offer[quad]  = 1'b0;
      rr_pointer[quad]  = 0;
    end
    for (int warp = 0; warp < BLOCK_WARPS; warp++) begin
      serial_warp[warp]      = 1'b0;
      stream_on[warp]        = 1'b0;
      stream_register[warp]  = 0;
      previous_ready[warp]   = 1'b0;
      returns_by_warp[warp]  = 0;
      last_return_edge[warp] = -1;
      largest_gap[warp]      = 0;
      hit_watch[warp]        = 1'b0;
    end
  end

  function automatic bit ready_bit(int warp);
    return disp_ready[warp / WARPS][warp % WARPS];
  endfunction

  function automatic bit all_ready();
    for (int quad = 0; quad < QUADS; quad++)
      if (disp_ready[quad] != {WARPS{1'b1}})
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit any_ready();
    for (int quad = 0; quad < QUADS; quad++)
      if (disp_ready[quad] != '0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [OP_W-1:0] encode_op(request_t request);
    logic [OP_W-1:0] op;
    op                              = OP_W'({random.next(), random.next()});
    op[OP_LINE_MSB:OP_LINE_LSB]     = request.line;
    op[OP_REG_MSB:OP_REG_LSB]       = 6'(request.register_index);
    op[OP_STORE]                    = request.store;
    return op;
  endfunction

  // ---------------------------------------------------------------------------
  // Sample: the transfers of the coming edge
  // ---------------------------------------------------------------------------
  function automatic void core_sample();
    longint edge_index = edge_count + 1;

    if (!checks_armed)
      return;

    // Closed ports
    if (!rst_n) begin
      if (any_ready() || l2fill_ready || ret_valid || l2req_valid)
        fail($sformatf("port open during core reset (ready %0d, l2fill_ready %0d, ret_valid %0d, l2req_valid %0d)",
                       any_ready(), l2fill_ready, ret_valid, l2req_valid));
      ports_open = 1'b0;
    end else if (!ports_open) begin
      if (ret_valid || l2req_valid)
        fail("ret_valid or l2req_valid before the ports opened");
      if (any_ready() || l2fill_ready) begin
        if (!all_ready() || !l2fill_ready)
          fail("ports did not open together");
        ports_open = 1'b1;
        reset_open[reset_open.size() - 1] = $realtime;
      end else if (edge_count - release_edge > 80 && !late_open_reported) begin
        fail("ports still closed 80 cycles after the core reset release");
        late_open_reported = 1'b1;
      end
    end

    // Free places. A warp that owes at most one operation holds at most one
    // in its buffer, so its ready bit must be high.
    if (rst_n && ports_open)
      for (int warp = 0; warp < BLOCK_WARPS; warp++)
        if (model.outstanding[warp] <= 1 && !ready_bit(warp))
          fail($sformatf("warp %0d not ready with %0d operations owed", warp, model.outstanding[warp]));

    // Issue edges of full warps
    for (int warp = 0; warp < BLOCK_WARPS; warp++) begin
      bit ready = ready_bit(warp);
      if (rst_n && ports_open && previous_open && !previous_ready[warp] && ready &&
          before_last[warp] != null) begin
        if (before_last[warp].issue_edge < 0)
          before_last[warp].issue_edge = edge_index - 1;
      end
      previous_ready[warp] = ready;
    end
    previous_open = rst_n && ports_open;

    // Line return
    if (ret_valid) begin
      Op op = model.load_return(int'(ret_warp), int'(ret_reg), ret_data, edge_index);
      take_model_errors();
      if (op != null)
        record_return(op, edge_index);
    end

    // L2 request
    if (rst_n) begin
      if (l2req_waiting && !l2req_valid)
        fail("l2req_valid fell without l2req_ready");
      if (l2req_waiting && l2req_valid &&
          (l2req_kind != held_kind || l2req_id != held_id || l2req_line != held_line))
        fail("L2 request changed while waiting for l2req_ready");
      l2req_waiting = 1'b0;
      if (l2req_valid && l2req_ready) begin
        if (l2req_kind) begin
          model.store_request(l2req_id, l2req_line, edge_index);
        end else begin
          Read read = model.read_request(l2req_id, l2req_line, edge_index);
          read.ready_edge = edge_index + longint'(random.range(fill_delay_min, fill_delay_max));
          read.hold       = fill_hold_new;
          pending_reads.push_back(read);
          if (measuring)
            window_reads++;
        end
        take_model_errors();
      end else if (l2req_valid) begin
        l2req_waiting = 1'b1;
        held_kind     = l2req_kind;
        held_id       = l2req_id;
        held_line     = l2req_line;
      end
    end

    // Dispatch
    for (int quad = 0; quad < QUADS; quad++) begin
      offer_taken[quad] = 1'b0;
      if (disp_valid[quad] && disp_ready[quad][disp_warp[quad]]) begin
        int       local_warp = int'(disp_warp[quad]);
        int       warp       = quad * WARPS + local_warp;
        request_t request;
        Op        op;
        if (!offer_valid[quad] || offer_warp[quad] != local_warp ||
            pending[quad][local_warp].size() == 0) begin
          fail($sformatf("dispatch %0d accepted for warp %0d that was not offered", quad, local_warp));
          continue;
        end
        request = pending[quad][local_warp].pop_front();
        op = model.dispatch(warp, request.store, request.line, request.register_index, edge_index,
                            request.ticket);
        before_last[warp]     = last_dispatched[warp];
        last_dispatched[warp] = op;
        offer_taken[quad]     = 1'b1;
      end
    end

    // Fill beat
    fill_accepted = l2fill_valid && l2fill_ready;
    if (fill_accepted) begin
      if (fill_current == null) begin
        stray_beats_sent++;
      end else begin
        fill_beat++;
        if (fill_beat == 4) begin
          model.fill_complete(fill_current, edge_index);
          if (measuring)
            window_fills++;
          fill_current = null;
          fill_beat    = 0;
        end
      end
    end
  endfunction

  function automatic void record_return(Op op, longint edge_index);
    returns_seen++;
    if (last_return_edge[op.warp] >= 0 && edge_index - last_return_edge[op.warp] > longint'(largest_gap[op.warp]))
      largest_gap[op.warp] = int'(edge_index - last_return_edge[op.warp]);
    last_return_edge[op.warp] = edge_index;
    returns_by_warp[op.warp]++;
    if (hit_watch[op.warp] && op.issue_edge >= 0) begin
      int latency = int'(edge_index - op.issue_edge);
      hit_samples++;
      if (latency != HIT_CYCLES)
        hit_mistimed++;
      if (latency > hit_latency_max)
        hit_latency_max = latency;
    end
    if (!measuring)
      return;
    window_returns++;
    load_latency_total += edge_index - op.dispatch_edge;
    load_latency_count++;
    if (op.issue_edge >= 0) begin
      int latency = int'(edge_index - op.issue_edge);
      issue_samples++;
      issue_to_data_total += longint'(latency);
      if (latency > issue_to_data_max)
        issue_to_data_max = latency;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Drive: inputs for the coming cycle
  // ---------------------------------------------------------------------------
  function automatic void core_drive();
    // L2 request ready
    if (edge_count < l2req_block_until)
      l2req_ready = 1'b0;
    else
      l2req_ready = random.chance(l2req_ready_percent);

    drive_fill();

    for (int quad = 0; quad < QUADS; quad++)
      drive_dispatch(quad);
  endfunction

  function automatic void drive_fill();
    // A beat offered and not taken stays offered
    if (fill_offered && !fill_accepted && rst_n)
      return;
    fill_offered = 1'b0;

    if (fill_current == null) begin
      int chosen = -1;
      for (int index = 0; index < pending_reads.size(); index++) begin
        if (!pending_reads[index].hold && pending_reads[index].ready_edge <= edge_count) begin
          if (chosen < 0 || (!fill_in_order && random.chance(40)))
            chosen = index;
          if (fill_in_order)
            break;
        end
      end
      if (chosen >= 0) begin
        fill_current = pending_reads[chosen];
        pending_reads.delete(chosen);
        fill_beat = 0;
      end
    end

    if (fill_current != null) begin
      if (fill_beat > 0 && random.chance(fill_gap_percent)) begin
        l2fill_valid = 1'b0;
      end else begin
        data_t data  = line_data(fill_current.line, fill_current.version);
        l2fill_valid = 1'b1;
        l2fill_id    = L2ID_W'(fill_current.id);
        l2fill_data  = data[FILL_W*fill_beat +: FILL_W];
        fill_offered = 1'b1;
      end
    end else if (stray_enable && stray_ids.size() > 0) begin
      l2fill_valid = 1'b1;
      l2fill_id    = L2ID_W'(stray_ids.pop_front());
      l2fill_data  = {8{random.next()}};
      fill_offered = 1'b1;
    end else begin
      l2fill_valid = 1'b0;
      l2fill_id    = L2ID_W'(random.next());
    end
  endfunction

  function automatic void fill_stream(int warp);
    int       quad       = warp / WARPS;
    int       local_warp = warp % WARPS;
    request_t request;
    int       choice = random.below(100);
    if (choice < stream_store_percent && stream_store_lines.size() > 0) begin
      request.store          = 1'b1;
      request.line           = stream_store_lines[random.below(stream_store_lines.size())];
      request.register_index = 8 + random.below(4);
    end else begin
      request.store          = 1'b0;
      if (choice < stream_store_percent + stream_miss_percent && stream_miss_lines.size() > 0)
        request.line = stream_miss_lines[random.below(stream_miss_lines.size())];
      else
        request.line = stream_lines[random.below(stream_lines.size())];
      request.register_index = stream_register[warp];
      stream_register[warp]  = (stream_register[warp] + 1) % 8;
    end
    request.ticket = next_ticket++;
    pending[quad][local_warp].push_back(request);
  endfunction

  function automatic void drive_dispatch(int quad);
    int chosen = -1;

    if (hold_offer[quad] && offer_valid[quad] && !offer_taken[quad] &&
        pending[quad][offer_warp[quad]].size() > 0)
      return;

    for (int step = 0; step < WARPS; step++) begin
      int local_warp = (rr_pointer[quad] + step) % WARPS;
      int warp       = quad * WARPS + local_warp;
      if (stream_on[warp] && pending[quad][local_warp].size() == 0)
        fill_stream(warp);
      if (pending[quad][local_warp].size() == 0)
        continue;
      if (serial_warp[warp] && model.outstanding[warp] != 0)
        continue;
      if (!disp_ready[quad][local_warp] && !random.chance(unready_percent))
        continue;
      chosen = local_warp;
      break;
    end

    if (chosen < 0 || random.chance(idle_percent)) begin
      offer_valid[quad] = 1'b0;
      disp_valid[quad]  = 1'b0;
      disp_warp[quad]   = LWARP_W'(random.next());
      disp_op[quad]     = OP_W'({random.next(), random.next()});
      return;
    end

    offer_valid[quad] = 1'b1;
    offer_warp[quad]  = chosen;
    disp_valid[quad]  = 1'b1;
    disp_warp[quad]   = LWARP_W'(chosen);
    disp_op[quad]     = encode_op(pending[quad][chosen][0]);
    rr_pointer[quad]  = (chosen + 1) % WARPS;
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================
  task automatic at_cycle_point(real fraction);
    @(posedge clk);
    #(period_ns * fraction);
  endtask

  // rst_n falls only between the drive and the sample point of a cycle, so
  // that a transfer the bench has sampled cannot be cut off before its edge.
  function automatic void core_reset_assert();
    rst_n         = 1'b0;
    l2fill_valid  = 1'b0;
    fill_current  = null;
    fill_offered  = 1'b0;
    fill_beat     = 0;
    l2req_waiting = 1'b0;
    pending_reads.delete();
    reset_fall.push_back($realtime);
    reset_rise.push_back(1.0e12);
    reset_open.push_back(1.0e12);
    model.core_reset();
    throttle.reset();
    decay_states.delete();
    registers_core_reset();
    for (int warp = 0; warp < BLOCK_WARPS; warp++) begin
      last_dispatched[warp] = null;
      before_last[warp]     = null;
    end
    stray_beats_sent   = 0;
    checks_armed       = 1'b1;
    ports_open         = 1'b0;
    late_open_reported = 1'b0;
  endfunction

  function automatic void core_reset_release();
    rst_n        = 1'b1;
    release_edge = edge_count;
    reset_rise[reset_rise.size() - 1] = $realtime;
    model.core_release();
  endfunction

  task automatic wait_ports_open(int limit = 200);
    int waited = 0;
    while (!(rst_n && ports_open)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("ports never opened after the core reset");
        return;
      end
    end
  endtask

  task automatic core_reset_pulse(real length_ns, real fraction = 0.5);
    at_cycle_point(fraction);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  task automatic apb_reset_pulse(real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  // ===========================================================================
  // Operation helpers
  // ===========================================================================
  function automatic line_t make_line(int set, int tag);
    line_t line;
    line[5:0]  = 6'(set);
    line[36:6] = 31'(mix32(32'(tag) ^ 32'h1234_5678 ^ 32'(seed)));
    return line;
  endfunction

  // Lines of one set that differ only above bit 28 share one victim-tag
  // entry, so once any of them has been evicted a load of another hits its
  // warp's victim tags, whichever way the L1 chose
  function automatic line_t alias_line(int set, int tag, int high);
    line_t line = make_line(set, tag);
    line[36:29] = 8'(high);
    return line;
  endfunction

  function automatic int push(int warp, bit store, line_t line, int register_index);
    request_t request;
    request.store          = store;
    request.line           = line;
    request.register_index = register_index;
    request.ticket         = next_ticket++;
    pending[warp / WARPS][warp % WARPS].push_back(request);
    return request.ticket;
  endfunction

  function automatic bit ticket_finished(int ticket);
    return model.ticket_done.exists(ticket) && model.ticket_done[ticket];
  endfunction

  task automatic wait_ticket(int ticket, int limit = 3000);
    int waited = 0;
    while (!ticket_finished(ticket)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("operation %0d did not complete within %0d cycles", ticket, limit));
        return;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int pending_total();
    int total = 0;
    for (int quad = 0; quad < QUADS; quad++)
      for (int local_warp = 0; local_warp < WARPS; local_warp++)
        total += pending[quad][local_warp].size();
    return total;
  endfunction

  function automatic bit quiet();
    return pending_total() == 0 && model.outstanding_total() == 0 && pending_reads.size() == 0 &&
           fill_current == null && model.live_reads() == 0 && stray_ids.size() == 0;
  endfunction

  task automatic streams(bit on, int first = 0, int last = BLOCK_WARPS - 1);
    for (int warp = first; warp <= last; warp++)
      stream_on[warp] = on;
  endtask

  task automatic drain(int limit = 6000);
    int waited = 0;
    streams(1'b0);
    while (!quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: %0d pending, %0d outstanding, %0d reads owed",
                       pending_total(), model.outstanding_total(), pending_reads.size()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  function automatic void release_reads();
    foreach (pending_reads[index]) begin
      pending_reads[index].hold       = 1'b0;
      pending_reads[index].ready_edge = edge_count;
    end
  endfunction

  function automatic bit release_read_of(line_t line);
    foreach (pending_reads[index]) begin
      if (pending_reads[index].line == line && pending_reads[index].hold) begin
        pending_reads[index].hold       = 1'b0;
        pending_reads[index].ready_edge = edge_count;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int reads_of(line_t line);
    if (model.reads_of_line.exists(line))
      return model.reads_of_line[line];
    return 0;
  endfunction

  task automatic wait_reads(line_t line, int count, int limit = 400);
    int waited = 0;
    while (reads_of(line) < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no L2 read of line %h within %0d cycles", line, limit));
        return;
      end
    end
  endtask

  // ===========================================================================
  // APB master
  // ===========================================================================
  typedef enum int {OUTCOME_OK, OUTCOME_ERROR, OUTCOME_EITHER} outcome_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          abandoned;
    real         start_ns;
    real         end_ns;
  } apb_result_t;

  bit  apb_busy             = 1'b0;
  int  apb_reset_generation = 0;

  initial begin
    forever begin
      @(negedge presetn);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_reset_generation++;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output apb_result_t result);
    int  generation;
    int  waited = 0;
    bit  ready  = 1'b0;
    real period = 2.0 * pclk_half_ns;

    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    while (!presetn)
      @(posedge pclk);

    result.write     = write;
    result.address   = address;
    result.wdata     = wdata;
    result.rdata     = '0;
    result.error     = 1'b0;
    result.abandoned = 1'b0;
    generation       = apb_reset_generation;

    // Setup phase
    @(posedge pclk);
    #(1.0);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : random.next();
    @(posedge pclk);
    result.start_ns = $realtime;
    #(1.0);

    // Access phase until PREADY
    if (generation == apb_reset_generation)
      apb_penable = 1'b1;
    while (!ready) begin
      #(period - 1.3);
      if (generation != apb_reset_generation) begin
        result.abandoned = 1'b1;
        break;
      end
      ready          = apb_pready;
      result.rdata   = apb_prdata;
      result.error   = apb_pslverr;
      @(posedge pclk);
      result.end_ns = $realtime;
      #(1.0);
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB transfer to %h never ended", address));
        break;
      end
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 12'(random.next());
    apb_busy = 1'b0;
  endtask

  // Outcome that the specification allows for a transfer that started at
  // start_ns, given the core resets around it
  function automatic outcome_t allowed_outcome(real start_ns, real end_ns);
    real window = 6.0 * pclk_half_ns + 1.0;
    outcome_t outcome = OUTCOME_OK;
    for (int index = 0; index < reset_fall.size(); index++) begin
      real fall = reset_fall[index];
      real rise = reset_rise[index];
      real open = reset_open[index];
      if ((start_ns > fall - window && start_ns <= fall) ||
          (start_ns >= rise && start_ns < rise + window))
        return OUTCOME_EITHER;
      if (start_ns > fall && start_ns < rise)
        outcome = OUTCOME_ERROR;
      else if (start_ns >= rise && start_ns < open + window)
        return OUTCOME_EITHER;
      else if (start_ns < fall && fall <= end_ns)
        return OUTCOME_EITHER;
    end
    return outcome;
  endfunction

  // ---------------------------------------------------------------------------
  // Register values: every value that a read-write register may hold
  // ---------------------------------------------------------------------------
  logic [31:0] register_values   [int][$];
  logic [31:0] register_previous [int][$];

  function automatic int register_key(int window, int word);
    return window * 64 + word;
  endfunction

  function automatic void registers_core_reset();
    register_previous = register_values;
    register_values.delete();
    for (int window = 0; window <= QUADS; window++)
      for (int word = 0; word < 2; word++)
        register_values[register_key(window, word)].push_back(register_reset(window, word));
  endfunction

  function automatic bit register_allowed(int key, logic [31:0] value, bit recent_reset);
    logic [31:0] values[$];
    if (register_values.exists(key))
      values = register_values[key];
    if (recent_reset && register_previous.exists(key))
      values = {values, register_previous[key]};
    foreach (values[index])
      if (values[index] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit reset_since(real time_ns);
    foreach (reset_fall[index])
      if (reset_fall[index] >= time_ns)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string reset_note(real start_ns);
    string note = "";
    foreach (reset_fall[index])
      if (start_ns > reset_fall[index] - 100.0 && start_ns < reset_rise[index] + 100.0)
        note = $sformatf(", core reset from %0.1f to %0.1f ns", reset_fall[index], reset_rise[index]);
    return note;
  endfunction

  // Judges a transfer against the register model and the reset rules
  function automatic void judge(apb_result_t result, bit check_value);
    int          window  = window_of(result.address);
    int          word    = word_of(result.address);
    access_t     access  = register_access(window, word);
    int          key     = register_key(window, word);
    logic [31:0] mask    = register_mask(window, word);
    bit          recent  = reset_since(result.start_ns);
    outcome_t    outcome = allowed_outcome(result.start_ns, result.end_ns);

    if (result.abandoned) begin
      if (result.write && access == ACCESS_RW)
        register_values[key].push_back(result.wdata & mask);
      return;
    end

    if (window > WINDOW_L1) begin
      if (!result.error)
        fail($sformatf("access to %h above the register windows ended without PSLVERR", result.address));
      return;
    end
    if (outcome == OUTCOME_OK && result.error)
      fail($sformatf("APB %s of %h ended with PSLVERR", access_name(result.write), result.address));
    if (outcome == OUTCOME_ERROR && !result.error)
      fail($sformatf("APB %s of %h during core reset ended without PSLVERR",
                     access_name(result.write), result.address));
    if (result.error)
      return;

    if (result.write) begin
      if (access == ACCESS_RW) begin
        if (recent)
          register_values[key].push_back(result.wdata & mask);
        else
          register_values[key] = '{result.wdata & mask};
      end
      return;
    end

    if (!check_value)
      return;
    if (access == ACCESS_NONE && result.rdata != 0)
      fail($sformatf("unused word %h reads %h", result.address, result.rdata));
    if ((result.rdata & ~mask) != 0)
      fail($sformatf("register %h reads %h, with bits set outside its field", result.address, result.rdata));
    if (access == ACCESS_RW) begin
      if (!register_allowed(key, result.rdata, recent))
        fail($sformatf("register %h reads %h, which it never held (transfer %0.1f to %0.1f ns%s)",
                       result.address, result.rdata, result.start_ns, result.end_ns,
                       reset_note(result.start_ns)));
      else if (!recent)
        register_values[key] = '{result.rdata};
    end
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    apb_result_t result;
    apb_transfer(1'b1, address, data, result);
    judge(result, 1'b1);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_result_t result;
    apb_transfer(1'b0, address, '0, result);
    judge(result, 1'b1);
    data = result.rdata;
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", what, address, data, expected));
  endtask

  // ===========================================================================
  // Counter checks
  // ===========================================================================
  task automatic check_l1_counters(bit exact_misses = 1'b0);
    logic [31:0] hits, misses, stores, fills, evictions, drops;
    int          stale = model.fills_maybe_stale();
    apb_read(address_of(WINDOW_L1, 0), hits);
    apb_read(address_of(WINDOW_L1, 1), misses);
    apb_read(address_of(WINDOW_L1, 2), stores);
    apb_read(address_of(WINDOW_L1, 3), fills);
    apb_read(address_of(WINDOW_L1, 4), evictions);
    apb_read(address_of(WINDOW_L1, 5), drops);
    if (hits + misses != model.loads_returned)
      fail($sformatf("LOAD_HITS %0d + LOAD_MISSES %0d, but %0d loads returned", hits, misses,
                     model.loads_returned));
    if (misses < model.reads_accepted)
      fail($sformatf("LOAD_MISSES %0d is below the %0d L2 reads", misses, model.reads_accepted));
    if (exact_misses && misses != model.reads_accepted)
      fail($sformatf("LOAD_MISSES %0d, expected %0d", misses, model.reads_accepted));
    if (stores != model.stores_accepted)
      fail($sformatf("STORES %0d, expected %0d", stores, model.stores_accepted));
    if (fills > model.fills_completed || fills + stale < model.fills_completed)
      fail($sformatf("FILLS %0d, expected %0d with at most %0d stale", fills, model.fills_completed, stale));
    if (evictions > fills)
      fail($sformatf("EVICTIONS %0d above FILLS %0d", evictions, fills));
    if (drops != stray_beats_sent)
      fail($sformatf("FILL_DROPS %0d, expected %0d", drops, stray_beats_sent));
    $display("L1 counters: hits %0d, misses %0d, stores %0d, fills %0d, evictions %0d, fill drops %0d",
             hits, misses, stores, fills, evictions, drops);
  endtask

  function automatic bit quadrant_busy(int quad);
    for (int local_warp = 0; local_warp < WARPS; local_warp++)
      if (model.outstanding[quad * WARPS + local_warp] != 0 || pending[quad][local_warp].size() != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // ===========================================================================
  // Run: workload
  // ===========================================================================
  // Each load of quadrant 0 must take one issue slot and quadrant 2 every
  // other one, so the block returns a line in every cycle of the window.
  task automatic single_loads_beside_stream(int spacing, line_t lines[$], int idle_latency);
    int     window = 240;
    int     tickets[$];
    longint first;
    longint returned;

    streams(1'b1, 2 * WARPS, 3 * WARPS - 1);
    wait_cycles(40);
    first = returns_seen;
    for (int index = 0; index < window / spacing; index++) begin
      tickets.push_back(push(index % WARPS, 1'b0, lines[(index * 5) % lines.size()], (index / WARPS) % 8));
      wait_cycles(spacing);
    end
    returned = returns_seen - first;
    streams(1'b0);
    if (returned != window)
      fail($sformatf("%0d lines in %0d cycles with quadrant 2 streaming and a load of quadrant 0 every %0d cycles",
                     returned, window, spacing));

    foreach (tickets[index]) begin
      int latency;
      wait_ticket(tickets[index]);
      latency = int'(model.ticket_done_edge[tickets[index]] - model.ticket_dispatch_edge[tickets[index]]);
      if (latency > idle_latency + QUADS - 1) begin
        fail($sformatf("quadrant 0 load every %0d cycles took %0d cycles beside the stream, %0d idle",
                       spacing, latency, idle_latency));
        break;
      end
    end
    while (quadrant_busy(2))
      @(posedge clk);
    $display("quadrant 0 load every %0d cycles beside quadrant 2: %0d lines in %0d cycles",
             spacing, returned, window);
  endtask

  task automatic run_workload();
    line_t working[$];
    int    idle_latency[QUADS];
    int    loaded_latency_max = 0;
    int    idle_latency_max   = 0;
    int    spacings[5]        = '{6, 3, 4, 8, 12};
    real   gbps;

    for (int set = 0; set < 64; set++)
      working.push_back(make_line(set, 1000 + set));
    for (int set = 0; set < 64; set++) begin
      stream_miss_lines.push_back(make_line(set, 2000 + set));
      stream_miss_lines.push_back(make_line(set, 3000 + set));
      stream_store_lines.push_back(make_line(set, 4000 + set));
    end
    stream_lines = working;

    // Warm the working set
    fill_delay_min = 2;
    fill_delay_max = 10;
    for (int set = 0; set < 64; set++)
      void'(push(set, 1'b0, working[set], 0));
    drain();

    // Hit latency with the block idle
    for (int quad = 0; quad < QUADS; quad++) begin
      int ticket = push(quad * WARPS + 1, 1'b0, working[quad * 8], 1);
      wait_ticket(ticket);
      idle_latency[quad] = int'(model.ticket_done_edge[ticket] - model.ticket_dispatch_edge[ticket]);
      if (idle_latency[quad] > idle_latency_max)
        idle_latency_max = idle_latency[quad];
    end
    wait_cycles(4);

    // Every port busy: stores, misses, fills and register reads
    stream_store_percent = 10;
    stream_miss_percent  = 10;
    l2req_ready_percent  = 85;
    fill_delay_max       = 16;
    streams(1'b1);
    fork
      begin
        logic [31:0] data;
        for (int index = 0; index < 6; index++)
          apb_read(address_of(WINDOW_L1, index), data);
      end
      wait_cycles(300);
    join
    drain();
    stream_store_percent = 0;
    stream_miss_percent  = 0;
    l2req_ready_percent  = 100;

    // Steady four-quadrant hit stream
    streams(1'b1);
    wait_cycles(150);
    measuring = 1'b1;
    fork
      begin
        logic [31:0] data;
        for (int index = 0; index < 4; index++)
          apb_read(address_of(index + 1, 16 + index), data);
      end
      wait_cycles(1000);
    join
    measuring = 1'b0;
    gbps = real'(window_returns) / 1000.0 * 128.0 / period_ns;

    // One quadrant's lone loads against the other three quadrants' streams
    for (int quad = 0; quad < QUADS; quad++) begin
      streams(1'b0, quad * WARPS, quad * WARPS + WARPS - 1);
      while (quadrant_busy(quad))
        @(posedge clk);
      wait_cycles(3);
      begin
        longint first = returns_seen;
        wait_cycles(100);
        if (returns_seen - first < 100)
          fail($sformatf("%0d lines in 100 cycles with quadrant %0d idle and the others streaming",
                         returns_seen - first, quad));
      end
      for (int probe = 0; probe < 4; probe++) begin
        int ticket  = push(quad * WARPS + 4 + probe, 1'b0, working[8 * probe + quad], 20);
        int latency;
        wait_ticket(ticket);
        latency = int'(model.ticket_done_edge[ticket] - model.ticket_dispatch_edge[ticket]);
        if (latency > loaded_latency_max)
          loaded_latency_max = latency;
        if (latency > idle_latency[quad] + QUADS - 1)
          fail($sformatf("quadrant %0d hit took %0d cycles against the other streams, %0d idle",
                         quad, latency, idle_latency[quad]));
        wait_cycles(random.range(0, 3));
      end
      streams(1'b1, quad * WARPS, quad * WARPS + WARPS - 1);
    end
    drain();

    // Quadrant 2 streaming beside single loads of quadrant 0
    foreach (spacings[index])
      single_loads_beside_stream(spacings[index], working, idle_latency[0]);
    drain();

    check_l1_counters();

    if (window_fills != 0 || window_reads != 0)
      fail($sformatf("%0d reads and %0d fills inside the steady window", window_reads, window_fills));
    if (issue_samples == 0)
      fail("no issue edge was seen in the steady window");
    else if (issue_to_data_max > 8)
      fail($sformatf("load issue to line data took %0d cycles", issue_to_data_max));
    if (gbps < 102.0)
      fail($sformatf("return rate %0.2f GB/s is below 102.0", gbps));

    $display("FIGURE return_gbps %0.2f", gbps);
    $display("FIGURE issue_to_data_cycles %0d", issue_to_data_max);
    $display("FIGURE issue_to_data_mean_cycles %0.2f",
             issue_samples > 0 ? real'(issue_to_data_total) / issue_samples : 0.0);
    $display("FIGURE issue_samples %0d", issue_samples);
    $display("FIGURE load_latency_mean_cycles %0.2f",
             load_latency_count > 0 ? real'(load_latency_total) / load_latency_count : 0.0);
    $display("FIGURE hit_latency_idle_cycles %0d", idle_latency_max);
    $display("FIGURE hit_latency_loaded_cycles %0d", loaded_latency_max);
  endtask

  // ===========================================================================
  // Random traffic
  // ===========================================================================
  task automatic random_traffic(int operations, line_t lines[$], int store_percent,
                                int first_warp = 0, int last_warp = BLOCK_WARPS - 1);
    int pushed = 0;
    while (pushed < operations) begin
      if (pending_total() < 48) begin
        int warp  = random.range(first_warp, last_warp);
        bit store = random.chance(store_percent);
        void'(push(warp, store, lines[random.below(lines.size())], random.below(8)));
        pushed++;
        if (random.chance(30))
          @(posedge clk);
      end else begin
        @(posedge clk);
      end
    end
  endtask

  // Random traffic for a number of cycles; what is not yet dispatched stays
  // queued at the dispatch ports
  task automatic traffic_burst(int operations, line_t lines[$], int store_percent, int cycles);
    fork
      begin
        fork
          random_traffic(operations, lines, store_percent);
          wait_cycles(cycles);
        join_any
        disable fork;
      end
    join
  endtask

  function automatic void small_line_set(ref line_t lines[$], input int sets, input int tags, input int salt);
    lines.delete();
    for (int set = 0; set < sets; set++)
      for (int tag = 0; tag < tags; tag++)
        lines.push_back(make_line(set * 21 + salt, salt * 100 + set * 10 + tag));
  endfunction

  task automatic run_loads();
    line_t lines[$];
    small_line_set(lines, 3, 6, 7);
    idle_percent        = 20;
    unready_percent     = 10;
    l2req_ready_percent = 75;
    fill_delay_min      = 0;
    fill_delay_max      = 40;
    fill_gap_percent    = 20;
    random_traffic(900, lines, 35);
    drain(8000);
    check_l1_counters();
  endtask

  // ===========================================================================
  // Run: l1_hazards
  // ===========================================================================
  // Every line of a batch is predicted from the tags as they stand before
  // it, so no install in a batch may evict another line of the same batch.
  // The tag model holds only while every fill installs, which needs a clean
  // cache after a core reset and no stores.
  task automatic expect_lookups(TagModel tags, line_t lines[$], bit one_warp);
    bit predicted_hit[$];
    int reads_before[$];
    int tickets[$];
    int next_register[BLOCK_WARPS];
    int fills = model.fill_history.size();

    foreach (next_register[warp])
      next_register[warp] = 0;
    foreach (lines[index]) begin
      int warp = one_warp ? 0 : int'(lines[index][5:0]);
      predicted_hit.push_back(tags.present(lines[index]));
      reads_before.push_back(reads_of(lines[index]));
      tickets.push_back(push(warp, 1'b0, lines[index], next_register[warp]));
      next_register[warp] = (next_register[warp] + 1) % 8;
    end
    foreach (tickets[index])
      wait_ticket(tickets[index]);

    for (int index = fills; index < model.fill_history.size(); index++)
      tags.install(model.fill_history[index].line);
    foreach (lines[index]) begin
      int reads = reads_of(lines[index]) - reads_before[index];
      if (reads != (predicted_hit[index] ? 0 : 1))
        fail($sformatf("line %h of set %0d: %0d L2 reads, where the replacement order gives %0s",
                       lines[index], lines[index][5:0], reads, predicted_hit[index] ? "a hit" : "a miss"));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Hits past a request that waits for a miss resource
  // ---------------------------------------------------------------------------
  // Warps 8 to 15 of every quadrant stream loads of cached lines while an
  // earlier request waits for a merge place, a miss entry or room in the L2
  // request queue. No fill takes the tag stage meanwhile, so every hit must
  // return HIT_CYCLES after its issue edge.
  line_t hit_lines[$];

  function automatic bit hit_warps_busy();
    for (int warp = 0; warp < BLOCK_WARPS; warp++)
      if (hit_watch[warp] && (pending[warp / WARPS][warp % WARPS].size() != 0 || model.outstanding[warp] != 0))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic stream_hits(string what, int cycles = 100, int limit = 200);
    int waited = 0;
    hit_samples     = 0;
    hit_mistimed    = 0;
    hit_latency_max = 0;
    stream_lines    = hit_lines;
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int warp = quad * WARPS + 8; warp < quad * WARPS + WARPS; warp++)
        hit_watch[warp] = 1'b1;
      streams(1'b1, quad * WARPS + 8, quad * WARPS + WARPS - 1);
    end
    wait_cycles(cycles);
    streams(1'b0);

    while (hit_warps_busy()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: hits of cached lines still owed %0d cycles after the last dispatch",
                       what, limit));
        break;
      end
    end
  endtask

  // Called once the held request has been served and the block is quiet
  function automatic void check_hits(string what);
    foreach (hit_watch[warp])
      hit_watch[warp] = 1'b0;
    if (hit_samples < 50)
      fail($sformatf("%s: only %0d hits with a known issue edge", what, hit_samples));
    else if (hit_mistimed != 0)
      fail($sformatf("%s: %0d of %0d hits returned other than %0d cycles after issue, the latest after %0d",
                     what, hit_mistimed, hit_samples, HIT_CYCLES, hit_latency_max));
    $display("%s: %0d hits, at most %0d cycles from issue to line", what, hit_samples, hit_latency_max);
  endfunction

  task automatic hits_past_held_requests();
    int    joined[5] = '{0, WARPS + 1, 2 * WARPS + 2, 3 * WARPS + 3, 4};
    int    tickets[$];
    int    waited = 0;
    line_t line;
    string what;

    // Sixteen lines of warp 7, in sets 8 to 23
    fill_hold_new = 1'b0;
    hit_lines.delete();
    for (int set = 8; set < 24; set++) begin
      hit_lines.push_back(make_line(set, 1100));
      tickets.push_back(push(7, 1'b0, hit_lines[set - 8], set % 8));
    end
    foreach (tickets[index])
      wait_ticket(tickets[index]);
    tickets.delete();
    drain();

    // Four loads joined to one missing line, then a fifth
    for (int loads = 4; loads <= 5; loads++) begin
      what = $sformatf("%0d loads of one missing line", loads);
      line = make_line(4, 1100 + loads);
      fill_hold_new = 1'b1;
      for (int index = 0; index < loads; index++) begin
        tickets.push_back(push(joined[index], 1'b0, line, 1));
        wait_cycles(2);
      end
      wait_reads(line, 1);
      wait_cycles(40);
      stream_hits(what);
      if (reads_of(line) != 1)
        fail($sformatf("%s: %0d L2 reads of the line", what, reads_of(line)));
      fill_hold_new = 1'b0;
      release_reads();
      foreach (tickets[index])
        wait_ticket(tickets[index]);
      tickets.delete();
      drain();
      check_hits(what);
    end

    // Nine misses to different lines, all miss entries live
    what = "nine misses";
    fill_hold_new = 1'b1;
    for (int index = 0; index <= MSHRS; index++)
      tickets.push_back(push((index % QUADS) * WARPS + index / QUADS, 1'b0, make_line(24 + index, 1100), 2));
    while (model.live_reads() < MSHRS && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (model.live_reads() != MSHRS)
      fail($sformatf("%s: %0d L2 reads, %0d expected", what, model.live_reads(), MSHRS));
    wait_cycles(40);
    stream_hits(what);
    fill_hold_new = 1'b0;
    release_reads();
    foreach (tickets[index])
      wait_ticket(tickets[index]);
    tickets.delete();
    drain();
    check_hits(what);

    // Five stores against a full L2 request queue
    what = "five stores with l2req_ready low";
    l2req_block_until = edge_count + 100000;
    for (int index = 0; index < 5; index++)
      tickets.push_back(push((index % QUADS) * WARPS + 4 + index / QUADS, 1'b1, make_line(40 + index, 1100),
                             8 + index));
    wait_cycles(40);
    stream_hits(what);
    l2req_block_until = edge_count;
    foreach (tickets[index])
      wait_ticket(tickets[index]);
    tickets.delete();
    drain();
    check_hits(what);
  endtask

  // ---------------------------------------------------------------------------
  // Hits behind a held store, in every input queue entry
  // ---------------------------------------------------------------------------
  // With l2req_ready low, four stores fill the L2 request queue and each
  // later store waits in its input queue entry. Entries are taken lowest
  // first, so the store sent after a given number of waiting ones holds the
  // entry of that number. Hits to its line wait behind it. A hit to a line
  // that agrees with it in bits 11:0, and one to the line that differs in set
  // bit 2, return as on an idle block. Eight credits leave room for fewer
  // hits as more stores wait.
  task automatic hits_behind_held_stores();
    line_t  store_line = make_line(56, 1300);
    line_t  alias_line = store_line ^ (line_t'(1) << 12);
    line_t  other_line = store_line ^ line_t'(4);
    int     tickets[$];
    int     store_ticket;
    int     same_ticket;
    int     alias_ticket;
    int     other_ticket;
    int     idle_latency;
    int     latency;

    // Cache the three lines, then time a lone hit of warp 11
    fill_hold_new = 1'b0;
    tickets.push_back(push(12, 1'b0, store_line, 1));
    tickets.push_back(push(12, 1'b0, alias_line, 2));
    tickets.push_back(push(12, 1'b0, other_line, 3));
    foreach (tickets[index])
      wait_ticket(tickets[index]);
    tickets.delete();
    other_ticket = push(11, 1'b0, other_line, 1);
    wait_ticket(other_ticket);
    idle_latency = int'(model.ticket_done_edge[other_ticket] - model.ticket_dispatch_edge[other_ticket]);
    drain();

    for (int held = 0; held < L1_CREDITS; held++) begin
      l2req_block_until = edge_count + 100000;
      for (int index = 0; index < 4; index++)
        tickets.push_back(push(index * WARPS + 13, 1'b1, make_line(24 + index, 1300), 8));
      wait_cycles(12);
      for (int index = 0; index < held; index++)
        tickets.push_back(push((index % QUADS) * WARPS + 4 + index / QUADS, 1'b1, make_line(16 + index, 1300), 8));
      wait_cycles(12);
      store_ticket = push(3 * WARPS + 10, 1'b1, store_line, 8);
      wait_cycles(12);

      same_ticket  = push(WARPS + 11, 1'b0, store_line, 1);
      alias_ticket = -1;
      other_ticket = -1;
      if (held + 3 <= L1_CREDITS) begin
        wait_cycles(3);
        alias_ticket = push(2 * WARPS + 11, 1'b0, alias_line, 1);
      end
      if (held + 4 <= L1_CREDITS) begin
        wait_cycles(3);
        other_ticket = push(11, 1'b0, other_line, 1);
      end
      wait_cycles(24);

      l2req_block_until = edge_count;
      foreach (tickets[index])
        wait_ticket(tickets[index]);
      tickets.delete();
      wait_ticket(store_ticket);
      wait_ticket(same_ticket);
      if (alias_ticket >= 0)
        wait_ticket(alias_ticket);
      if (other_ticket >= 0)
        wait_ticket(other_ticket);

      if (model.ticket_done_edge[same_ticket] <= model.ticket_done_edge[store_ticket])
        fail($sformatf("hit to line %h returned at edge %0d, before the store held behind %0d others reached L2 at edge %0d",
                       store_line, model.ticket_done_edge[same_ticket], held,
                       model.ticket_done_edge[store_ticket]));
      if (alias_ticket >= 0) begin
        latency = int'(model.ticket_done_edge[alias_ticket] - model.ticket_dispatch_edge[alias_ticket]);
        if (latency != idle_latency)
          fail($sformatf("hit to line %h took %0d cycles beside a store to line %h held behind %0d others, %0d idle",
                         alias_line, latency, store_line, held, idle_latency));
      end
      if (other_ticket >= 0) begin
        latency = int'(model.ticket_done_edge[other_ticket] - model.ticket_dispatch_edge[other_ticket]);
        if (latency != idle_latency)
          fail($sformatf("hit to line %h took %0d cycles beside a store to line %h held behind %0d others, %0d idle",
                         other_line, latency, store_line, held, idle_latency));
      end
      drain();
    end
    $display("hits behind a store held in each input queue entry: lone hit %0d cycles", idle_latency);
  endtask

  // ---------------------------------------------------------------------------
  // A full merge list in each miss entry
  // ---------------------------------------------------------------------------
  // Misses to other lines hold the lower miss entries, so four loads of one
  // line fill the merge list of the next entry. A fifth load of that line
  // must wait in its input queue entry, which keeps its credit, and return
  // after the fill. With all eight entries live no request leaves the queue
  // early, so the last entry is not tried.
  task automatic full_lists_in_each_miss_entry();
    int    tickets[$];
    line_t line;

    for (int entry = 0; entry < MSHRS - 1; entry++) begin
      fill_hold_new = 1'b1;
      for (int index = 0; index < entry; index++) begin
        line = make_line(index, 1400 + entry);
        tickets.push_back(push(index * 5 + 1, 1'b0, line, 1));
        wait_reads(line, 1);
      end

      line = make_line(32, 1400 + entry);
      for (int quad = 0; quad < QUADS; quad++)
        tickets.push_back(push(quad * WARPS + 14, 1'b0, line, 2));
      wait_reads(line, 1);
      wait_cycles(12);
      tickets.push_back(push(3 * WARPS + 15, 1'b0, line, 3));
      wait_cycles(20);
      if (reads_of(line) != 1)
        fail($sformatf("line %h read %0d times while its merge list in miss entry %0d was full",
                       line, reads_of(line), entry));

      fill_hold_new = 1'b0;
      release_reads();
      foreach (tickets[index])
        wait_ticket(tickets[index], 400);
      tickets.delete();
      drain();
    end
  endtask

  task automatic run_l1_hazards();
    line_t   line_a, line_b;
    line_t   first_four[$];
    line_t   next_two[$];
    line_t   last_four[$];
    line_t   first_two[$];
    TagModel tags = new();
    int      tickets[$];
    int      ticket;

    fill_delay_min = 0;
    fill_delay_max = 0;
    fill_in_order  = 1'b1;

    // Replacement order. Every set takes four lines, then two more set by
    // set, so that no other set installs between a set's fifth and sixth
    // line. Each set then holds lines 3 to 6, and lines 1 and 2 miss again.
    for (int set = 0; set < 64; set++) begin
      for (int index = 0; index < 4; index++)
        first_four.push_back(make_line(set, 300 + index));
      for (int index = 4; index < 6; index++)
        next_two.push_back(make_line(set, 300 + index));
      for (int index = 2; index < 6; index++)
        last_four.push_back(make_line(set, 300 + index));
      for (int index = 0; index < 2; index++)
        first_two.push_back(make_line(set, 300 + index));
    end
    expect_lookups(tags, first_four, 1'b0);
    expect_lookups(tags, next_two, 1'b1);
    expect_lookups(tags, last_four, 1'b0);
    expect_lookups(tags, first_two, 1'b0);
    drain();

    // Merged loads on a fill, followed at once by a second fill
    fill_hold_new = 1'b1;
    line_a = make_line(10, 1);
    line_b = make_line(11, 1);
    for (int quad = 0; quad < QUADS; quad++)
      tickets.push_back(push(quad * WARPS + 3, 1'b0, line_a, 1));
    tickets.push_back(push(2, 1'b0, line_b, 1));
    tickets.push_back(push(WARPS + 2, 1'b0, line_b, 2));
    wait_reads(line_a, 1);
    wait_reads(line_b, 1);
    wait_cycles(30);
    if (reads_of(line_a) != 1 || reads_of(line_b) != 1)
      fail("loads to one missing line did not merge");
    void'(release_read_of(line_a));
    void'(release_read_of(line_b));
    foreach (tickets[index])
      wait_ticket(tickets[index]);
    tickets.delete();
    drain();

    // A store during a pending miss with merged loads, both fill orders
    for (int order = 0; order < 2; order++) begin
      line_a = make_line(12 + order, 2);
      tickets.push_back(push(4, 1'b0, line_a, 2));
      tickets.push_back(push(WARPS + 5, 1'b0, line_a, 2));
      wait_reads(line_a, 1);
      wait_cycles(10);
      ticket = push(2 * WARPS + 6, 1'b1, line_a, 9);
      wait_ticket(ticket);
      tickets.push_back(push(2 * WARPS + 6, 1'b0, line_a, 3));
      tickets.push_back(push(3 * WARPS + 7, 1'b0, line_a, 3));
      wait_reads(line_a, 2);
      wait_cycles(10);
      if (order == 0) begin
        void'(release_read_of(line_a));
        wait_cycles(12);
        void'(release_read_of(line_a));
      end else begin
        // Newer fill first, so a stale install would overwrite it
        for (int index = pending_reads.size() - 1; index >= 0; index--) begin
          if (pending_reads[index].line == line_a) begin
            pending_reads[index].hold       = 1'b0;
            pending_reads[index].ready_edge = edge_count;
            break;
          end
        end
        wait_cycles(12);
        void'(release_read_of(line_a));
      end
      foreach (tickets[index])
        wait_ticket(tickets[index]);
      tickets.delete();
      ticket = push(8, 1'b0, line_a, 4);
      fill_hold_new = 1'b0;
      wait_ticket(ticket);
      fill_hold_new = 1'b1;
      drain();
    end

    // A store and a load of one warp in consecutive slots while the line
    // misses, swept one cycle at a time against the fill, the pair from the
    // allocating warp or from another one
    for (int offset = -6; offset <= 9; offset++) begin
      int pair_warp = (offset % 2 == 0) ? 8 : WARPS + 8;
      line_a = make_line(20 + offset + 6, 3);
      line_b = make_line(60, 30 + offset + 6);
      tickets.push_back(push(8, 1'b0, line_a, 1));
      tickets.push_back(push(2 * WARPS + 8, 1'b0, line_b, 1));
      wait_reads(line_a, 1);
      wait_cycles(4);
      if (offset < 0) begin
        tickets.push_back(push(pair_warp, 1'b1, line_a, 10));
        tickets.push_back(push(pair_warp, 1'b0, line_a, 2));
        wait_cycles(-offset);
        void'(release_read_of(line_a));
      end else begin
        void'(release_read_of(line_a));
        wait_cycles(offset);
        tickets.push_back(push(pair_warp, 1'b1, line_a, 10));
        tickets.push_back(push(pair_warp, 1'b0, line_a, 2));
      end
      wait_cycles(30);
      release_reads();
      fill_hold_new = 1'b0;
      foreach (tickets[index])
        wait_ticket(tickets[index]);
      tickets.delete();
      wait_ticket(push(2 * WARPS + 9, 1'b0, line_a, 5));
      drain();
      fill_hold_new = 1'b1;
    end

    // Misses and stores leaving the input queue back to back against a
    // nearly full L2 request queue
    fill_hold_new = 1'b0;
    for (int stores = 0; stores < 6; stores++) begin
      l2req_block_until = edge_count + 1000;
      for (int index = 0; index < stores; index++)
        tickets.push_back(push(3 * WARPS + index, 1'b1, make_line(index, 40 + stores), 8));
      wait_cycles(12);
      for (int index = 0; index < 3; index++)
        tickets.push_back(push(WARPS + 14, 1'b0, make_line(44 + index, 40 + stores), index + 1));
      wait_cycles(30);
      l2req_block_until = edge_count;
      foreach (tickets[index])
        wait_ticket(tickets[index]);
      tickets.delete();
      drain();
    end
    line_a = make_line(47, 41);
    l2req_block_until = edge_count + 1000;
    tickets.push_back(push(0, 1'b0, line_a, 1));
    tickets.push_back(push(1, 1'b1, line_a, 9));
    tickets.push_back(push(2, 1'b0, line_a, 1));
    wait_cycles(40);
    l2req_block_until = edge_count;
    foreach (tickets[index])
      wait_ticket(tickets[index]);
    tickets.delete();
    drain();

    // Loads to one line back to back into a merge list
    for (int loads = 3; loads <= 5; loads++) begin
      line_a = make_line(48 + loads, 42);
      l2req_block_until = edge_count + 1000;
      tickets.push_back(push(WARPS + 1, 1'b0, line_a, 1));
      wait_cycles(3);
      for (int index = 0; index < loads; index++)
        tickets.push_back(push(2 * WARPS + 1 + index / 4, 1'b0, line_a, 1 + index % 4));
      wait_cycles(30);
      l2req_block_until = edge_count;
      foreach (tickets[index])
        wait_ticket(tickets[index]);
      tickets.delete();
      drain();
    end
    fill_hold_new = 1'b1;

    // One free miss entry and two misses back to back
    for (int index = 0; index < MSHRS - 1; index++) begin
      line_t line = make_line(30 + index, 4);
      tickets.push_back(push(index * 5, 1'b0, line, 1));
      wait_reads(line, 1);
    end
    line_a = make_line(40, 4);
    line_b = make_line(41, 4);
    tickets.push_back(push(2 * WARPS + 11, 1'b0, line_a, 1));
    tickets.push_back(push(2 * WARPS + 11, 1'b0, line_b, 2));
    wait_cycles(40);
    if (model.live_reads() != MSHRS)
      fail($sformatf("%0d miss entries read from L2 with one free and two misses, %0d expected",
                     model.live_reads(), MSHRS));
    release_reads();
    wait_cycles(2);
    fill_hold_new = 1'b0;
    foreach (tickets[index])
      wait_ticket(tickets[index]);
    tickets.delete();
    drain();

    // Two merges into a merge list with one free place
    fill_hold_new = 1'b1;
    line_a = make_line(42, 5);
    for (int index = 0; index < MERGE_PLACES - 1; index++)
      tickets.push_back(push(index * WARPS + 12, 1'b0, line_a, 1));
    wait_reads(line_a, 1);
    wait_cycles(20);
    tickets.push_back(push(3 * WARPS + 13, 1'b0, line_a, 1));
    tickets.push_back(push(3 * WARPS + 13, 1'b0, line_a, 2));
    wait_cycles(30);
    if (reads_of(line_a) != 1)
      fail($sformatf("line %h read %0d times while its merge list was full", line_a, reads_of(line_a)));
    release_reads();
    fill_hold_new = 1'b0;
    foreach (tickets[index])
      wait_ticket(tickets[index]);
    tickets.delete();
    drain();

    hits_past_held_requests();
    hits_behind_held_stores();
    full_lists_in_each_miss_entry();
    check_l1_counters();
  endtask

  // ===========================================================================
  // Run: l2_backpressure
  // ===========================================================================
  bit burst_active = 1'b0;

  task automatic l2_bursts();
    while (burst_active) begin
      l2req_block_until = edge_count + longint'(random.range(10, 30));
      wait_cycles(random.range(15, 50));
    end
  endtask

  task automatic run_l2_backpressure();
    line_t line_a, line_b, line_c;
    int    tickets[$];
    int    store_ticket, load_ticket;

    fill_delay_min = 1;
    fill_delay_max = 8;

    // Store and miss streams under bursts of back-pressure
    burst_active = 1'b1;
    fork
      l2_bursts();
      begin
        for (int round = 0; round < 8; round++) begin
          for (int index = 0; index < 12; index++) begin
            int    warp  = index * 5 + (round % 5);
            line_t store_line = make_line(index * 3 + round, 500 + index);
            void'(push(warp, 1'b1, store_line, 8 + round % 4));
            void'(push(warp, 1'b0, store_line, round % 8));
            void'(push(warp, 1'b0, make_line(index + 40, 600 + round * 16 + index), (round + 3) % 8));
          end
          wait_cycles(random.range(10, 40));
        end
        drain(8000);
        burst_active = 1'b0;
      end
    join

    // Warp 5 stores r7 to line A, then loads r7 from line B that hits
    line_a = make_line(50, 700);
    line_b = make_line(51, 700);
    line_c = make_line(52, 700);
    wait_ticket(push(5, 1'b0, line_c, 7));
    wait_ticket(push(5, 1'b0, line_b, 3));
    l2req_block_until = edge_count + 30;
    store_ticket = push(5, 1'b1, line_a, 7);
    load_ticket  = push(5, 1'b0, line_b, 7);
    wait_ticket(store_ticket);
    wait_ticket(load_ticket);
    if (model.ticket_done_edge[load_ticket] <= model.ticket_done_edge[store_ticket])
      fail("the load to r7 returned before the store from r7 was accepted");
    if (model.ticket_done_edge[store_ticket] <= l2req_block_until)
      fail("the store was accepted while l2req_ready was low");
    drain();

    // Requests from three quadrants against a full L2 request queue
    l2req_block_until = edge_count + 1000;
    for (int index = 0; index < 6; index++)
      tickets.push_back(push(index, 1'b1, make_line(index, 800), 8));
    wait_cycles(30);
    tickets.push_back(push(WARPS + 1, 1'b1, make_line(7, 800), 9));
    tickets.push_back(push(2 * WARPS + 1, 1'b0, make_line(8, 800), 1));
    tickets.push_back(push(3 * WARPS + 1, 1'b1, make_line(9, 800), 9));
    tickets.push_back(push(3 * WARPS + 1, 1'b0, make_line(9, 800), 2));
    wait_cycles(40);
    l2req_block_until = edge_count;
    foreach (tickets[index])
      wait_ticket(tickets[index]);
    tickets.delete();

    // Every scoreboard entry of every warp. A store from the register of a
    // load that misses behind zero to three hits, with one younger hit after
    // it where an entry is left, waits for that line,
    // eight warps at a time so that no store queues behind a miss that
    // waits for a free miss entry.
    for (int warp = 0; warp < BLOCK_WARPS; warp++)
      void'(push(warp, 1'b0, make_line(warp, 950), 20));
    drain();
    fill_delay_min = 30;
    fill_delay_max = 40;
    for (int round = 0; round < 4; round++) begin
      for (int first = 0; first < BLOCK_WARPS; first += MSHRS) begin
        for (int warp = first; warp < first + MSHRS; warp++) begin
          for (int index = 0; index < round; index++)
            void'(push(warp, 1'b0, make_line(warp, 950), 21 + index));
          void'(push(warp, 1'b0, make_line(warp, 970 + round), 21 + round));
          if (round < 3)
            void'(push(warp, 1'b0, make_line(warp, 950), 25));
          void'(push(warp, 1'b1, make_line(warp, 960), 21 + round));
        end
        drain();
      end
    end
    fill_delay_min = 1;
    fill_delay_max = 8;

    // A load to the register of a store held by l2req_ready waits for the
    // store's handshake
    for (int round = 0; round < 4; round++) begin
      l2req_block_until = edge_count + 20;
      for (int warp = 0; warp < BLOCK_WARPS; warp++) begin
        for (int index = 0; index <= round; index++)
          void'(push(warp, 1'b0, make_line(warp, 950), 21 + index));
        void'(push(warp, 1'b1, make_line(warp, 960), 21 + round));
        void'(push(warp, 1'b0, make_line(warp, 950), 21 + round));
      end
      drain();
    end

    // Same-warp stores and loads through repeated stalls
    burst_active = 1'b1;
    fork
      l2_bursts();
      begin
        for (int index = 0; index < 24; index++) begin
          line_t line = make_line(index % 6, 900 + index % 6);
          void'(push(2 * WARPS + 2, index % 3 != 2, line, index % 3 == 2 ? index % 8 : 8 + index % 4));
        end
        drain(6000);
        burst_active = 1'b0;
      end
    join
    check_l1_counters();
  endtask

  // ===========================================================================
  // Run: throttle
  // ===========================================================================
  // Reads the scores of some warps and checks them, the bucket sums, the
  // cutoff and the throttled bits against the model
  task automatic check_throttle(int warps[$]);
    foreach (warps[index]) begin
      int warp = warps[index];
      apb_expect(address_of(warp / WARPS + 1, 16 + warp % WARPS), 32'(throttle.score[warp]),
                 $sformatf("SCORE of warp %0d", warp));
    end
    for (int index = 0; index < BUCKETS; index++)
      apb_expect(address_of(WINDOW_TOP, 16 + index), 32'(throttle.bucket_sum(index)),
                 $sformatf("BUCKET_SUM %0d", index));
    apb_expect(address_of(WINDOW_TOP, 2), 32'(throttle.cutoff()), "CUTOFF");
    for (int quad = 0; quad < QUADS; quad++)
      apb_expect(address_of(quad + 1, 3), 32'(throttle.throttled(quad)),
                 $sformatf("THROTTLED of quadrant %0d", quad));
  endtask

  // Finds the decay tick counts that explain the scores read back. While no
  // tick has been seen since the core reset, each quadrant is tried as the
  // first.
  task automatic match_decay(int warps[$], int fewest, int most);
    int           scores[int];
    logic [31:0]  data;
    ThrottleModel starts[$];
    ThrottleModel fits[$];
    bit           seen[int];
    foreach (warps[index]) begin
      apb_read(address_of(warps[index] / WARPS + 1, 16 + warps[index] % WARPS), data);
      scores[warps[index]] = int'(data);
    end
    if (decay_states.size() > 0) begin
      starts = decay_states;
    end else begin
      for (int quad = 0; quad < QUADS; quad++) begin
        ThrottleModel start = throttle.copy();
        start.next_quadrant = quad;
        starts.push_back(start);
      end
    end
    if (fewest < 0)
      fewest = 0;

    foreach (starts[index]) begin
      ThrottleModel trial = starts[index].copy();
      trial.score    = throttle.score;
      trial.amount   = throttle.amount;
      trial.capacity = throttle.capacity;
      repeat (fewest) trial.tick();
      for (int ticks = fewest; ticks <= most; ticks++) begin
        bit same = 1'b1;
        int key  = trial.next_quadrant;
        foreach (warps[position])
          if (trial.score[warps[position]] != scores[warps[position]])
            same = 1'b0;
        foreach (trial.quadrant_ticks[quad])
          key = key * WARPS + trial.quadrant_ticks[quad] % WARPS;
        if (same && !seen.exists(key)) begin
          seen[key] = 1'b1;
          fits.push_back(trial.copy());
        end
        trial.tick();
      end
    end

    if (fits.size() == 0) begin
      fail($sformatf("no count of decay ticks from %0d to %0d explains the scores read back", fewest, most));
    end else begin
      throttle     = fits[0];
      decay_states = fits;
      $display("decay matched in %0d positions", fits.size());
    end
  endtask

  // Picks a capacity under which some of the warps are throttled and some not
  function automatic bit choose_capacity(int warps[$]);
    for (int index = BUCKETS - 1; index > 0; index--) begin
      int total = 0;
      bit some_throttled = 1'b0;
      bit some_free      = 1'b0;
      for (int bucket = index; bucket < BUCKETS; bucket++)
        total += throttle.bucket_sum(bucket);
      throttle.capacity = total;
      foreach (warps[position]) begin
        if (throttle.bucket(warps[position]) < throttle.cutoff())
          some_throttled = 1'b1;
        else
          some_free = 1'b1;
      end
      if (some_throttled && some_free)
        return 1'b1;
    end
    throttle.capacity = 'hFFFF;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Score loop
  // ---------------------------------------------------------------------------
  // Warp 3 has score 0 and warp 21 a score of 64, and a capacity of 70 leaves
  // the cutoff at 0. The probing load of warp 3 hits its victim tags, and its
  // score of 16 lifts the cutoff to 1, which throttles warp 3. A second load
  // of warp 3, a hit, follows the probing load offset cycles later. It issues
  // only if its issue edge is not after the edge at which the mask closes.
  // The probing load's line is held in L2, so no fill takes the tag stage.
  task automatic score_loop_trial(int offset, output bit issued, output int distance);
    int    warp   = 3;
    int    other  = WARPS + 5;
    line_t near   = make_line(44, 9300);
    int    idle_latency;
    int    probe_ticket;
    int    late_ticket;

    core_reset_pulse(30.0);
    wait_ports_open();
    wait_cycles(4);
    throttle.capacity = 70;
    apb_write(address_of(WINDOW_TOP, 0), 70);

    // Four victim-tag hits for warp 21 and none yet for warp 3
    serial_warp[warp]  = 1'b1;
    serial_warp[other] = 1'b1;
    void'(push(warp, 1'b0, near, 1));
    for (int index = 0; index < 9; index++)
      void'(push(other, 1'b0, alias_line(21, 9300, index), 2));
    for (int index = 0; index < 5; index++)
      void'(push(warp, 1'b0, alias_line(20, 9300, index), 2));
    drain();
    serial_warp[warp]  = 1'b0;
    serial_warp[other] = 1'b0;
    late_ticket = push(warp, 1'b0, near, 4);
    wait_ticket(late_ticket);
    idle_latency = int'(model.ticket_done_edge[late_ticket] - model.ticket_dispatch_edge[late_ticket]);
    wait_cycles(4);

    // Probing load, then the late load
    fill_hold_new = 1'b1;
    probe_ticket  = push(warp, 1'b0, alias_line(20, 9300, 5), 3);
    wait_cycles(offset);
    late_ticket = push(warp, 1'b0, near, 4);
    wait_cycles(40);
    issued   = ticket_finished(late_ticket);
    distance = int'(model.ticket_dispatch_edge[late_ticket] - model.ticket_dispatch_edge[probe_ticket]);
    if (issued && model.ticket_done_edge[late_ticket] - model.ticket_dispatch_edge[late_ticket] != idle_latency)
      fail($sformatf("late load took %0d cycles, %0d with the block idle",
                     model.ticket_done_edge[late_ticket] - model.ticket_dispatch_edge[late_ticket], idle_latency));
    if (!issued && offset == 18) begin
      throttle.score[other] = 64;
      throttle.score[warp]  = 16;
      check_throttle('{warp, other});
    end

    throttle.capacity = 'hFFFF;
    apb_write(address_of(WINDOW_TOP, 0), 32'hFFFF);
    wait_ticket(late_ticket);
    fill_hold_new = 1'b0;
    release_reads();
    drain();
  endtask

  // Both loads take the same path from dispatch to issue, so the largest
  // distance at which the late load still issues is the number of edges from
  // the probing load's issue to the edge that closes the mask. Eight of them
  // reach the hit register: issue to tag stage (3), the L1's probe register,
  // the top's fan-out, the probe input register, the victim-tag macro and
  // the hit register. The rest is the score loop.
  task automatic measure_score_loop();
    int last_issued = -1;
    int first_held  = -1;
    int loop_cycles;
    for (int offset = 8; offset <= 18; offset++) begin
      bit issued;
      int distance;
      score_loop_trial(offset, issued, distance);
      if (issued && first_held >= 0)
        fail($sformatf("late load at distance %0d issued after one at %0d was held", distance, first_held));
      if (issued)
        last_issued = distance;
      else if (first_held < 0)
        first_held = distance;
    end
    if (last_issued < 0 || first_held < 0) begin
      fail($sformatf("no edge of the throttle mask within the sweep (last issued %0d, first held %0d)",
                     last_issued, first_held));
      return;
    end
    loop_cycles = last_issued - 8;
    $display("FIGURE score_loop_issue_cycles %0d", last_issued);
    $display("FIGURE score_loop_cycles %0d", loop_cycles);
    if (loop_cycles > 8)
      fail($sformatf("victim-tag hit to throttle mask took %0d cycles, limit 8", loop_cycles));
    if (loop_cycles != 6)
      fail($sformatf("victim-tag hit to throttle mask took %0d cycles, the interface gives six", loop_cycles));
  endtask

  task automatic run_throttle();
    int          active[$];
    int          tickets[$];
    int          warps_sampled[$];
    int          buckets_before[int];
    logic [31:0] data;
    apb_result_t result;
    real         enable_start, enable_end;
    int          increments[QUADS] = '{100, 150, 200, 250};
    int          amounts[QUADS]    = '{33, 41, 47, 59};
    int          period = 3;
    int          throttled_warp = -1;
    int          free_warp      = -1;
    int          top_warp       = WARPS + 6;

    fill_delay_min = 1;
    fill_delay_max = 4;
    for (int quad = 0; quad < QUADS; quad++) begin
      apb_write(address_of(quad + 1, 0), increments[quad]);
      apb_write(address_of(quad + 1, 1), amounts[quad]);
      throttle.amount[quad]    = amounts[quad];
    end

    // Victim-tag hits: each warp cycles through five lines of its own set,
    // one load at a time, so the first miss of the second pass must hit
    for (int quad = 0; quad < QUADS; quad++) begin
      active.push_back(quad * WARPS + 2);
      active.push_back(quad * WARPS + 9);
    end
    foreach (active[index]) begin
      int warp = active[index];
      serial_warp[warp] = 1'b1;
      for (int step = 0; step < 10 + 2 * (index % 3); step++)
        tickets.push_back(push(warp, 1'b0, make_line(index * 8 + 1, 5000 + index * 16 + step % 5), step % 8));
    end
    foreach (tickets[index])
      wait_ticket(tickets[index], 4000);
    tickets.delete();
    drain();
    foreach (active[index])
      serial_warp[active[index]] = 1'b0;

    // Scores are whole multiples of the increment, with at least one hit
    foreach (active[index]) begin
      int warp = active[index];
      int quad = warp / WARPS;
      int misses_of_warp = 0;
      for (int step = 0; step < 5; step++)
        misses_of_warp += reads_of(make_line(index * 8 + 1, 5000 + index * 16 + step));
      apb_read(address_of(quad + 1, 16 + warp % WARPS), data);
      if (data < increments[quad] || (data != SCORE_MAX && data % increments[quad] != 0) ||
          data > increments[quad] * misses_of_warp)
        fail($sformatf("warp %0d score %0d after %0d misses with increment %0d",
                       warp, data, misses_of_warp, increments[quad]));
      throttle.score[warp] = int'(data);
    end
    for (int warp = 0; warp < BLOCK_WARPS; warp += 7)
      warps_sampled.push_back(warp);
    check_throttle(warps_sampled);

    // Throttled loads wait while stores still issue
    if (!choose_capacity(active)) begin
      fail("no capacity throttles some of the warps and not others");
    end else begin
      int store_ticket, load_ticket, free_ticket;
      apb_write(address_of(WINDOW_TOP, 0), throttle.capacity);
      check_throttle(active);
      foreach (active[index]) begin
        if (throttle.bucket(active[index]) < throttle.cutoff() && throttled_warp < 0)
          throttled_warp = active[index];
        if (throttle.bucket(active[index]) >= throttle.cutoff())
          free_warp = active[index];
      end
      store_ticket = push(throttled_warp, 1'b1, make_line(60, 6000), 12);
      load_ticket  = push(throttled_warp, 1'b0, make_line(61, 6000), 13);
      free_ticket  = push(free_warp, 1'b0, make_line(62, 6000), 13);
      wait_ticket(store_ticket);
      wait_ticket(free_ticket);
      wait_cycles(150);
      if (ticket_finished(load_ticket))
        fail($sformatf("throttled warp %0d issued a load", throttled_warp));
      if (reads_of(make_line(61, 6000)) != 0)
        fail("a throttled load reached L2");
      throttle.capacity = 'hFFFF;
      apb_write(address_of(WINDOW_TOP, 0), 32'hFFFF);
      wait_ticket(load_ticket);
      drain();
    end

    // Decay across bucket edges in every quadrant
    void'(choose_capacity(active));
    apb_write(address_of(WINDOW_TOP, 0), throttle.capacity);
    foreach (active[index])
      buckets_before[active[index]] = throttle.bucket(active[index]);
    apb_transfer(1'b1, address_of(WINDOW_TOP, 1), period, result);
    judge(result, 1'b1);
    enable_start = result.start_ns;
    enable_end   = result.end_ns;
    wait_cycles(64 * period * 2 + 20);
    apb_transfer(1'b1, address_of(WINDOW_TOP, 1), 0, result);
    judge(result, 1'b1);
    wait_cycles(10);
    match_decay(active,
                int'((result.start_ns - enable_end) / period_ns) / period - 2,
                int'((result.end_ns - enable_start) / period_ns) / period + 2);
    check_throttle(active);
    for (int quad = 0; quad < QUADS; quad++) begin
      bit crossed = 1'b0;
      foreach (active[index])
        if (active[index] / WARPS == quad && throttle.bucket(active[index]) != buckets_before[active[index]])
          crossed = 1'b1;
      if (!crossed)
        fail($sformatf("decay crossed no bucket edge in quadrant %0d", quad));
    end

    // Hits and decay together in quadrant 0, from a core reset. Each warp
    // misses one load at a time through new lines of its own set that share
    // bits 28:0, so every load from the sixth on hits its victim tags and the
    // hits are known exactly. Then decay runs every cycle while the warps with
    // bit 2 set keep hitting, and every score must match one count of decay
    // ticks on top of its hits. A hit and a decay combined wrongly, on one
    // warp or on two, leave a score that no count explains.
    begin
      int all_warps[$];
      int local_warps[$];
      int struck[$];
      int throttled_warps[$];
      int store_tickets[$];
      int load_tickets[$];
      core_reset_pulse(40.0);
      wait_ports_open();
      wait_cycles(4);
      apb_write(address_of(1, 0), 60);
      for (int warp = 0; warp < WARPS; warp++) begin
        local_warps.push_back(warp);
        if (warp[2])
          struck.push_back(warp);
        serial_warp[warp] = 1'b1;
        for (int index = 0; index < (warp[2] ? 10 : 20); index++)
          void'(push(warp, 1'b0, alias_line(warp, 8000 + warp, index), index % 4));
      end
      drain(8000);
      foreach (local_warps[index]) begin
        int warp = local_warps[index];
        throttle.score[warp] = 60 * ((warp[2] ? 10 : 20) - 5);
        apb_expect(address_of(1, 16 + warp), 32'(throttle.score[warp]),
                   $sformatf("SCORE of warp %0d after its victim-tag hits", warp));
      end

      apb_write(address_of(1, 0), 8);
      apb_write(address_of(1, 1), 2);
      throttle.amount[0] = 2;
      apb_transfer(1'b1, address_of(WINDOW_TOP, 1), 1, result);
      judge(result, 1'b1);
      enable_start = result.start_ns;
      enable_end   = result.end_ns;
      for (int round = 0; round < 40; round++)
        foreach (struck[index])
          void'(push(struck[index], 1'b0, alias_line(struck[index], 8000 + struck[index], 20 + round), round % 4));
      drain(8000);
      apb_transfer(1'b1, address_of(WINDOW_TOP, 1), 0, result);
      judge(result, 1'b1);
      wait_cycles(10);
      foreach (local_warps[index])
        serial_warp[local_warps[index]] = 1'b0;
      foreach (struck[index]) begin
        int reads = 0;
        for (int round = 0; round < 40; round++)
          reads += reads_of(alias_line(struck[index], 8000 + struck[index], 20 + round));
        if (reads != 40)
          fail($sformatf("warp %0d read %0d of its 40 new lines from L2", struck[index], reads));
        throttle.score[struck[index]] += 8 * 40;
      end
      match_decay(local_warps, int'((result.start_ns - enable_end) / period_ns) - 2,
                  int'((result.end_ns - enable_start) / period_ns) + 2);

      for (int warp = 0; warp < BLOCK_WARPS; warp++) begin
        apb_read(address_of(warp / WARPS + 1, 16 + warp % WARPS), data);
        throttle.score[warp] = int'(data);
        all_warps.push_back(warp);
      end
      check_throttle('{});
      if (choose_capacity(all_warps)) begin
        apb_write(address_of(WINDOW_TOP, 0), throttle.capacity);
        check_throttle('{});
      end

      // With no capacity every warp below the highest bucket is throttled.
      // One warp at a time sends a store with a load behind it, and the load
      // must wait in its buffer after the store has left, even in the slot
      // that the store's eligibility had already requested.
      throttle.capacity = 0;
      apb_write(address_of(WINDOW_TOP, 0), 0);
      for (int warp = 0; warp < BLOCK_WARPS; warp++) begin
        if (throttle.bucket(warp) >= throttle.cutoff())
          continue;
        throttled_warps.push_back(warp);
        store_tickets.push_back(push(warp, 1'b1, make_line(warp, 8500), 30));
        load_tickets.push_back(push(warp, 1'b0, make_line(warp, 8600), 31));
        while (pending_total() != 0)
          @(posedge clk);
        wait_cycles(6);
      end
      foreach (store_tickets[index])
        wait_ticket(store_tickets[index]);
      wait_cycles(100);
      foreach (load_tickets[index])
        if (ticket_finished(load_tickets[index]))
          fail($sformatf("throttled warp %0d issued the load behind its store", throttled_warps[index]));
      if (throttled_warps.size() < BLOCK_WARPS / 2)
        fail($sformatf("only %0d warps throttled with no capacity", throttled_warps.size()));
      throttle.capacity = 'hFFFF;
      apb_write(address_of(WINDOW_TOP, 0), 32'hFFFF);
      foreach (load_tickets[index])
        wait_ticket(load_tickets[index]);
      drain();
    end

    // The highest warp decays across bucket edges and keeps issuing loads
    core_reset_pulse(40.0);
    wait_ports_open();
    wait_cycles(4);
    apb_write(address_of(2, 0), 300);
    serial_warp[top_warp] = 1'b1;
    for (int step = 0; step < 10; step++)
      tickets.push_back(push(top_warp, 1'b0, make_line(17, 7000 + step % 5), step % 8));
    foreach (tickets[index])
      wait_ticket(tickets[index]);
    tickets.delete();
    serial_warp[top_warp] = 1'b0;
    drain();
    apb_read(address_of(2, 16 + 6), data);
    if (data < 300)
      fail($sformatf("warp %0d score %0d after a victim-tag hit of 300", top_warp, data));
    throttle.score[top_warp] = int'(data);
    throttle.capacity = 1;
    apb_write(address_of(WINDOW_TOP, 0), 1);
    for (int quad = 0; quad < QUADS; quad++) begin
      apb_write(address_of(quad + 1, 1), 120);
      throttle.amount[quad] = 120;
    end
    check_throttle('{top_warp});

    // The warp streams hits from three of its lines, first without decay
    stream_lines.delete();
    for (int step = 2; step < 5; step++)
      stream_lines.push_back(make_line(17, 7000 + step));
    stream_on[top_warp] = 1'b1;
    wait_cycles(60);
    largest_gap[top_warp] = 0;
    wait_cycles(200);
    begin
      int calm_gap     = largest_gap[top_warp];
      int calm_returns = returns_by_warp[top_warp];
      largest_gap[top_warp] = 0;
      apb_write(address_of(WINDOW_TOP, 1), 1);
      wait_cycles(64 * 9);
      apb_write(address_of(WINDOW_TOP, 1), 0);
      if (largest_gap[top_warp] > calm_gap)
        fail($sformatf("warp %0d paused %0d cycles between returns while decaying, %0d before",
                       top_warp, largest_gap[top_warp], calm_gap));
      if (returns_by_warp[top_warp] <= calm_returns + 64)
        fail("the highest warp stopped issuing loads while decaying");
    end
    stream_on[top_warp] = 1'b0;
    drain();
    apb_read(address_of(2, 16 + 6), data);
    if (data != 0)
      fail($sformatf("warp %0d score %0d after nine decay rounds of 120", top_warp, data));
    throttle.score[top_warp] = int'(data);
    check_throttle('{top_warp});

    measure_score_loop();
  endtask

  // ===========================================================================
  // Run: vta_storm
  // ===========================================================================
  // Two victims of one warp land in one victim-tag index and both must be
  // found. Stores empty the set between the steps, because an invalidated
  // line is not sent to the victim tags, so the only inserts are the two
  // evictions and the probes that follow evict nothing.
  task automatic two_victims(int warp, int tag);
    line_t first[$];
    line_t second[$];
    int    set = warp;
    for (int index = 0; index < 5; index++) begin
      first.push_back(make_line(set, tag + index));
      second.push_back(make_line(set, tag + 8 + index));
    end
    foreach (first[index])
      void'(push(warp, 1'b0, first[index], index));
    foreach (first[index])
      void'(push(warp, 1'b1, first[index], 10));
    foreach (second[index])
      void'(push(warp, 1'b0, second[index], index));
    foreach (second[index])
      void'(push(warp, 1'b1, second[index], 10));
    for (int index = 0; index < 4; index++)
      void'(push(warp, 1'b0, first[index], index));
    for (int index = 0; index < 4; index++)
      void'(push(warp, 1'b1, first[index], 10));
    for (int index = 0; index < 4; index++)
      void'(push(warp, 1'b0, second[index], index));
    for (int index = 0; index < 4; index++)
      void'(push(warp, 1'b1, second[index], 10));
  endtask

  task automatic run_vta_storm();
    line_t       lines[$];
    logic [31:0] drops[QUADS];
    logic [31:0] evictions;
    int          installs[int];
    int          bound = 0;
    int          tested[$];

    // Each tested warp must score two victim-tag hits
    for (int quad = 0; quad < QUADS; quad++)
      for (int index = 0; index < 4; index++)
        tested.push_back(quad * WARPS + 5 * index);
    foreach (tested[index]) begin
      serial_warp[tested[index]] = 1'b1;
      two_victims(tested[index], 100 * index);
    end
    drain(8000);
    foreach (tested[index]) begin
      serial_warp[tested[index]] = 1'b0;
      throttle.score[tested[index]] = 2 * 16;
    end
    check_throttle(tested);
    model.clear_counts();
    for (int word = 0; word < 6; word++)
      apb_write(address_of(WINDOW_L1, word), 0);

    small_line_set(lines, 4, 10, 3);
    fill_delay_min = 0;
    fill_delay_max = 2;
    random_traffic(700, lines, 0, 2 * WARPS, 3 * WARPS - 1);
    drain(8000);

    // The busy quadrant must read 0 as well, because each insert arrives with
    // two idle probe cycles that drain the insert queue.
    for (int quad = 0; quad < QUADS; quad++) begin
      apb_read(address_of(quad + 1, 2), drops[quad]);
      if (drops[quad] != 0)
        fail($sformatf("VTA_DROPS of quadrant %0d is %0d", quad, drops[quad]));
    end
    apb_read(address_of(WINDOW_L1, 4), evictions);
    foreach (model.fill_history[index]) begin
      int set = int'(model.fill_history[index].line[5:0]);
      installs[set] = installs.exists(set) ? installs[set] + 1 : 1;
    end
    foreach (installs[set])
      if (installs[set] > 4)
        bound += installs[set] - 4;
    if (evictions < bound)
      fail($sformatf("EVICTIONS %0d below the %0d that the installs force", evictions, bound));
    $display("FIGURE vta_drops %0d", drops[2]);
    $display("FIGURE evictions %0d", evictions);
    check_l1_counters();

    // Clear on write
    apb_write(address_of(3, 2), 32'hFFFF_FFFF);
    apb_expect(address_of(3, 2), 0, "VTA_DROPS after a write");
  endtask

  // ===========================================================================
  // Run: scoreboard
  // ===========================================================================
  line_t hot_lines[$];
  int    fresh_tag = 0;

  // A line that misses, in the upper half of the sets, away from the hot ones
  function automatic line_t fresh_line(int warp);
    fresh_tag++;
    return make_line(32 + warp % 32, 20000 + fresh_tag);
  endfunction

  // A load of the target register that misses, behind fillers that take the
  // lower scoreboard entries, then a load of another register and a load of
  // the target that hits. The hit must return after the miss. The middle
  // load reuses the first filler's register, so it waits and the last load
  // comes up from the tail of the buffer. Direct chains leave out the
  // fillers and the middle load.
  function automatic void push_chain(int warp, int target, int fillers, bit direct);
    int others[3] = '{target ^ 1, target ^ 2, target ^ 3};
    for (int index = 0; index < fillers; index++)
      void'(push(warp, 1'b0, hot_lines[index], others[index]));
    void'(push(warp, 1'b0, fresh_line(warp), target));
    if (!direct)
      void'(push(warp, 1'b0, hot_lines[4], fillers > 0 ? others[0] : target ^ 4));
    void'(push(warp, 1'b0, hot_lines[5], target));
  endfunction

  // A load of the target that misses and stays in L2, a load of another
  // register that misses and returns first, a load that waits on that
  // register, and a load of the target that hits. The last load comes up
  // from the tail of the buffer while the held miss keeps entry 0.
  function automatic void push_held_chain(int warp, int target, ref line_t held[$], ref line_t early[$]);
    line_t first  = fresh_line(warp);
    line_t second = fresh_line(warp);
    held.push_back(first);
    early.push_back(second);
    void'(push(warp, 1'b0, first, target));
    void'(push(warp, 1'b0, second, target ^ 5));
    void'(push(warp, 1'b0, hot_lines[4], target ^ 5));
    void'(push(warp, 1'b0, hot_lines[5], target));
  endfunction

  task automatic run_scoreboard();
    int targets[2] = '{21, 42};

    fill_delay_min = 0;
    fill_delay_max = 1;
    for (int index = 0; index < 8; index++)
      hot_lines.push_back(make_line(index, 19000 + index));
    foreach (hot_lines[index])
      void'(push(index, 1'b0, hot_lines[index], 0));
    drain();

    // Register chains in every warp, first in quadrant 0 alone so that its
    // fillers issue back to back, then in the other three together. Each
    // target is first written by a load that completes just before the
    // chain starts. The misses stay in L2 long enough for a hit issued too
    // early to return first.
    fill_delay_min = 24;
    fill_delay_max = 24;
    for (int group = 0; group < 2; group++) begin
      for (int local_warp = 0; local_warp < WARPS; local_warp++) begin
        int warps[$];
        if (group == 0)
          warps = '{local_warp};
        else
          warps = '{WARPS + local_warp, 2 * WARPS + local_warp, 3 * WARPS + local_warp};
        foreach (targets[target]) begin
          foreach (warps[index])
            void'(push(warps[index], 1'b0, hot_lines[6], targets[target]));
          drain();
          foreach (warps[index])
            push_chain(warps[index], targets[target], 0, 1'b1);
          drain();
          begin
            line_t held[$];
            line_t early[$];
            fill_hold_new = 1'b1;
            foreach (warps[index])
              push_held_chain(warps[index], targets[target], held, early);
            foreach (early[index])
              wait_reads(early[index], 1);
            wait_cycles(4);
            foreach (early[index])
              void'(release_read_of(early[index]));
            wait_cycles(40);
            fill_hold_new = 1'b0;
            release_reads();
            drain();
          end
          for (int fillers = 0; fillers < 4; fillers++) begin
            foreach (warps[index])
              push_chain(warps[index], targets[target], fillers, 1'b0);
            drain();
          end
        end
      end
    end

    // Four loads held in L2 take every scoreboard entry of a warp, and a
    // fifth operation, a hit or a store, must wait for one of them. Three
    // warps at a time use six miss entries.
    fill_delay_min = 0;
    fill_delay_max = 1;
    for (int local_warp = 0; local_warp < WARPS; local_warp++) begin
      for (int quad = 0; quad < QUADS; quad += 3) begin
        int warps[$];
        int fifth[$];
        if (quad == 0)
          warps = '{local_warp, WARPS + local_warp, 2 * WARPS + local_warp};
        else
          warps = '{3 * WARPS + local_warp};
        fill_hold_new = 1'b1;
        foreach (warps[index]) begin
          line_t first  = fresh_line(warps[index]);
          line_t second = fresh_line(warps[index]);
          void'(push(warps[index], 1'b0, first, 1));
          void'(push(warps[index], 1'b0, first, 2));
          void'(push(warps[index], 1'b0, second, 3));
          void'(push(warps[index], 1'b0, second, 4));
          if (local_warp % 2 == 1)
            fifth.push_back(push(warps[index], 1'b1, make_line(8, 19100 + warps[index]), 5));
          else
            fifth.push_back(push(warps[index], 1'b0, hot_lines[7], 5));
        end
        wait_cycles(40);
        foreach (fifth[index])
          if (ticket_finished(fifth[index]))
            fail($sformatf("warp %0d completed a fifth operation with four loads held in L2", warps[index]));
        fill_hold_new = 1'b0;
        release_reads();
        drain();
      end
    end
    check_l1_counters();
  endtask

  // ===========================================================================
  // Run: core_reset
  // ===========================================================================
  line_t cached_line;
  line_t edge_lines[$];

  // Resets the core from the current instant while L2 changes the cached
  // lines, queues stray beats for the first open cycle, and expects every
  // cached line to miss
  task automatic reset_and_expect_miss(real length_ns, int strays);
    line_t lines[$] = {edge_lines, cached_line};
    int    reads_before[$];
    int    tickets[$];
    edge_lines.delete();
    foreach (lines[index])
      reads_before.push_back(reads_of(lines[index]));
    core_reset_assert();
    foreach (lines[index])
      model.external_write(lines[index]);
    for (int index = 0; index < strays; index++)
      stray_ids.push_back(index);
    #(length_ns);
    core_reset_release();
    wait_ports_open();
    foreach (lines[index])
      tickets.push_back(push(40 + index, 1'b0, lines[index], 30));
    foreach (tickets[index])
      wait_ticket(tickets[index]);
    foreach (lines[index])
      if (reads_of(lines[index]) == reads_before[index])
        fail($sformatf("line %h cached before the core reset hit after it", lines[index]));
  endtask

  // Caches lines in the first and last sets and around the middle
  task automatic cache_edge_lines(int tag);
    int sets[4] = '{0, 31, 32, 63};
    int tickets[$];
    foreach (sets[index]) begin
      edge_lines.push_back(make_line(sets[index], tag));
      tickets.push_back(push(48 + index, 1'b0, edge_lines[index], 31));
    end
    foreach (tickets[index])
      wait_ticket(tickets[index]);
  endtask

  task automatic check_fill_drops();
    apb_expect(address_of(WINDOW_L1, 5), stray_beats_sent, "FILL_DROPS");
  endtask

  task automatic run_core_reset();
    int       ticket;
    int       tickets[$];
    int       idle_latency;
    int       previous;
    line_t    line;
    line_t    lines[$];
    SlotModel slots;

    fill_delay_min = 0;
    fill_delay_max = 3;
    fill_in_order  = 1'b1;
    cached_line    = make_line(33, 1);
    wait_ticket(push(40, 1'b0, cached_line, 30));

    // Every phase of a dispatch; a held offer is accepted once after release
    for (int phase = -1; phase < 3; phase++) begin
      line = make_line(34, 10 + phase);
      cache_edge_lines(200 + phase);
      hold_offer[1] = 1'b1;
      if (phase < 0) begin
        at_cycle_point(0.3);
        fork
          reset_and_expect_miss(30.0, 0);
          begin
            #(1.0);
            void'(push(WARPS + 3, 1'b0, line, 4));
          end
        join
      end else begin
        at_cycle_point(0.1);
        void'(push(WARPS + 3, 1'b0, line, 4));
        if (phase > 0)
          wait_cycles(phase);
        #(period_ns * 0.35);
        reset_and_expect_miss(30.0, 0);
      end
      drain();
      hold_offer[1] = 1'b0;
      cached_line = line;
    end

    // Every phase of a fill, with stray beats for ids that were live
    for (int phase = -1; phase < 8; phase++) begin
      line = make_line(35, 20 + phase);
      fill_hold_new = 1'b1;
      ticket = push(2 * WARPS + 4, 1'b0, line, 5);
      void'(push(3 * WARPS + 4, 1'b0, make_line(36, 20 + phase), 5));
      wait_reads(line, 1);
      wait_cycles(4);
      if (phase >= 0)
        release_reads();
      fill_hold_new = 1'b0;
      wait_cycles(phase < 0 ? 0 : phase);
      #(period_ns * (0.25 + 0.07 * (phase + 1)));
      reset_and_expect_miss(30.0 + 2.5 * (phase + 1), 2);
      check_fill_drops();
      drain();
      cached_line = line;
    end

    // A whole stray fill, then a normal miss on the same id
    stray_ids = '{3, 3, 3, 3};
    wait_cycles(12);
    check_fill_drops();
    wait_ticket(push(7, 1'b0, make_line(37, 40), 6));
    drain();

    // Every phase of a return
    line = make_line(38, 50);
    wait_ticket(push(WARPS + 9, 1'b0, line, 1));
    ticket = push(WARPS + 9, 1'b0, line, 2);
    wait_ticket(ticket);
    idle_latency = int'(model.ticket_done_edge[ticket] - model.ticket_dispatch_edge[ticket]);
    for (int phase = -4; phase <= 1; phase++) begin
      cached_line = line;
      at_cycle_point(0.1);
      void'(push(WARPS + 9, 1'b0, line, 3));
      wait_cycles(idle_latency + phase);
      #(period_ns * 0.4);
      reset_and_expect_miss(30.0, 1);
      drain();
    end

    // Resets with traffic everywhere, the first accesses right at the open
    small_line_set(lines, 2, 6, 9);
    for (int round = 0; round < 3; round++) begin
      traffic_burst(60, lines, 30, random.range(20, 60));
      at_cycle_point(0.2 + 0.2 * round);
      for (int quad = 0; quad < QUADS; quad++)
        hold_offer[quad] = 1'b1;
      cached_line = lines[round];
      reset_and_expect_miss(30.0 + 10.0 * round, 1);
      for (int quad = 0; quad < QUADS; quad++)
        hold_offer[quad] = 1'b0;
      drain(6000);
      check_fill_drops();
    end

    // First slot grants after a core reset. A store waits in every quadrant
    // when the ports open, and the stores reach L2 in grant order.
    at_cycle_point(0.5);
    core_reset_assert();
    for (int quad = 0; quad < QUADS; quad++)
      tickets.push_back(push(quad * WARPS + 6, 1'b1, make_line(39, 60 + quad), 12));
    #(30.0);
    core_reset_release();
    wait_ports_open();
    foreach (tickets[index])
      wait_ticket(tickets[index]);
    slots    = new();
    previous = slots.grant('1);
    for (int grant = 1; grant < QUADS; grant++) begin
      int quad = slots.grant('1);
      if (model.ticket_done_edge[tickets[quad]] <= model.ticket_done_edge[tickets[previous]])
        fail($sformatf("store of quadrant %0d reached L2 at edge %0d, not after quadrant %0d's at edge %0d",
                       quad, model.ticket_done_edge[tickets[quad]], previous,
                       model.ticket_done_edge[tickets[previous]]));
      previous = quad;
    end
    tickets.delete();
    drain();
    check_l1_counters();
  endtask

  // ===========================================================================
  // Run: apb_reset
  // ===========================================================================
  task automatic run_apb_reset();
    line_t       lines[$];
    logic [31:0] data;
    small_line_set(lines, 3, 5, 5);
    fill_delay_max = 20;
    apb_write(address_of(3, 1), 77);
    apb_write(address_of(WINDOW_TOP, 1), 0);

    fork
      random_traffic(500, lines, 30);
      for (int phase = 0; phase < 28; phase++) begin
        apb_result_t result;
        logic [11:0] address = address_of(phase % 4 + 1, 0);
        fork
          apb_transfer(phase % 2 == 0, address, 100 + phase, result);
          begin
            @(posedge pclk);
            #(1.0 + 4.3 * (phase / 2) + 2.1 * (phase % 2));
            apb_reset_pulse(30.0);
          end
        join
        judge(result, 1'b1);

        // First transfer right after the reset
        apb_expect(address_of(3, 1), 77, "DECAY_AMOUNT of quadrant 2 after an APB reset");
        apb_read(address, data);
      end
    join
    drain(8000);
    check_l1_counters();
  endtask

  // ===========================================================================
  // Run: both_resets
  // ===========================================================================
  // An APB write or read of CAPACITY that starts offset pclk periods from one
  // edge of a core reset
  task automatic reset_against_apb(int offset, bit around_rise, bit write, logic [31:0] value);
    apb_result_t result;
    logic [31:0] data;
    real         period     = 2.0 * pclk_half_ns;
    real         length     = around_rise ? 120.0 : 30.0;
    real         edge_delay = 6.0 * period + (around_rise ? length : 0.0);
    real         fall_delay = around_rise ? edge_delay - length : edge_delay;
    real         start_delay = edge_delay + (offset - 1) * period + 0.37 * (offset + 5);
    fork
      begin
        #(start_delay);
        apb_transfer(write, address_of(WINDOW_TOP, 0), value, result);
      end
      begin
        #(fall_delay);
        at_cycle_point(0.3);
        core_reset_assert();
        #(length);
        core_reset_release();
      end
    join
    wait_ports_open();
    wait_cycles(40);
    judge(result, 1'b1);
    apb_read(address_of(WINDOW_TOP, 0), data);
  endtask

  // Both resets fall together and the APB reset is released first. A write
  // starts in the first pclk cycle after presetn rises, and rst_n rises gap
  // ns after presetn. A write that ends with PSLVERR must leave the reset
  // value, and one that ends without it must take effect.
  task automatic write_between_resets(logic [11:0] address, logic [31:0] value, real gap);
    apb_result_t result;
    apb_result_t readback;
    logic [31:0] data;
    logic [31:0] reset_value = register_reset(window_of(address), word_of(address));
    logic [31:0] mask        = register_mask(window_of(address), word_of(address));
    real         before_rise;

    at_cycle_point(0.45);
    fork
      begin
        apb_reset_pulse(30.0);
        apb_transfer(1'b1, address, value, result);
      end
      begin
        core_reset_assert();
        #(30.0 + gap);
        core_reset_release();
      end
    join
    wait_ports_open();
    wait_cycles(40);
    before_rise = reset_rise[reset_rise.size() - 1] - result.start_ns;
    judge(result, 1'b1);
    apb_transfer(1'b0, address, '0, readback);
    judge(readback, 1'b0);
    if (readback.error)
      return;
    data = readback.rdata;

    if (result.error && data != reset_value)
      fail($sformatf("write of %h to %h, %0.1f ns before rst_n rose, ended with PSLVERR but reads %h after both resets, reset value %h",
                     value, address, before_rise, data, reset_value));
    else if (!result.error && data != (value & mask))
      fail($sformatf("write of %h to %h, %0.1f ns before rst_n rose, ended without PSLVERR but reads %h after both resets",
                     value, address, before_rise, data));
  endtask

  task automatic run_both_resets();
    line_t       lines[$];
    logic [11:0] targets[$] = '{address_of(2, 0), address_of(WINDOW_TOP, 0)};
    logic [31:0] values[$]  = '{32'h132, 32'h0F0F};
    small_line_set(lines, 3, 5, 11);

    // Both resets together from the middle of traffic
    for (int round = 0; round < 2; round++) begin
      traffic_burst(80, lines, 30, random.range(40, 90));
      apb_write(address_of(WINDOW_TOP, 1), 5 + round);
      at_cycle_point(0.45);
      fork
        apb_reset_pulse(30.0);
        begin
          core_reset_assert();
          #(30.0);
          core_reset_release();
        end
      join
      wait_ports_open();
      wait_cycles(20);
      apb_expect(address_of(WINDOW_TOP, 1), 0, "DECAY_PERIOD after both resets");
      apb_expect(address_of(1, 0), 16, "SCORE_INC after both resets");
      drain(6000);
    end

    // Core reset in each pclk cycle of a transfer, around both edges
    for (int offset = -4; offset <= 4; offset++) begin
      reset_against_apb(offset, 1'b0, 1'b1, 32'h100 + offset + 4);
      reset_against_apb(offset, 1'b0, 1'b0, 32'h180 + offset + 4);
      reset_against_apb(offset, 1'b1, offset % 2 == 0, 32'h200 + offset + 4);
    end

    // A write right after an APB reset that fell with a core reset. The
    // final revision adds an entry of quadrant 0's SLOT_PERIOD table.
    if (register_access(1, 34) == ACCESS_RW) begin
      targets.push_back(address_of(1, 34));
      values.push_back(32'h2A);
    end
    foreach (targets[index]) begin
      for (int step = 0; step <= 5; step++)
        write_between_resets(targets[index], values[index], 20.0 + 5.0 * step);
      apb_write(targets[index], register_reset(window_of(targets[index]), word_of(targets[index])));
    end

    random_traffic(100, lines, 30);
    drain(6000);
    check_l1_counters();
  endtask

  // ===========================================================================
  // Run: registers
  // ===========================================================================
  task automatic run_registers();
    logic [31:0] data;
    line_t       lines[$];
    apb_result_t result;

    // Reset values
    for (int window = 0; window <= WINDOW_L1; window++) begin
      int unused_words[$];
      for (int word = 0; word < 32; word++)
        if (register_access(window, word) != ACCESS_NONE)
          apb_expect(address_of(window, word), register_reset(window, word),
                     $sformatf("reset value of window %0d word %0d", window, word));
      unused_words = window == WINDOW_TOP ? '{3, 15, 32, 63} :
                     window == WINDOW_L1  ? '{6, 31, 32, 63} : '{4, 15, 32, 63};
      foreach (unused_words[index])
        apb_expect(address_of(window, unused_words[index]), 0, "unused word");
    end

    // Read-write fields
    for (int window = 0; window <= QUADS; window++) begin
      for (int word = 0; word < 2; word++) begin
        logic [31:0] mask = register_mask(window, word);
        logic [31:0] patterns[3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0000};
        foreach (patterns[index]) begin
          apb_write(address_of(window, word), patterns[index]);
          apb_expect(address_of(window, word), patterns[index] & mask,
                     $sformatf("window %0d word %0d after writing %h", window, word, patterns[index]));
        end
        apb_write(address_of(window, word), register_reset(window, word));
      end
    end

    // Counters count traffic and clear on write. Five lines into one set
    // force an eviction, and a repeated load forces a hit.
    fill_delay_max = 6;
    for (int tag = 0; tag < 5; tag++)
      wait_ticket(push(WARPS + 5, 1'b0, make_line(9, 90 + tag), tag));
    wait_ticket(push(WARPS + 5, 1'b0, make_line(9, 94), 6));
    wait_ticket(push(WARPS + 5, 1'b1, make_line(9, 94), 7));
    small_line_set(lines, 2, 6, 13);
    random_traffic(120, lines, 30);
    drain();
    check_l1_counters();
    for (int word = 0; word < 5; word++) begin
      apb_read(address_of(WINDOW_L1, word), data);
      if (data == 0)
        fail($sformatf("L1 counter %0d is zero after traffic", word));
      apb_write(address_of(WINDOW_L1, word), 32'h1234);
      apb_expect(address_of(WINDOW_L1, word), 0, "L1 counter after a write");
    end

    // Read-only words keep their value when written
    begin
      int warp = -1;
      for (int index = 0; index < BLOCK_WARPS && warp < 0; index++) begin
        apb_read(address_of(index / WARPS + 1, 16 + index % WARPS), data);
        if (data != 0)
          warp = index;
      end
      if (warp >= 0) begin
        logic [31:0] previous_score;
        apb_read(address_of(warp / WARPS + 1, 16 + warp % WARPS), previous_score);
        apb_write(address_of(warp / WARPS + 1, 16 + warp % WARPS), ~previous_score);
        apb_expect(address_of(warp / WARPS + 1, 16 + warp % WARPS), previous_score, "SCORE after a write");
        apb_read(address_of(WINDOW_TOP, 16 + int'(previous_score[9:6])), data);
        apb_write(address_of(WINDOW_TOP, 16 + int'(previous_score[9:6])), ~data);
        apb_expect(address_of(WINDOW_TOP, 16 + int'(previous_score[9:6])), data, "BUCKET_SUM after a write");
      end
      apb_write(address_of(WINDOW_TOP, 2), 32'hF);
      apb_expect(address_of(WINDOW_TOP, 2), 0, "CUTOFF after a write");
      apb_write(address_of(1, 3), 32'hFFFF);
      apb_expect(address_of(1, 3), 0, "THROTTLED after a write");
      apb_write(address_of(2, 40), 32'hFFFF_FFFF);
      apb_expect(address_of(2, 40), 0, "word kept for the final revision");
    end

    // Above the windows: PSLVERR and no effect
    apb_write(address_of(WINDOW_TOP, 0), 32'h1357);
    for (int window = 6; window < 16; window += 3) begin
      apb_transfer(1'b1, address_of(window, 0), 32'h2468, result);
      judge(result, 1'b1);
      apb_transfer(1'b0, address_of(window, 1), 0, result);
      judge(result, 1'b1);
    end
    apb_expect(address_of(WINDOW_TOP, 0), 32'h1357, "CAPACITY after writes above the windows");
    apb_expect(address_of(1, 0), 16, "SCORE_INC after writes above the windows");

    // During a core reset: PSLVERR and no effect
    fork
      begin
        at_cycle_point(0.4);
        core_reset_assert();
        #(150.0);
        core_reset_release();
      end
      begin
        #(45.0);
        apb_transfer(1'b1, address_of(WINDOW_TOP, 1), 32'h99, result);
        judge(result, 1'b1);
      end
    join
    wait_ports_open();
    wait_cycles(30);
    apb_expect(address_of(WINDOW_TOP, 1), 0, "DECAY_PERIOD after a write during core reset");
    apb_expect(address_of(WINDOW_TOP, 0), 32'hFFFF, "CAPACITY after a core reset");
  endtask

  // ===========================================================================
  // Run: random
  // ===========================================================================
  bit random_active = 1'b0;

  task automatic random_registers();
    while (random_active) begin
      apb_result_t result;
      int          window = random.below(QUADS + 1);
      int          choice = random.below(10);
      logic [11:0] address;
      logic [31:0] value = random.next();
      if (choice < 3) begin
        address = address_of(window, random.below(2));
        if (window == WINDOW_TOP && word_of(address) == 0)
          value = 32'hFFC0 | 32'(value[5:0]);
        apb_transfer(1'b1, address, value, result);
      end else if (choice < 7) begin
        address = address_of(window, random.below(2));
        apb_transfer(1'b0, address, 0, result);
      end else if (choice < 9) begin
        address = address_of(window, 4 + random.below(11));
        apb_transfer(1'b0, address, 0, result);
      end else begin
        address = address_of(6 + random.below(10), random.below(64));
        apb_transfer(random.chance(50), address, value, result);
      end
      fork
        begin
          apb_result_t held = result;
          #(6.0 * pclk_half_ns + 2.0);
          judge(held, 1'b1);
        end
      join_none
      #(random.range(0, 30));
    end
  endtask

  task automatic run_random();
    line_t lines[$];
    small_line_set(lines, 4, 6, 17);
    idle_percent        = 10;
    unready_percent     = 5;
    l2req_ready_percent = 80;
    fill_delay_max      = 30;
    fill_gap_percent    = 10;
    random_active       = 1'b1;
    fork
      random_registers();
      begin
        for (int round = 0; round < 6; round++) begin
          traffic_burst(400, lines, 30, random.range(150, 400));
          if (random.chance(60)) begin
            at_cycle_point(0.2 + 0.1 * random.below(6));
            core_reset_assert();
            if (random.chance(30))
              fork apb_reset_pulse(30.0 + random.range(0, 40)); join_none
            #(30.0 + random.range(0, 60));
            core_reset_release();
            wait_ports_open();
          end else begin
            apb_reset_pulse(30.0 + random.range(0, 40));
          end
        end
        drain(8000);
        random_active = 1'b0;
      end
    join
    wait_cycles(40);
    check_l1_counters();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  task automatic core_engine();
    forever begin
      @(posedge clk);
      edge_count++;
      #(period_ns * 0.2);
      core_drive();
      #(period_ns * 0.7);
      core_sample();
      if (edge_count > edge_limit) begin
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL %0d errors", error_count);
        finished = 1'b1;
        $finish;
      end
      if (error_count > 100) begin
        $display("BENCH FAIL %0d errors", error_count);
        finished = 1'b1;
        $finish;
      end
    end
  endtask

  function automatic int name_hash(string text);
    int value = 0;
    for (int index = 0; index < text.len(); index++)
      value = value * 31 + int'(text[index]);
    return value;
  endfunction

  // Clocks and the cycle engine start once the run settings are read
  bit started  = 1'b0;
  bit finished = 1'b0;

  initial begin
    wait (started);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (started);
    #(pclk_phase_ns);
    forever #(pclk_half_ns) pclk = ~pclk;
  end

  initial begin
    wait (started);
    core_engine();
  end

  final begin
    if (!finished)
      $display("BENCH FAIL the simulation stopped before the run ended");
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    // pclk runs 0.37% slow of 10 ns with a phase that changes with each run
    random   = new(64'(seed) * 1000003 + 64'(name_hash(test_name)));
    model    = new();
    throttle = new();
    registers_core_reset();
    pclk_phase_ns = 0.1 + 0.01 * random.below(900);
    $display("run %s seed %0d: clk %0.3f ns, pclk %0.4f ns, pclk phase %0.2f ns",
             test_name, seed, period_ns, 2.0 * pclk_half_ns, pclk_phase_ns);

    started = 1'b1;

    // Both resets from the start, at their minimum length
    at_cycle_point(0.5);
    presetn = 1'b0;
    core_reset_assert();
    #(30.0);
    presetn = 1'b1;
    core_reset_release();
    wait_ports_open();
    wait_cycles(4);

    case (test_name)
      "workload":        run_workload();
      "loads":           run_loads();
      "l1_hazards":      run_l1_hazards();
      "l2_backpressure": run_l2_backpressure();
      "throttle":        run_throttle();
      "vta_storm":       run_vta_storm();
      "scoreboard":      run_scoreboard();
      "core_reset":      run_core_reset();
      "apb_reset":       run_apb_reset();
      "both_resets":     run_both_resets();
      "registers":       run_registers();
      "random":          run_random();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    $display("FIGURE cycles %0d", edge_count);
    finished = 1'b1;
    if (error_count != 0)
      $display("BENCH FAIL %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
