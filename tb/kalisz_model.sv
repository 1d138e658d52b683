// =============================================================================
// kalisz_model.sv  Reference model of the Kalisz-L1 ports
// =============================================================================
package kalisz_model;
  import kalisz_pkg::*;

  typedef logic [LINE_W-1:0]    line_t;
  typedef logic [LINE_BITS-1:0] data_t;

  localparam int BLOCK_WARPS  = QUADS * WARPS;
  localparam int REGISTERS    = 64;
  localparam int MERGE_PLACES = 4;
  localparam int SCORE_MAX    = 1023;
  localparam int HIT_CYCLES   = 6;

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ===========================================================================
  // Line contents
  // ===========================================================================
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Word 0 carries the version and words 1 and 2 the line, so a return can
  // be decoded. The other words change with both, to catch mixed beats.
  function automatic data_t line_data(line_t line, int unsigned version);
    data_t       data;
    logic [31:0] key;
    key = line[31:0] ^ {line[36:32], 27'd0} ^ (version * 32'h9E37_79B9);
    data[31:0]  = version;
    data[63:32] = line[31:0];
    data[95:64] = {27'd0, line[36:32]};
    for (int word = 3; word < 32; word++)
      data[32*word +: 32] = mix32(key ^ (word * 32'h85EB_CA6B));
    return data;
  endfunction

  function automatic line_t data_line(data_t data);
    return {data[68:64], data[63:32]};
  endfunction

  function automatic int unsigned data_version(data_t data);
    return data[31:0];
  endfunction

  // ===========================================================================
  // Operations
  // ===========================================================================
  class Op;
    int unsigned id;
    int          ticket;
    int          warp;
    bit          store;
    line_t       line;
    int          register_index;
    longint      dispatch_edge;
    longint      issue_edge = -1;
    bit          done;
    longint      done_edge = -1;
    int unsigned version;

    // Load checks
    int unsigned floor_version;
    Op           prior_store;
    Op           prior_source;
    Op           next_store;

    // Store checks
    Op           expected_writer;
  endclass

  typedef struct {
    line_t  line;
    longint accept_edge;
    longint complete_edge;
  } fill_record_t;

  class Read;
    int          id;
    line_t       line;
    int unsigned version;
    longint      accept_edge;
    longint      ready_edge;
    bit          hold;
  endclass

  // ===========================================================================
  // Data, ordering and register file of the compute unit
  // ===========================================================================
  class CoreModel;
    string        errors[$];
    int unsigned  next_id;

    Op            warp_ops[BLOCK_WARPS][$];
    Op            loads_by_register[BLOCK_WARPS][REGISTERS][$];
    Op            stores[BLOCK_WARPS][$];
    Op            last_load[BLOCK_WARPS][REGISTERS];
    Op            writer[BLOCK_WARPS][REGISTERS];
    Op            last_source[BLOCK_WARPS][REGISTERS];
    Op            last_store_to_line[BLOCK_WARPS][line_t];
    int           outstanding[BLOCK_WARPS];
    int           loads_waiting_on_line[line_t];

    int unsigned  memory_version[line_t];
    int unsigned  floor_version[line_t];
    int           reads_of_line[line_t];

    Read          reads[MSHRS];
    bit           read_live[MSHRS];
    int           reads_accepted;
    int           fills_completed;
    fill_record_t fill_history[$];
    Op            store_history[$];

    bit           ticket_done[int];
    longint       ticket_dispatch_edge[int];
    longint       ticket_done_edge[int];

    // Counts since the last core reset or counter clear
    int           loads_returned;
    int           stores_accepted;

    function void fail(string message);
      errors.push_back(message);
    endfunction

    function int unsigned version_of(line_t line);
      if (memory_version.exists(line))
        return memory_version[line];
      return 0;
    endfunction

    function int unsigned floor_of(line_t line);
      if (floor_version.exists(line))
        return floor_version[line];
      return 0;
    endfunction

    function int outstanding_total();
      int total = 0;
      foreach (outstanding[warp])
        total += outstanding[warp];
      return total;
    endfunction

    function int live_reads();
      int total = 0;
      foreach (read_live[id])
        total += read_live[id];
      return total;
    endfunction

    // -------------------------------------------------------------------------
    // Dispatch
    // -------------------------------------------------------------------------
    function Op dispatch(int warp, bit store, line_t line, int register_index,
                         longint edge_index, int ticket);
      Op op = new();
      op.id             = next_id++;
      op.ticket         = ticket;
      op.warp           = warp;
      op.store          = store;
      op.line           = line;
      op.register_index = register_index;
      op.dispatch_edge  = edge_index;
      warp_ops[warp].push_back(op);
      outstanding[warp]++;
      ticket_done[ticket]          = 1'b0;
      ticket_dispatch_edge[ticket] = edge_index;

      if (store) begin
        op.expected_writer = last_load[warp][register_index];
        stores[warp].push_back(op);
        store_history.push_back(op);
        last_store_to_line[warp][line] = op;
        last_source[warp][register_index] = op;
        foreach (warp_ops[warp][index]) begin
          Op earlier = warp_ops[warp][index];
          if (!earlier.store && !earlier.done && earlier.line == line && earlier.next_store == null)
            earlier.next_store = op;
        end
      end else begin
        op.floor_version = floor_of(line);
        if (last_store_to_line[warp].exists(line))
          op.prior_store = last_store_to_line[warp][line];
        op.prior_source = last_source[warp][register_index];
        loads_by_register[warp][register_index].push_back(op);
        last_load[warp][register_index] = op;
        if (loads_waiting_on_line.exists(line))
          loads_waiting_on_line[line]++;
        else
          loads_waiting_on_line[line] = 1;
      end
      return op;
    endfunction

    // Each warp has four scoreboard entries, and every older operation of
    // the warp issued ahead of this one. Four older ones still owed when it
    // completes therefore mean that it issued as a fifth.
    function void check_in_flight(Op op);
      int older = 0;
      foreach (warp_ops[op.warp][index]) begin
        if (warp_ops[op.warp][index] == op)
          break;
        if (!warp_ops[op.warp][index].done)
          older++;
      end
      if (older >= 4)
        fail($sformatf("warp %0d completed an operation while %0d older ones were in flight",
                       op.warp, older));
    endfunction

    function void retire(Op op, longint edge_index);
      op.done      = 1'b1;
      op.done_edge = edge_index;
      outstanding[op.warp]--;
      ticket_done[op.ticket]      = 1'b1;
      ticket_done_edge[op.ticket] = edge_index;
      while (warp_ops[op.warp].size() > 0) begin
        if (!warp_ops[op.warp][0].done)
          break;
        void'(warp_ops[op.warp].pop_front());
      end
    endfunction

    // -------------------------------------------------------------------------
    // L2 request channel
    // -------------------------------------------------------------------------
    function void store_request(logic [L2ID_W-1:0] id, line_t line, longint edge_index);
      int warp           = int'(id[11:6]);
      int register_index = int'(id[5:0]);
      Op  op;
      if (stores[warp].size() == 0) begin
        fail($sformatf("store from warp %0d r%0d to line %h with no store outstanding",
                       warp, register_index, line));
        return;
      end
      op = stores[warp].pop_front();
      if (op.line != line || op.register_index != register_index)
        fail($sformatf("warp %0d store out of order: got r%0d line %h, expected r%0d line %h",
                       warp, register_index, line, op.register_index, op.line));

      // The register is read at the handshake, so its load must have
      // returned at an earlier edge
      if (op.expected_writer != null) begin
        if (op.expected_writer.done && op.expected_writer.done_edge >= edge_index)
          fail($sformatf("warp %0d store from r%0d was accepted in the cycle its load returned",
                         warp, op.register_index));
      end
      if (writer[warp][op.register_index] != op.expected_writer) begin
        if (pending_writer(op))
          fail($sformatf("warp %0d store from r%0d read the register before the load writing it returned",
                         warp, op.register_index));
        else
          fail($sformatf("warp %0d store from r%0d read the register after a younger load overwrote it",
                         warp, op.register_index));
      end

      memory_version[op.line] = version_of(op.line) + 1;
      floor_version[op.line]  = memory_version[op.line];
      op.version = memory_version[op.line];
      stores_accepted++;
      check_in_flight(op);
      retire(op, edge_index);
    endfunction

    function bit pending_writer(Op op);
      if (op.expected_writer == null)
        return 1'b0;
      return !op.expected_writer.done;
    endfunction

    function Read read_request(logic [L2ID_W-1:0] id, line_t line, longint edge_index);
      Read read;
      if (id[11:3] != 0)
        fail($sformatf("read of line %h with id %h above the miss entries", line, id));
      if (read_live[id[2:0]])
        fail($sformatf("read of line %h reuses id %0d, whose fill to line %h is still owed",
                       line, id[2:0], reads[id[2:0]].line));
      if (!loads_waiting_on_line.exists(line) || loads_waiting_on_line[line] == 0)
        fail($sformatf("read of line %h that no outstanding load waits on", line));
      read = new();
      read.id          = int'(id[2:0]);
      read.line        = line;
      read.version     = version_of(line);
      read.accept_edge = edge_index;
      reads[read.id]     = read;
      read_live[read.id] = 1'b1;
      reads_accepted++;
      if (reads_of_line.exists(line))
        reads_of_line[line]++;
      else
        reads_of_line[line] = 1;
      return read;
    endfunction

    function void fill_complete(Read read, longint edge_index);
      fill_record_t record;
      read_live[read.id] = 1'b0;
      fills_completed++;
      record.line          = read.line;
      record.accept_edge   = read.accept_edge;
      record.complete_edge = edge_index;
      fill_history.push_back(record);
    endfunction

    // A fill is installed unless a store to its line passed the tag stage
    // while its entry was live. The bench sees neither instant, so it counts
    // the fills that a store could have overlapped.
    function int fills_maybe_stale();
      int total = 0;
      foreach (fill_history[index]) begin
        fill_record_t record = fill_history[index];
        foreach (store_history[other]) begin
          Op store = store_history[other];
          if (store.line == record.line && store.dispatch_edge <= record.complete_edge + 8 &&
              (!store.done || store.done_edge + 1000 >= record.accept_edge)) begin
            total++;
            break;
          end
        end
      end
      return total;
    endfunction

    function void clear_counts();
      loads_returned  = 0;
      stores_accepted = 0;
      reads_accepted  = 0;
      fills_completed = 0;
      fill_history.delete();
    endfunction

    // -------------------------------------------------------------------------
    // Line return
    // -------------------------------------------------------------------------
    function Op load_return(int warp, int register_index, data_t data, longint edge_index);
      Op           op;
      int unsigned version;
      line_t       line;
      if (loads_by_register[warp][register_index].size() == 0) begin
        fail($sformatf("return to warp %0d r%0d with no load outstanding", warp, register_index));
        return null;
      end
      op = loads_by_register[warp][register_index].pop_front();
      version = data_version(data);
      line    = data_line(data);

      if (line != op.line)
        fail($sformatf("warp %0d r%0d: returned line %h, load was to line %h",
                       warp, register_index, line, op.line));
      else if (data != line_data(line, version))
        fail($sformatf("warp %0d r%0d: line %h data does not match any version",
                       warp, register_index, line));
      else begin
        int unsigned lowest = op.floor_version;
        if (op.prior_store != null) begin
          if (!op.prior_store.done)
            fail($sformatf("warp %0d r%0d: load of line %h returned before the warp's earlier store reached L2",
                           warp, register_index, line));
          else if (op.prior_store.version > lowest)
            lowest = op.prior_store.version;
        end
        if (version < lowest)
          fail($sformatf("warp %0d r%0d: line %h returned version %0d, at least %0d expected",
                         warp, register_index, line, version, lowest));
        if (version > version_of(line))
          fail($sformatf("warp %0d r%0d: line %h returned version %0d, newer than L2 (%0d)",
                         warp, register_index, line, version, version_of(line)));
        if (op.next_store != null) begin
          if (op.next_store.done && version >= op.next_store.version)
            fail($sformatf("warp %0d r%0d: line %h returned version %0d, which includes the warp's later store",
                           warp, register_index, line, version));
        end
      end
      if (op.prior_source != null) begin
        if (!op.prior_source.done)
          fail($sformatf("warp %0d r%0d: load returned before the earlier store from r%0d was accepted",
                         warp, register_index, register_index));
      end

      op.version = version;
      writer[warp][register_index] = op;
      loads_returned++;
      loads_waiting_on_line[op.line]--;
      check_in_flight(op);
      retire(op, edge_index);
      return op;
    endfunction

    // -------------------------------------------------------------------------
    // Core reset
    // -------------------------------------------------------------------------
    // Operations in flight are lost, and every cached line is gone, so a load
    // after the reset must see the version L2 holds at the release.
    function void core_reset();
      foreach (warp_ops[warp]) begin
        foreach (warp_ops[warp][index]) begin
          if (!warp_ops[warp][index].done) begin
            ticket_done[warp_ops[warp][index].ticket] = 1'b1;
            ticket_done_edge[warp_ops[warp][index].ticket] = -1;
          end
        end
        warp_ops[warp].delete();
        stores[warp].delete();
        outstanding[warp] = 0;
        last_store_to_line[warp].delete();
        for (int index = 0; index < REGISTERS; index++) begin
          loads_by_register[warp][index].delete();
          last_load[warp][index]   = writer[warp][index];
          last_source[warp][index] = null;
        end
      end
      loads_waiting_on_line.delete();
      foreach (read_live[id])
        read_live[id] = 1'b0;
      clear_counts();
      store_history.delete();
    endfunction

    function void core_release();
      foreach (memory_version[line])
        floor_version[line] = memory_version[line];
    endfunction

    // Another agent writes a line in L2
    function void external_write(line_t line);
      memory_version[line] = version_of(line) + 1;
    endfunction
  endclass

  // ===========================================================================
  // L1 tags and replacement pointers
  // ===========================================================================
  localparam int SETS = 64;
  localparam int WAYS = 4;

  class TagModel;
    bit    valid   [SETS][WAYS];
    line_t held    [SETS][WAYS];
    int    pointer [SETS];

    // State after a core reset
    function new();
      for (int set = 0; set < SETS; set++) begin
        pointer[set] = 0;
        for (int way = 0; way < WAYS; way++)
          valid[set][way] = 1'b0;
      end
    endfunction

    function bit present(line_t line);
      int set = int'(line[5:0]);
      for (int way = 0; way < WAYS; way++)
        if (valid[set][way] && held[set][way] == line)
          return 1'b1;
      return 1'b0;
    endfunction

    function void install(line_t line);
      int set = int'(line[5:0]);
      int way = pointer[set];
      for (int free_way = 0; free_way < WAYS; free_way++) begin
        if (!valid[set][free_way]) begin
          way = free_way;
          break;
        end
      end
      valid[set][way] = 1'b1;
      held[set][way]  = line;
      pointer[set]    = (way + 1) % WAYS;
    endfunction
  endclass

  // ===========================================================================
  // Issue slot grant
  // ===========================================================================
  class SlotModel;
    // State after a core reset
    int search_from = 1;

    function int grant(logic [QUADS-1:0] wanting);
      for (int step = 0; step < QUADS; step++) begin
        int quad = (search_from + step) % QUADS;
        if (wanting[quad]) begin
          search_from = (quad + 1) % QUADS;
          return quad;
        end
      end
      return -1;
    endfunction
  endclass

  // ===========================================================================
  // Scores, bucket sums and cutoff
  // ===========================================================================
  class ThrottleModel;
    int score[BLOCK_WARPS];
    int amount[QUADS];
    int capacity;
    int quadrant_ticks[QUADS];
    int next_quadrant;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (score[warp])
        score[warp] = 0;
      foreach (amount[quad]) begin
        amount[quad]         = 1;
        quadrant_ticks[quad] = 0;
      end
      capacity      = 'hFFFF;
      next_quadrant = 0;
    endfunction

    function ThrottleModel copy();
      ThrottleModel other = new();
      other.score          = score;
      other.amount         = amount;
      other.capacity       = capacity;
      other.quadrant_ticks = quadrant_ticks;
      other.next_quadrant  = next_quadrant;
      return other;
    endfunction

    function int bucket(int warp);
      return score[warp] >> 6;
    endfunction

    function int bucket_sum(int index);
      int total = 0;
      foreach (score[warp])
        if (bucket(warp) == index)
          total += score[warp];
      return total;
    endfunction

    // Lowest bucket whose suffix sum fits the capacity, capped at the highest
    // occupied bucket
    function int cutoff();
      int suffix   = 0;
      int lowest   = BUCKETS;
      int highest  = 0;
      bit occupied = 1'b0;
      for (int index = BUCKETS - 1; index >= 0; index--) begin
        int sum = bucket_sum(index);
        if (sum != 0 && !occupied) begin
          highest  = index;
          occupied = 1'b1;
        end
        suffix += sum;
        if (suffix <= capacity)
          lowest = index;
      end
      return (lowest < highest) ? lowest : highest;
    endfunction

    function logic [WARPS-1:0] throttled(int quad);
      logic [WARPS-1:0] mask;
      int               limit = cutoff();
      for (int local_warp = 0; local_warp < WARPS; local_warp++)
        mask[local_warp] = bucket(quad * WARPS + local_warp) < limit;
      return mask;
    endfunction

    // One decay tick per call: quadrants in turn, each its own next warp
    function void tick();
      int quad = next_quadrant;
      int warp = quad * WARPS + (quadrant_ticks[quad] % WARPS);
      score[warp] = (score[warp] > amount[quad]) ? score[warp] - amount[quad] : 0;
      quadrant_ticks[quad]++;
      next_quadrant = (quad + 1) % QUADS;
    endfunction
  endclass

  // ===========================================================================
  // Register map
  // ===========================================================================
  typedef enum int {ACCESS_NONE, ACCESS_RW, ACCESS_RO, ACCESS_RC} access_t;

  localparam int WINDOW_TOP = 0;
  localparam int WINDOW_L1  = 5;

  function automatic int window_of(logic [11:0] address);
    return int'(address[11:8]);
  endfunction

  function automatic int word_of(logic [11:0] address);
    return int'(address[7:2]);
  endfunction

  function automatic logic [11:0] address_of(int window, int word);
    return 12'((window << 8) | (word << 2));
  endfunction

  function automatic access_t register_access(int window, int word);
    if (window == WINDOW_TOP) begin
      if (word <= 1)
        return ACCESS_RW;
      if (word == 2 || (word >= 16 && word <= 31))
        return ACCESS_RO;
    end else if (window >= 1 && window <= QUADS) begin
      if (word <= 1)
        return ACCESS_RW;
      if (word == 2)
        return ACCESS_RC;
      if (word == 3 || (word >= 16 && word <= 31))
        return ACCESS_RO;
    end else if (window == WINDOW_L1) begin
      if (word <= 5)
        return ACCESS_RC;
    end
    return ACCESS_NONE;
  endfunction

  function automatic logic [31:0] register_mask(int window, int word);
    if (window == WINDOW_TOP) begin
      if (word == 2)
        return 32'h0000_000F;
      return 32'h0000_FFFF;
    end
    if (window >= 1 && window <= QUADS) begin
      if (word <= 1 || word >= 16)
        return 32'h0000_03FF;
      return 32'h0000_FFFF;
    end
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] register_reset(int window, int word);
    if (window == WINDOW_TOP && word == 0)
      return 32'h0000_FFFF;
    if (window >= 1 && window <= QUADS && word == 0)
      return 32'd16;
    if (window >= 1 && window <= QUADS && word == 1)
      return 32'd1;
    return 32'd0;
  endfunction

endpackage
