-- =============================================================================
-- l1_pipeline.m  Cycle model of the L1 request pipeline
-- =============================================================================

const
  WARPS         : 2;
  LINES         : 3;
  WAYS          : 2;
  MSHRS         : 2;
  MERGE         : 3;
  INQ_DEPTH     : 2;
  L2Q_DEPTH     : 1;
  BEATS         : 2;
  REQUESTS      : 4;

  -- Rule changes. Set one to false to run that rule as first planned.
  SEARCH_BYPASS : true;
  FILL_BYPASS   : true;
  HEAD_MARGIN   : true;

type
  warp_t       : scalarset(WARPS);
  line_t       : scalarset(LINES);
  way_t        : 0 .. WAYS-1;
  mshr_t       : 0 .. MSHRS-1;
  offer_t      : 0 .. MSHRS;
  place_t      : 0 .. MERGE-1;
  joined_t     : 0 .. MERGE;
  slot_t       : 0 .. REQUESTS-1;
  count_t      : 0 .. REQUESTS;
  version_t    : 0 .. REQUESTS;
  beat_t       : 0 .. BEATS-1;
  inq_index_t  : 0 .. INQ_DEPTH-1;
  inq_level_t  : 0 .. INQ_DEPTH;
  l2q_index_t  : 0 .. L2Q_DEPTH-1;
  l2q_level_t  : 0 .. L2Q_DEPTH;
  past_t       : 0 .. 1;

  input_t      : enum { NO_REQUEST, LOAD_REQUEST, STORE_REQUEST };
  kind_t       : enum { LOAD, STORE, INSTALL_READ, INSTALL_WRITE, RETURN_LINE };
  fill_state_t : enum { FILL_IDLE, FILL_ISSUING, FILL_DRAINING };

  load_t : record
    pending : boolean;
    warp    : warp_t;
    line    : line_t;
    expect  : version_t;
    own     : version_t;
  end;

  way_state_t : record
    valid   : boolean;
    line    : line_t;
    version : version_t;
    owner   : warp_t;
  end;

  entry_t : record
    live    : boolean;
    stale   : boolean;
    line    : line_t;
    owner   : warp_t;
    joined  : joined_t;
    list    : array [place_t] of slot_t;
  end;

  request_t : record
    store   : boolean;
    line    : line_t;
    slot    : slot_t;
    version : version_t;
    waiting : boolean;
    in_tag  : boolean;
  end;

  op_t : record
    valid    : boolean;
    kind     : kind_t;
    line     : line_t;
    slot     : slot_t;
    version  : version_t;
    hit      : boolean;
    way      : way_t;
    joins    : boolean;
    entry    : mshr_t;
    last     : boolean;
    queued   : boolean;
    retry    : boolean;
    conflict : boolean;
  end;

  l2_request_t : record
    store   : boolean;
    line    : line_t;
    entry   : mshr_t;
    version : version_t;
  end;

  read_t : record
    accepted : boolean;
    version  : version_t;
  end;

  channel_t : record
    busy    : boolean;
    entry   : mshr_t;
    beat    : beat_t;
    version : version_t;
  end;

  fill_t : record
    state       : fill_state_t;
    entry       : mshr_t;
    started     : boolean;
    install     : boolean;
    returned    : joined_t;
    line        : line_t;
    owner       : warp_t;
    way         : way_t;
    evict       : boolean;
    evict_line  : line_t;
  end;

var
  budget     : count_t;
  stores     : array [line_t] of version_t;
  last_store : array [warp_t] of array [line_t] of version_t;
  memory     : array [line_t] of version_t;
  served     : array [line_t] of version_t;
  loads      : array [slot_t] of load_t;

  inq        : array [inq_index_t] of request_t;
  inq_level  : inq_level_t;
  tag_stage  : op_t;
  data_stage : op_t;

  cache      : array [way_t] of way_state_t;
  mshr       : array [mshr_t] of entry_t;
  l2q        : array [l2q_index_t] of l2_request_t;
  l2q_level  : l2q_level_t;

  reads      : array [mshr_t] of read_t;
  channel    : channel_t;
  staging    : array [beat_t] of version_t;
  fill       : fill_t;

-- =============================================================================
-- Helpers
-- =============================================================================

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure return_load(slot : slot_t; version : version_t);
begin
  assert "load returned twice" loads[slot].pending;
  assert "load misses a store of its own warp" version >= loads[slot].own;
  assert "load out of issue order with a store" version = loads[slot].expect;
  undefine loads[slot];
  loads[slot].pending := false;
end;

