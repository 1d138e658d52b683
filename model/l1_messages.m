-- =============================================================================
-- l1_messages.m  Message model of the L1 miss and fill rules
-- =============================================================================

const
  WARPS      : 2;
  LINES      : 3;
  WAYS       : 2;
  MSHRS      : 2;
  MERGE      : 2;
  L2Q_DEPTH  : 2;
  INQ_DEPTH  : 3;
  REQUESTS   : 6;

type
  warp_t      : scalarset(WARPS);
  line_t      : scalarset(LINES);
  way_t       : 0 .. WAYS-1;
  mshr_t      : 0 .. MSHRS-1;
  place_t     : 0 .. MERGE-1;
  joined_t    : 0 .. MERGE;
  slot_t      : 0 .. REQUESTS-1;
  count_t     : 0 .. REQUESTS;
  version_t   : 0 .. REQUESTS;
  queue_t     : 0 .. L2Q_DEPTH-1;
  level_t     : 0 .. L2Q_DEPTH;
  inq_index_t : 0 .. INQ_DEPTH-1;
  inq_level_t : 0 .. INQ_DEPTH;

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

  l2_request_t : record
    store   : boolean;
    line    : line_t;
    entry   : mshr_t;
    version : version_t;
  end;

  fill_t : record
    sent    : boolean;
    version : version_t;
  end;

  request_t : record
    store   : boolean;
    line    : line_t;
    slot    : slot_t;
    version : version_t;
  end;

var
  budget     : count_t;
  stores     : array [line_t] of version_t;
  last_store : array [warp_t] of array [line_t] of version_t;
  memory     : array [line_t] of version_t;
  loads      : array [slot_t] of load_t;
  cache      : array [way_t] of way_state_t;
  mshr       : array [mshr_t] of entry_t;
  l2q        : array [queue_t] of l2_request_t;
  l2q_level  : level_t;
  fill       : array [mshr_t] of fill_t;
  inq        : array [inq_index_t] of request_t;
  inq_level  : inq_level_t;
  served     : array [line_t] of version_t;

  -- Requests served past the oldest waiting one. A queue that freed
  -- entries in order would still hold them.
  overtaken  : count_t;

-- =============================================================================
-- Helpers
-- =============================================================================

function free_entries() : count_t;
var count : count_t;
begin
  count := 0;
  for e : mshr_t do
    if !mshr[e].live then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Only waiting requests hold an input queue entry
function any_waiting() : boolean;
begin
  return inq_level > 0;
end;

function store_waiting(line : line_t) : boolean;
begin
  return exists q : inq_index_t do
    q < inq_level & inq[q].store & inq[q].line = line
  end;
end;

function cached(line : line_t) : boolean;
begin
  return exists v : way_t do cache[v].valid & cache[v].line = line end;
end;

function open_entry(line : line_t) : boolean;
begin
  return exists e : mshr_t do
    mshr[e].live & !mshr[e].stale & mshr[e].line = line
  end;
end;

-- Serve or wait, judged on the tables as the request reaches them
function may_serve(request : request_t; retry : boolean) : boolean;
var behind : boolean;
begin
  behind := !retry & any_waiting();
  if request.store then
    return !behind & l2q_level < L2Q_DEPTH;
  end;
  if cached(request.line) then
    return retry | !store_waiting(request.line);
  end;
  if open_entry(request.line) then
    return !behind &
           exists e : mshr_t do
             mshr[e].live & !mshr[e].stale & mshr[e].line = request.line &
             mshr[e].joined < MERGE
           end;
  end;
  return !behind & free_entries() > 0 & l2q_level < L2Q_DEPTH;
end;

procedure push_request(store : boolean; line : line_t; entry : mshr_t; version : version_t);
begin
  assert "L2 request queue overflow" l2q_level < L2Q_DEPTH;
  l2q[l2q_level].store := store;
  l2q[l2q_level].line := line;
  if store then
    l2q[l2q_level].version := version;
  else
    l2q[l2q_level].entry := entry;
  end;
  l2q_level := l2q_level + 1;
