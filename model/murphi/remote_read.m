-- Remote reads, credits and the barrier between three column units and the top crossbar.
--
-- Every unit is a requester and a server. A unit first finishes its own column and partial sum
-- (barrier segment 0) and reports it on seq_reached. Once seq_open allows segment 1 it reads
-- one remote column group by group and one partial sum of another unit. Responses carry ghost
-- fields (requester, kind, offset, final) that only the checks read.
--
-- A credit is given back in the step that frees it. A later return only delays the sender,
-- which may always wait, so this loses no behaviour and saves the return steps. Every rule moves
-- a request, a response or a phase forward, so the state graph has no cycles, and a state in
-- which no rule is enabled before all units are done is a deadlock (--deadlock-detection stuck).

const
  UNITS: 3;
  ENTRIES: 3;                 -- requester queue entries: one group and one partial sum
  GROUP: 2;                   -- entries a factor request asks for (8 in the block)
  MAX_COLUMN: 2;              -- entries of a column below its diagonal, at most
  REQUEST_CREDITS: 1;         -- requester to the top's request ingress station (2 in the block)
  SERVER_CREDITS: 1;          -- top to the server's request FIFO (4 in the block)
  RESPONSE_CREDITS: 2;        -- server to the top's response ingress FIFO (16 in the block)
  OWED_DEPTH: 2;              -- requester FIFO beside each server (8 in the block)
  GROUPS: MAX_COLUMN / GROUP + 1;
  DONE_BARRIER: 2;            -- seq_reached when every column is done (63 in the block)

type
  unit_t: scalarset(UNITS);
  index_t: 0..ENTRIES-1;
  used_t: 0..ENTRIES;
  offset_t: 0..GROUP-1;
  size_t: 0..MAX_COLUMN;
  group_t: 0..GROUPS-1;
  barrier_t: 0..DONE_BARRIER;
  kind_t: enum { FACTOR, PARTIAL };
  phase_t: enum { OWN_WORK, AT_BARRIER, READING, FINISHED };
  progress_t: enum { NOT_STARTED, ASK, WAITING, COMPLETE };

  request_t: record
    kind: kind_t;
    server: unit_t;
    group: group_t;
    tag: index_t;
    requester: unit_t;        -- ghost
  end;

  response_t: record
    tag: index_t;
    last: boolean;
    empty: boolean;           -- a zero value, to be skipped
    offset: offset_t;         -- ghost: position in the request
    group: group_t;           -- ghost
    kind: kind_t;             -- ghost
    server: unit_t;           -- ghost
    requester: unit_t;        -- ghost
    final: boolean;           -- ghost: the data was final when the server read it
  end;

  -- fifos keep their unused slots undefined
  station_t: record
    count: 0..REQUEST_CREDITS;
    slot: array [0..REQUEST_CREDITS-1] of request_t;
  end;
  server_fifo_t: record
    count: 0..SERVER_CREDITS;
    slot: array [0..SERVER_CREDITS-1] of request_t;
  end;
  owed_t: record
    count: 0..OWED_DEPTH;
    slot: array [0..OWED_DEPTH-1] of unit_t;
  end;
  response_fifo_t: record
    count: 0..RESPONSE_CREDITS;
    slot: array [0..RESPONSE_CREDITS-1] of response_t;
  end;

  -- request the server is answering
  stream_t: record
    active: boolean;
    request: request_t;
    remaining: 0..GROUP;      -- responses still to send
    offset: offset_t;
    entries: 0..GROUP;        -- entries found, 0 for an empty answer
  end;

  entry_t: record
    filled: boolean;
    response: response_t;
  end;

  issued_t: record            -- ghost: outstanding requests in issue order
    count: 0..ENTRIES;
    slot: array [0..ENTRIES-1] of request_t;
  end;

  unit_state_t: record
    -- own data
    column_size: size_t;
    column_final: boolean;
    partial_final: boolean;
    phase: phase_t;
    seq_reached: barrier_t;

    -- walker reads
    column_server: unit_t;
    column_group: group_t;
    column_progress: progress_t;
    partial_server: unit_t;
    partial_progress: progress_t;

    -- remote-read queue
    request_credits: 0..REQUEST_CREDITS;
    tail: index_t;
    head: index_t;
    head_base: index_t;
    head_offset: offset_t;
    used: used_t;
    received: array [index_t] of 0..GROUP;
    entry: array [index_t] of entry_t;
    issued: issued_t;
    group_entries: 0..GROUP;  -- ghost: entries of the head request taken so far

    -- server
    fifo: server_fifo_t;
    stream: stream_t;
    response_credits: 0..RESPONSE_CREDITS;

    -- top, beside this unit
    station: station_t;       -- request ingress station of this requester
    server_credits: 0..SERVER_CREDITS;
    owed: owed_t;             -- requesters in grant order, beside this server
    responses: response_fifo_t;
  end;