function staging_version() : version_t;
begin
  for b : beat_t do
    assert "staging read before its beat arrived" !isundefined(staging[b]);
    assert "staging holds beats of two fills" staging[b] = staging[0];
  end;
  return staging[0];
end;

procedure push_request(level : l2q_level_t; store : boolean; line : line_t;
                       entry : mshr_t; version : version_t);
begin
  assert "L2 request queue overflow" level < L2Q_DEPTH;
  l2q[l2q_level].store := store;
  l2q[l2q_level].line := line;
  if store then
    l2q[l2q_level].version := version;
  else
    l2q[l2q_level].entry := entry;
  end;
  l2q_level := l2q_level + 1;
end;

-- Room for every outcome of the request sent and the one in the tag stage
function head_sure(registered : array [mshr_t] of entry_t;
                   l2q_before : l2q_level_t;
                   loads_past : past_t; requests_past : past_t) : boolean;
var free : 0 .. MSHRS;
begin
  free := 0;
  for e : mshr_t do
    if !registered[e].live then
      free := free + 1;
    end;
  end;

  if HEAD_MARGIN then
    return free > loads_past &
           L2Q_DEPTH - l2q_before > requests_past &
           forall e : mshr_t do
             !registered[e].live | MERGE - registered[e].joined > loads_past
           end;
  else
    return free > 0 &
           !(L2Q_DEPTH - l2q_before < requests_past) &
           forall e : mshr_t do
             !registered[e].live | registered[e].joined < MERGE
           end;
  end;
end;

-- =============================================================================
-- Return stage (edge 6)
-- =============================================================================

procedure retire(op : op_t);
begin
  if op.kind = LOAD & op.hit then
    return_load(op.slot, op.version);
  elsif op.kind = INSTALL_WRITE | op.kind = RETURN_LINE then
    return_load(op.slot, staging_version());
  end;

  -- Staging is owed until the last return from it is captured
  if op.last then
    undefine fill;
    fill.state := FILL_IDLE;
    undefine staging;
  end;
end;

-- =============================================================================
-- Data stage (edge 5)
-- =============================================================================

procedure advance(var op : op_t; l2q_before : l2q_level_t; older_waiting : boolean;
                  var allocated : boolean; var allocated_entry : mshr_t;
                  var waits : boolean);
var found : boolean;
var behind : boolean;
var free : boolean;
begin
  -- A retry is the oldest waiting request, so nothing waits ahead of it
  behind := older_waiting & !op.retry;
  free := exists e : mshr_t do !mshr[e].live end;

  -- Wait decision
  waits := false;
  if op.kind = LOAD then
    if op.hit then
      waits := op.conflict;
      cover "hit waits behind a store to its line" waits;
      cover "hit passes a waiting request" !waits & older_waiting & !op.retry;
      if waits then
        assert "hit waits with every older store to its line served"
          served[op.line] < loads[op.slot].expect;
      end;
    elsif behind then
      waits := true;
      cover "miss waits behind an older request" true;
    elsif op.joins then
      waits := mshr[op.entry].joined = MERGE;
      cover "load waits for a merge place" waits;
    else
      waits := !free | l2q_before = L2Q_DEPTH;
      cover "load waits for an MSHR" !free;
      cover "load waits for the L2 queue" free & waits;
    end;
  elsif op.kind = STORE then
    waits := behind | l2q_before = L2Q_DEPTH;
    cover "store waits behind an older request" behind;
    cover "store waits for the L2 queue" !behind & waits;
  end;
  cover "retried request is served" op.retry & !waits;
  cover "retried request waits again" op.retry & waits;
  if waits then
    return;
  end;

  if op.kind = LOAD then
    if op.hit then
      assert "hit line replaced before its data read"
        cache[op.way].valid & cache[op.way].line = op.line;
      op.version := cache[op.way].version;
      cover "load hits" true;
    elsif op.joins then
      assert "merge into a free miss entry" mshr[op.entry].live;
      assert "merge list overflow" mshr[op.entry].joined < MERGE;
      mshr[op.entry].list[mshr[op.entry].joined] := op.slot;
      mshr[op.entry].joined := mshr[op.entry].joined + 1;
      cover "load joins a live entry" true;
    else
      found := false;
      for e : mshr_t do
        if !found & !mshr[e].live then
          found := true;
          allocated := true;
          allocated_entry := e;
          mshr[e].live := true;
          mshr[e].stale := false;
          mshr[e].line := op.line;
          mshr[e].owner := loads[op.slot].warp;
          mshr[e].joined := 1;
          mshr[e].list[0] := op.slot;
          push_request(l2q_before, false, op.line, e, 0);
        end;
      end;
      assert "load miss with no free miss entry" found;
    end;

  elsif op.kind = STORE then
    if op.hit then
      assert "invalidated way holds another line"
        cache[op.way].valid & cache[op.way].line = op.line;
      undefine cache[op.way];
      cache[op.way].valid := false;
      cover "store invalidates a line" true;
    end;
    if op.joins then
      assert "stale mark on a free miss entry" mshr[op.entry].live;
      mshr[op.entry].stale := true;
      cover "store marks an entry stale" true;
    end;
    served[op.line] := served[op.line] + 1;
    push_request(l2q_before, true, op.line, 0, op.version);

  elsif op.kind = INSTALL_WRITE then
    if fill.evict then
      assert "victim changed after the install read"
        cache[fill.way].valid & cache[fill.way].line = fill.evict_line;
      cover "install evicts a line" true;
    else
      assert "install overwrites a line it did not read" !cache[fill.way].valid;
    end;
    cache[fill.way].valid := true;
    cache[fill.way].line := fill.line;
    cache[fill.way].version := staging_version();
    cache[fill.way].owner := fill.owner;
  end;