end;

procedure return_load(slot : slot_t; version : version_t);
begin
  assert "load returned twice" loads[slot].pending;
  assert "load misses a store of its own warp" version >= loads[slot].own;
  assert "load out of issue order with a store" version = loads[slot].expect;
  undefine loads[slot];
  loads[slot].pending := false;
end;

-- =============================================================================
-- Requests
-- =============================================================================

procedure handle_load(slot : slot_t; line : line_t);
begin
  -- Hit
  for v : way_t do
    if cache[v].valid & cache[v].line = line then
      cover "load hits" true;
      return_load(slot, cache[v].version);
      return;
    end;
  end;

  -- Merge into a live entry
  for e : mshr_t do
    if mshr[e].live & !mshr[e].stale & mshr[e].line = line then
      assert "merge list overflow" mshr[e].joined < MERGE;
      mshr[e].list[mshr[e].joined] := slot;
      mshr[e].joined := mshr[e].joined + 1;
      cover "load joins a live entry" true;
      return;
    end;
  end;

  -- Allocate the lowest free entry
  for e : mshr_t do
    if !mshr[e].live then
      mshr[e].live := true;
      mshr[e].stale := false;
      mshr[e].line := line;
      mshr[e].owner := loads[slot].warp;
      mshr[e].joined := 1;
      mshr[e].list[0] := slot;
      push_request(false, line, e, 0);
      return;
    end;
  end;
  error "load miss with no free miss entry";
end;

procedure handle_store(line : line_t; version : version_t);
begin
  served[line] := served[line] + 1;

  for v : way_t do
    if cache[v].valid & cache[v].line = line then
      undefine cache[v];
      cache[v].valid := false;
    end;
  end;

  for e : mshr_t do
    if mshr[e].live & mshr[e].line = line then
      mshr[e].stale := true;
      cover "store marks an entry stale" true;
    end;
  end;

  push_request(true, line, 0, version);
end;

procedure serve(request : request_t);
begin
  if request.store then
    handle_store(request.line, request.version);
  else
    handle_load(request.slot, request.line);
  end;
end;

procedure free_oldest();
begin
  for q : inq_index_t do
    if q < inq_level - 1 then
      inq[q] := inq[q + 1];
    end;
  end;
  inq_level := inq_level - 1;
  undefine inq[inq_level];
end;

ruleset warp : warp_t; line : line_t; store : boolean do
  rule "issue"
    budget > 0 & inq_level < INQ_DEPTH
  ==>
  var request : request_t;
  var slot : slot_t;
  var found : boolean;
  var behind : boolean;
  var waits : boolean;
  begin
    cover "request takes an entry freed past a waiting one"
      inq_level + overtaken >= INQ_DEPTH;
    budget := budget - 1;
    undefine request;
    request.store := store;
    request.line := line;
    if store then
      stores[line] := stores[line] + 1;
      last_store[warp][line] := stores[line];
      request.version := stores[line];
    else
      found := false;
      for s : slot_t do
        if !found & !loads[s].pending then
          slot := s;
          found := true;
        end;
      end;
      loads[slot].pending := true;
      loads[slot].warp := warp;
      loads[slot].line := line;
      loads[slot].expect := stores[line];
      loads[slot].own := last_store[warp][line];
      request.slot := slot;
    end;

    behind := any_waiting();
    waits := !may_serve(request, false);

    -- Waits
    if waits then
      if !store & cached(line) then
        assert "hit waits with every older store to its line served"
          served[line] < loads[slot].expect;
        cover "hit waits behind a store to its line" true;
      end;
      cover "load waits for a merge place"
        !store & !behind & !cached(line) & open_entry(line);
      cover "load waits for an MSHR"
        !store & !behind & !cached(line) & !open_entry(line) & free_entries() = 0;
      cover "load waits for the L2 queue"
        !store & !behind & !cached(line) & !open_entry(line) & free_entries() > 0;
      cover "store waits for the L2 queue" store & !behind;
      cover "miss waits behind an older request" !store & behind & !cached(line);
      cover "store waits behind an older request" store & behind;

      -- A waiting request keeps its entry
      inq[inq_level] := request;
      inq_level := inq_level + 1;
    else
      cover "hit passes a waiting request" behind;
      if behind then
        overtaken := overtaken + 1;
      end;
      serve(request);
    end;
  end;