var
  unit: array [unit_t] of unit_state_t;
  seq_open: barrier_t;

function advance(index: index_t; step: 0..GROUP): index_t;
begin
  return (index + step) % ENTRIES;
end;

function size_of(kind: kind_t): 0..GROUP;
begin
  if kind = FACTOR then
    return GROUP;
  end;
  return 1;
end;

-- Entries of a column group
function group_entries(size: size_t; group: group_t): 0..GROUP;
var
  first: 0..MAX_COLUMN + GROUP;
begin
  first := group * GROUP;
  if first >= size then
    return 0;
  elsif size - first >= GROUP then
    return GROUP;
  else
    return size - first;
  end;
end;

function finished(u: unit_t): boolean;
begin
  return unit[u].phase = FINISHED;
end;

function quiet(): boolean;
begin
  return forall u: unit_t do
    finished(u) & unit[u].station.count = 0 & unit[u].fifo.count = 0 & !unit[u].stream.active
    & unit[u].owed.count = 0 & unit[u].responses.count = 0 & unit[u].used = 0
  end;
end;

ruleset size: size_t do
startstate
begin
  undefine unit;
  for u: unit_t do
    unit[u].column_size := size;
    unit[u].column_final := false;
    unit[u].partial_final := false;
    unit[u].phase := OWN_WORK;
    unit[u].seq_reached := 0;
    unit[u].column_progress := NOT_STARTED;
    unit[u].partial_progress := NOT_STARTED;
    unit[u].request_credits := REQUEST_CREDITS;
    unit[u].tail := 0;
    unit[u].head := 0;
    unit[u].head_base := 0;
    unit[u].head_offset := 0;
    unit[u].used := 0;
    for i: index_t do
      unit[u].received[i] := 0;
      unit[u].entry[i].filled := false;
    end;
    unit[u].issued.count := 0;
    unit[u].group_entries := 0;
    unit[u].fifo.count := 0;
    unit[u].stream.active := false;
    unit[u].response_credits := RESPONSE_CREDITS;
    unit[u].station.count := 0;
    unit[u].server_credits := SERVER_CREDITS;
    unit[u].owed.count := 0;
    unit[u].responses.count := 0;
  end;
  seq_open := 0;
end;
end;

-- BARRIER

ruleset u: unit_t do
  rule "own column finished and drained"
    unit[u].phase = OWN_WORK
  ==>
  begin
    unit[u].column_final := true;
    unit[u].partial_final := true;
    unit[u].phase := AT_BARRIER;
    unit[u].seq_reached := 1;
  end;

  -- The column of segment 1 starts once seq_open allows it. It reads a column of one unit and
  -- a partial sum of the other, so that both servers meet two requesters and the two answers
  -- interleave at the requester.
  ruleset column_server: unit_t; partial_server: unit_t do
    rule "segment 1 starts"
      unit[u].phase = AT_BARRIER & seq_open >= 1 & column_server != u & partial_server != u & column_server != partial_server
    ==>
    begin
      unit[u].phase := READING;
      unit[u].column_server := column_server;
      unit[u].column_group := 0;
      unit[u].column_progress := ASK;
      unit[u].partial_server := partial_server;
      unit[u].partial_progress := ASK;
    end;
  end;

  rule "segment 1 finished and drained"
    unit[u].phase = READING & unit[u].column_progress = COMPLETE & unit[u].partial_progress = COMPLETE
    & unit[u].used = 0
  ==>
  begin
    unit[u].phase := FINISHED;
    unit[u].seq_reached := DONE_BARRIER;
  end;