end;

-- =============================================================================
-- Tag stage (edge 4)
-- =============================================================================

procedure issue_fill_op(registered : array [mshr_t] of entry_t; victim : way_t);
var view : array [mshr_t] of entry_t;
var e : mshr_t;
var chosen : way_t;
var found : boolean;
begin
  if FILL_BYPASS then
    view := mshr;
  else
    view := registered;
  end;
  e := fill.entry;
  assert "fill operation for a free miss entry" view[e].live;

  clear_op(tag_stage);
  tag_stage.valid := true;
  tag_stage.entry := e;
  tag_stage.last := false;
  tag_stage.queued := false;
  tag_stage.retry := false;
  tag_stage.conflict := false;

  if !fill.started then
    fill.started := true;
    fill.install := !view[e].stale;
    cover "stale fill returns without install" view[e].stale;
    cover "fill sees a stale mark made at the same edge" view[e].stale & !registered[e].stale;
    cover "fill sees a load that joined at the same edge" view[e].joined > registered[e].joined;
    fill.line := view[e].line;
    fill.owner := view[e].owner;
  end;

  if fill.install & fill.returned = 0 & isundefined(fill.way) then
    -- Install read: the lowest invalid way, else the replacement choice
    found := false;
    for v : way_t do
      if !found & !cache[v].valid then
        found := true;
        chosen := v;
      end;
    end;
    if !found then
      chosen := victim;
    end;
    fill.way := chosen;
    fill.evict := cache[chosen].valid;
    if cache[chosen].valid then
      fill.evict_line := cache[chosen].line;
    end;
    tag_stage.kind := INSTALL_READ;
    tag_stage.line := fill.line;
    return;
  end;

  if fill.install & fill.returned = 0 then
    tag_stage.kind := INSTALL_WRITE;
  else
    tag_stage.kind := RETURN_LINE;
  end;
  tag_stage.line := view[e].line;
  tag_stage.slot := view[e].list[fill.returned];
  fill.returned := fill.returned + 1;

  -- The entry is freed with its last return
  if fill.returned = view[e].joined then
    assert "load joined an entry as it was freed" mshr[e].joined = fill.returned;
    undefine mshr[e];
    mshr[e].live := false;
    tag_stage.last := true;
    fill.state := FILL_DRAINING;
  end;
end;

-- Entries are kept in issue order, so those behind a freed entry move up.
-- The design frees entries in place and keeps the order in two lists.
procedure free_entry(index : inq_index_t);
begin
  for q : inq_index_t do
    if q >= index & q < inq_level - 1 then
      inq[q] := inq[q + 1];
    end;
  end;
  inq_level := inq_level - 1;
  undefine inq[inq_level];
end;

function first_new() : inq_index_t;
begin
  for q : inq_index_t do
    if q < inq_level & !inq[q].waiting & !inq[q].in_tag then
      return q;
    end;
  end;
  error "no new request in the input queue";
end;

function first_waiting() : inq_index_t;
begin
  for q : inq_index_t do
    if q < inq_level & inq[q].waiting then
      return q;
    end;
  end;
  error "no waiting request in the input queue";
end;

function entry_in_tag() : inq_index_t;
begin
  for q : inq_index_t do
    if q < inq_level & inq[q].in_tag then
      return q;
    end;
  end;
  error "held request in the tag stage has no entry";
end;

procedure enter_head(index : inq_index_t; queued : boolean; retry : boolean;
                     conflict : boolean; registered : array [mshr_t] of entry_t;
                     allocated : boolean; allocated_entry : mshr_t);