end;

rule "retry the oldest waiting request"
  inq_level > 0 & may_serve(inq[0], true)
==>
begin
  serve(inq[0]);
  free_oldest();
  overtaken := 0;
end;

-- =============================================================================
-- L2
-- =============================================================================

rule "L2 accepts the head request"
  l2q_level > 0
==>
var head : l2_request_t;
begin
  head := l2q[0];
  for q : queue_t do
    if q < l2q_level - 1 then
      l2q[q] := l2q[q + 1];
    end;
  end;
  l2q_level := l2q_level - 1;
  undefine l2q[l2q_level];

  if head.store then
    assert "stores reach L2 out of order" head.version = memory[head.line] + 1;
    memory[head.line] := head.version;
  else
    assert "read for a free miss entry" mshr[head.entry].live;
    assert "second read for one miss entry" !fill[head.entry].sent;
    fill[head.entry].sent := true;
    fill[head.entry].version := memory[head.line];
  end;
end;

-- =============================================================================
-- Fills
-- =============================================================================

-- An install takes the lowest invalid way, and any way when none is invalid
function way_allowed(victim : way_t) : boolean;
begin
  if exists v : way_t do !cache[v].valid end then
    return !cache[victim].valid &
           forall v : way_t do v >= victim | cache[v].valid end;
  end;
  return true;
end;

ruleset e : mshr_t; victim : way_t do
  rule "fill arrives"
    fill[e].sent & way_allowed(victim)
  ==>
  var version : version_t;
  begin
    assert "fill for a free miss entry" mshr[e].live;
    version := fill[e].version;

    if mshr[e].stale then
      cover "stale fill returns without install" true;
    else
      if cache[victim].valid then
        assert "victim without an owner" !isundefined(cache[victim].owner);
        cover "install evicts a line" true;
      end;
      cache[victim].valid := true;
      cache[victim].line := mshr[e].line;
      cache[victim].version := version;
      cache[victim].owner := mshr[e].owner;
    end;

    for p : place_t do
      if p < mshr[e].joined then
        return_load(mshr[e].list[p], version);
      end;
    end;

    undefine mshr[e];
    mshr[e].live := false;
    undefine fill[e];
    fill[e].sent := false;
  end;
end;

rule "finished"
  budget = 0 & inq_level = 0 & l2q_level = 0 & free_entries() = MSHRS
==>
begin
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
    for w : warp_t do
      last_store[w][x] := 0;
    end;
  end;
  for s : slot_t do
    undefine loads[s];
    loads[s].pending := false;
  end;
  for v : way_t do
    undefine cache[v];
    cache[v].valid := false;
  end;
  for e : mshr_t do
    undefine mshr[e];
    mshr[e].live := false;
    undefine fill[e];
    fill[e].sent := false;
  end;
  undefine l2q;
  l2q_level := 0;
  undefine inq;
  inq_level := 0;
  for x : line_t do
    served[x] := 0;
  end;
  overtaken := 0;
end;

invariant "set holds one tag twice"
  forall a : way_t do
    forall b : way_t do
      a = b | !cache[a].valid | !cache[b].valid | cache[a].line != cache[b].line
    end
  end;

liveness "every request is served and the L2 queue drains"
  inq_level = 0 & l2q_level = 0 &
  forall s : slot_t do !loads[s].pending end &
  forall x : line_t do memory[x] = stores[x] end;