end;

function lowest_reached(): barrier_t;
var
  low: barrier_t;
begin
  low := DONE_BARRIER;
  for u: unit_t do
    if unit[u].seq_reached < low then
      low := unit[u].seq_reached;
    end;
  end;
  return low;
end;

rule "sequencer updates seq_open"
  lowest_reached() != seq_open
==>
begin
  assert lowest_reached() > seq_open "seq_open moved back";
  seq_open := lowest_reached();
end;

-- REQUESTER: ISSUE

procedure issue(u: unit_t; kind: kind_t; server: unit_t; group: group_t);
var
  request: request_t;
begin
  request.kind := kind;
  request.server := server;
  request.group := group;
  request.tag := unit[u].tail;
  request.requester := u;
  unit[u].tail := advance(unit[u].tail, size_of(kind));
  unit[u].used := unit[u].used + size_of(kind);
  unit[u].request_credits := unit[u].request_credits - 1;
  unit[u].issued.slot[unit[u].issued.count] := request;
  unit[u].issued.count := unit[u].issued.count + 1;
  assert unit[u].station.count < REQUEST_CREDITS "request station overflow";
  unit[u].station.slot[unit[u].station.count] := request;
  unit[u].station.count := unit[u].station.count + 1;
end;

ruleset u: unit_t do
  rule "requester asks for a column group"
    unit[u].column_progress = ASK & unit[u].request_credits > 0 & unit[u].used + GROUP <= ENTRIES
  ==>
  begin
    issue(u, FACTOR, unit[u].column_server, unit[u].column_group);
    unit[u].column_progress := WAITING;
  end;

  rule "requester asks for a partial sum"
    unit[u].partial_progress = ASK & unit[u].request_credits > 0 & unit[u].used + 1 <= ENTRIES
  ==>
  begin
    issue(u, PARTIAL, unit[u].partial_server, 0);
    unit[u].partial_progress := WAITING;
  end;
end;

-- TOP: REQUEST CROSSBAR

ruleset r: unit_t; s: unit_t do
  rule "request egress grants a requester"
    unit[r].station.count > 0 & unit[r].station.slot[0].server = s
    & unit[s].server_credits > 0 & unit[s].owed.count < OWED_DEPTH
  ==>
  var
    request: request_t;
  begin
    request := unit[r].station.slot[0];
    for i: 0..REQUEST_CREDITS-1 do
      if i < REQUEST_CREDITS - 1 then
        unit[r].station.slot[i] := unit[r].station.slot[i + 1];
      end;
    end;
    undefine unit[r].station.slot[REQUEST_CREDITS - 1];
    unit[r].station.count := unit[r].station.count - 1;
    unit[r].request_credits := unit[r].request_credits + 1;
    assert unit[r].request_credits <= REQUEST_CREDITS "request credit overflow";

    unit[s].server_credits := unit[s].server_credits - 1;
    assert unit[s].fifo.count < SERVER_CREDITS "server request FIFO overflow";
    unit[s].fifo.slot[unit[s].fifo.count] := request;
    unit[s].fifo.count := unit[s].fifo.count + 1;
    unit[s].owed.slot[unit[s].owed.count] := r;
    unit[s].owed.count := unit[s].owed.count + 1;
  end;
end;

-- SERVER