var head : request_t;
begin
  head := inq[index];
  if queued then
    inq[index].in_tag := true;
  else
    assert "request passes with an older one held" index = 0;
    free_entry(index);
  end;

  clear_op(tag_stage);
  tag_stage.valid := true;
  tag_stage.line := head.line;
  tag_stage.last := false;
  tag_stage.queued := queued;
  tag_stage.retry := retry;
  tag_stage.conflict := conflict;
  if head.store then
    tag_stage.kind := STORE;
    tag_stage.version := head.version;
  else
    tag_stage.kind := LOAD;
    tag_stage.slot := head.slot;
  end;

  -- Tag compare sees this edge's tag write (rule 1)
  tag_stage.hit := false;
  for v : way_t do
    if cache[v].valid & cache[v].line = head.line then
      tag_stage.hit := true;
      tag_stage.way := v;
    end;
  end;

  -- MSHR search (rule 2)
  tag_stage.joins := false;
  for e : mshr_t do
    if SEARCH_BYPASS then
      if mshr[e].live & !mshr[e].stale & mshr[e].line = head.line then
        tag_stage.joins := true;
        tag_stage.entry := e;
      end;
      cover "search sees a stale mark made at the same edge"
        mshr[e].live & mshr[e].stale & !registered[e].stale & mshr[e].line = head.line;
    else
      if (registered[e].live & !registered[e].stale & registered[e].line = head.line) |
         (allocated & allocated_entry = e & mshr[e].line = head.line) then
        tag_stage.joins := true;
        tag_stage.entry := e;
      end;
    end;
  end;
end;

-- =============================================================================
-- Clock edge
-- =============================================================================