ruleset s: unit_t do
  -- A request starts with response credits reserved for its largest answer, and returns the
  -- ones its answer does not use after the column table lookup.
  rule "server starts a request"
    unit[s].fifo.count > 0 & !unit[s].stream.active
    & unit[s].response_credits >= size_of(unit[s].fifo.slot[0].kind)
  ==>
  var
    request: request_t;
    found: 0..GROUP;
  begin
    request := unit[s].fifo.slot[0];
    for i: 0..SERVER_CREDITS-1 do
      if i < SERVER_CREDITS - 1 then
        unit[s].fifo.slot[i] := unit[s].fifo.slot[i + 1];
      end;
    end;
    undefine unit[s].fifo.slot[SERVER_CREDITS - 1];
    unit[s].fifo.count := unit[s].fifo.count - 1;
    unit[s].server_credits := unit[s].server_credits + 1;
    assert unit[s].server_credits <= SERVER_CREDITS "server credit overflow";
    assert request.server = s "request reached the wrong server";

    if request.kind = FACTOR then
      found := group_entries(unit[s].column_size, request.group);
    else
      found := 1;
    end;
    unit[s].response_credits := unit[s].response_credits - size_of(request.kind);
    if found = 0 then
      unit[s].response_credits := unit[s].response_credits + size_of(request.kind) - 1;
      unit[s].stream.remaining := 1;
    else
      unit[s].response_credits := unit[s].response_credits + size_of(request.kind) - found;
      unit[s].stream.remaining := found;
    end;
    unit[s].stream.active := true;
    unit[s].stream.request := request;
    unit[s].stream.offset := 0;
    unit[s].stream.entries := found;
  end;

  -- One response a step, in request order; the data is read as it goes out.
  rule "server sends a response"
    unit[s].stream.active
  ==>
  var
    response: response_t;
  begin
    assert unit[s].responses.count < RESPONSE_CREDITS "response FIFO overflow";
    response.tag := unit[s].stream.request.tag;
    response.last := unit[s].stream.remaining = 1;
    response.empty := unit[s].stream.entries = 0;
    response.offset := unit[s].stream.offset;
    response.group := unit[s].stream.request.group;
    response.kind := unit[s].stream.request.kind;
    response.server := s;
    response.requester := unit[s].stream.request.requester;
    if response.kind = FACTOR then
      response.final := unit[s].column_final;
    else
      response.final := unit[s].partial_final;
    end;
    unit[s].responses.slot[unit[s].responses.count] := response;
    unit[s].responses.count := unit[s].responses.count + 1;
    if response.last then
      undefine unit[s].stream;
      unit[s].stream.active := false;
    else
      unit[s].stream.remaining := unit[s].stream.remaining - 1;
      unit[s].stream.offset := unit[s].stream.offset + 1;
    end;
  end;
end;

-- TOP: RESPONSE CROSSBAR

-- The response egress beside requester r takes the head response of server s when the head of
-- s's requester FIFO names r. The requester has no flow control: the response is placed at once.
ruleset r: unit_t; s: unit_t do
  rule "response egress delivers"
    unit[s].responses.count > 0 & unit[s].owed.count > 0 & unit[s].owed.slot[0] = r
  ==>
  var
    response: response_t;
    slot: index_t;
  begin
    response := unit[s].responses.slot[0];
    for i: 0..RESPONSE_CREDITS-2 do
      unit[s].responses.slot[i] := unit[s].responses.slot[i + 1];
    end;
    undefine unit[s].responses.slot[RESPONSE_CREDITS - 1];
    unit[s].responses.count := unit[s].responses.count - 1;
    unit[s].response_credits := unit[s].response_credits + 1;
    assert unit[s].response_credits <= RESPONSE_CREDITS "response credit overflow";

    if response.last then
      for i: 0..OWED_DEPTH-2 do
        if isundefined(unit[s].owed.slot[i + 1]) then
          undefine unit[s].owed.slot[i];
        else
          unit[s].owed.slot[i] := unit[s].owed.slot[i + 1];
        end;
      end;
      undefine unit[s].owed.slot[OWED_DEPTH - 1];
      unit[s].owed.count := unit[s].owed.count - 1;
    end;

    -- ownership: the response reaches the unit that asked
    assert response.requester = r "response delivered to a unit that did not ask";

    -- the tag must name an outstanding request of this requester
    assert exists i: 0..ENTRIES-1 do
             i < unit[r].issued.count & unit[r].issued.slot[i].tag = response.tag
             & unit[r].issued.slot[i].server = s
           end
      "response for a tag with no outstanding request";

    slot := advance(response.tag, unit[r].received[response.tag]);
    assert !unit[r].entry[slot].filled "response overwrote a queue entry";
    assert unit[r].received[response.tag] = response.offset "response out of order within its request";
    assert unit[r].received[response.tag] < size_of(response.kind) "more responses than entries reserved";
    unit[r].entry[slot].filled := true;
    unit[r].entry[slot].response := response;
    if response.last then
      unit[r].received[response.tag] := 0;
    else
      unit[r].received[response.tag] := unit[r].received[response.tag] + 1;
    end;
  end;
end;

-- REQUESTER: DELIVERY TO THE PIPELINE, IN ORDER

ruleset u: unit_t do
  rule "queue returns the head entry"
    unit[u].entry[unit[u].head].filled
  ==>
  var
    response: response_t;
    request: request_t;
    full: boolean;
  begin
    response := unit[u].entry[unit[u].head].response;
    assert unit[u].issued.count > 0 "entry with no request";
    request := unit[u].issued.slot[0];

    -- order and data
    assert response.tag = request.tag & response.server = request.server
           & response.kind = request.kind & response.group = request.group
      "entry of another request at the head";
    assert response.offset = unit[u].head_offset "entries out of order";
    assert response.final "requester used data that was not final";
    assert response.empty -> (response.offset = 0 & response.last) "empty answer with more responses";
    if request.kind = FACTOR & !response.empty then
      assert request.group * GROUP + response.offset < unit[request.server].column_size
        "entry beyond the column";
    end;

    undefine unit[u].entry[unit[u].head].response;
    unit[u].entry[unit[u].head].filled := false;
    if !response.empty then
      unit[u].group_entries := unit[u].group_entries + 1;
    end;

    if response.last then
      full := unit[u].head_offset = GROUP - 1;
      if request.kind = FACTOR then
        assert unit[u].group_entries = group_entries(unit[request.server].column_size, request.group)
          "group lost or gained entries";
      end;
      unit[u].used := unit[u].used - size_of(request.kind);
      unit[u].head_base := advance(unit[u].head_base, size_of(request.kind));
      unit[u].head := unit[u].head_base;
      unit[u].head_offset := 0;
      unit[u].group_entries := 0;
      for i: 0..ENTRIES-2 do
        unit[u].issued.slot[i] := unit[u].issued.slot[i + 1];
      end;
      undefine unit[u].issued.slot[ENTRIES - 1];
      unit[u].issued.count := unit[u].issued.count - 1;

      -- a full group asks for the next one, which may be empty
      if request.kind = FACTOR then
        if full then
          assert unit[u].column_group < GROUPS - 1 "group past the last one";
          unit[u].column_group := unit[u].column_group + 1;
          unit[u].column_progress := ASK;
        else
          unit[u].column_progress := COMPLETE;
        end;
      else
        unit[u].partial_progress := COMPLETE;
      end;
    else
      assert unit[u].head_offset < GROUP - 1 "request without last";
      unit[u].head := advance(unit[u].head, 1);
      unit[u].head_offset := unit[u].head_offset + 1;
    end;
  end;
end;

-- END

rule "all reads done"
  quiet()
==>
begin
end;

invariant "a response at the top always has a requester to go to"
  forall s: unit_t do unit[s].responses.count > 0 -> unit[s].owed.count > 0 end;

invariant "credits are all back at rest"
  quiet() -> forall u: unit_t do
    unit[u].request_credits = REQUEST_CREDITS & unit[u].server_credits = SERVER_CREDITS
    & unit[u].response_credits = RESPONSE_CREDITS
  end;