ruleset input : input_t; warp : warp_t; line : line_t;
        ready : boolean; offer : offer_t; victim : way_t do
  rule "clock"
    (input = NO_REQUEST | (budget > 0 & inq_level < INQ_DEPTH)) &
    (!ready | l2q_level > 0) &
    (offer = MSHRS |
     (fill.state = FILL_IDLE &
      (channel.busy -> channel.entry = offer) &
      (!channel.busy -> reads[offer].accepted)))
  ==>
  var registered : array [mshr_t] of entry_t;
  var l2q_before : l2q_level_t;
  var loads_past : past_t;
  var requests_past : past_t;
  var allocated : boolean;
  var allocated_entry : mshr_t;
  var moving : op_t;
  var request : l2_request_t;
  var slot : slot_t;
  var found : boolean;
  var fresh : boolean;
  var fresh_line : line_t;
  var retry : boolean;
  var older_waiting : boolean;
  var undecided : boolean;
  var conflict : boolean;
  var room : boolean;
  var pass : boolean;
  var waits : boolean;
  var index : inq_index_t;
  var ahead_waiting : boolean;
  begin
    registered := mshr;
    l2q_before := l2q_level;
    allocated := false;
    loads_past := 0;
    requests_past := 0;
    if tag_stage.valid & tag_stage.kind = LOAD then
      loads_past := 1;
    end;
    if tag_stage.valid & (tag_stage.kind = LOAD | tag_stage.kind = STORE) then
      requests_past := 1;
    end;

    -- Input queue in the cycle before the edge
    older_waiting := exists q : inq_index_t do q < inq_level & inq[q].waiting end;
    undecided := tag_stage.valid & tag_stage.queued;
    fresh := exists q : inq_index_t do
               q < inq_level & !inq[q].waiting & !inq[q].in_tag
             end;
    retry := !fresh & older_waiting & !(tag_stage.valid & tag_stage.retry);
    conflict := false;
    room := false;
    if fresh then
      fresh_line := inq[first_new()].line;
      conflict := exists q : inq_index_t do
                    q < inq_level & (inq[q].waiting | inq[q].in_tag) &
                    inq[q].store & inq[q].line = fresh_line
                  end;
      room := head_sure(registered, l2q_before, loads_past, requests_past);
    end;
    pass := fresh & room & !older_waiting & !undecided;

    -- L2 takes the head request
    if ready then
      request := l2q[0];
      for q : l2q_index_t do
        if q < l2q_level - 1 then
          l2q[q] := l2q[q + 1];
        end;
      end;
      l2q_level := l2q_level - 1;
      undefine l2q[l2q_level];
      if request.store then
        assert "stores reach L2 out of order" request.version = memory[request.line] + 1;
        memory[request.line] := request.version;
      else
        assert "read for a free miss entry" registered[request.entry].live;
        assert "second read for one miss entry"
          !reads[request.entry].accepted &
          !(channel.busy & channel.entry = request.entry);
        reads[request.entry].accepted := true;
        reads[request.entry].version := memory[request.line];
      end;
    end;

    -- Return stage
    if data_stage.valid then
      retire(data_stage);
    end;

    -- Data stage
    waits := false;
    clear_op(data_stage);
    if tag_stage.valid then
      moving := tag_stage;
      advance(moving, l2q_before, older_waiting, allocated, allocated_entry, waits);
      if !waits then
        data_stage := moving;
      end;
    end;

    -- Decision on a held request
    if undecided then
      index := entry_in_tag();
      ahead_waiting := exists r : inq_index_t do r < index & inq[r].waiting end;
      assert "miss or store served ahead of an older waiting request"
        waits | (tag_stage.kind = LOAD & tag_stage.hit) | !ahead_waiting;
      if waits then
        inq[index].in_tag := false;
        inq[index].waiting := true;
      else
        cover "served request frees its entry past a waiting one" ahead_waiting;
        free_entry(index);
      end;
    else
      assert "request sent with room waits" !waits;
    end;
    clear_op(tag_stage);

    -- Tag stage: fill operations, new requests, then the oldest waiting one
    if fill.state = FILL_ISSUING then
      issue_fill_op(registered, victim);
    elsif fresh then
      cover "request passes as it is sent" pass;
      cover "request held for lack of room" !room & !older_waiting & !undecided;
      cover "request held behind an undecided one" room & !older_waiting & undecided;
      enter_head(first_new(), !pass, false, conflict, registered, allocated, allocated_entry);
    elsif retry then
      enter_head(first_waiting(), true, true, false, registered, allocated, allocated_entry);
    end;

    -- Fill beat (l2fill_ready is high only while staging owes nothing)
    if offer != MSHRS then
      if !channel.busy then
        channel.busy := true;
        channel.entry := offer;
        channel.beat := 0;
        channel.version := reads[offer].version;
        undefine reads[offer];
        reads[offer].accepted := false;
      end;
      assert "fill beat for a free miss entry" registered[offer].live;
      staging[channel.beat] := channel.version;
      if channel.beat = BEATS - 1 then
        undefine channel;
        channel.busy := false;
        fill.state := FILL_ISSUING;
        fill.entry := offer;
        fill.started := false;
        fill.returned := 0;
      else
        channel.beat := channel.beat + 1;
      end;
    end;

    -- New request at the input queue tail
    if input != NO_REQUEST then
      budget := budget - 1;
      inq[inq_level].line := line;
      inq[inq_level].waiting := false;
      inq[inq_level].in_tag := false;
      if input = STORE_REQUEST then
        stores[line] := stores[line] + 1;
        last_store[warp][line] := stores[line];
        inq[inq_level].store := true;
        inq[inq_level].version := stores[line];
      else
        found := false;
        for s : slot_t do
          if !found & !loads[s].pending then
            found := true;
            slot := s;
          end;
        end;
        loads[slot].pending := true;
        loads[slot].warp := warp;
        loads[slot].line := line;
        loads[slot].expect := stores[line];
        loads[slot].own := last_store[warp][line];
        inq[inq_level].store := false;
        inq[inq_level].slot := slot;
      end;
      inq_level := inq_level + 1;
    end;
  end;
end;

-- =============================================================================
-- Start state and properties
-- =============================================================================

startstate
begin
  budget := REQUESTS;
  for x : line_t do
    stores[x] := 0;
    memory[x] := 0;
    served[x] := 0;
    for w : warp_t do
      last_store[w][x] := 0;
    end;
  end;
  for s : slot_t do
    undefine loads[s];
    loads[s].pending := false;
  end;
  undefine inq;
  inq_level := 0;
  clear_op(tag_stage);
  clear_op(data_stage);
  for v : way_t do
    undefine cache[v];
    cache[v].valid := false;
  end;
  for e : mshr_t do
    undefine mshr[e];
    mshr[e].live := false;
    undefine reads[e];
    reads[e].accepted := false;
  end;
  undefine l2q;
  l2q_level := 0;
  undefine channel;
  channel.busy := false;
  undefine staging;
  undefine fill;
  fill.state := FILL_IDLE;
end;

invariant "set holds one tag twice"
  forall a : way_t do
    forall b : way_t do
      a = b | !cache[a].valid | !cache[b].valid | cache[a].line != cache[b].line
    end
  end;

liveness "every request is served and every queue drains"
  l2q_level = 0 & inq_level = 0 &
  forall s : slot_t do !loads[s].pending end &
  forall x : line_t do memory[x] = stores[x] end;
