-- DSB ordering rules at the level of messages

const
  FLOWS: 2;
  LINKS: 2;
  GROUPS: 2;
  SEQS: 4;
  TAGS: 2;
  QUEUE_DEPTH: 2;
  ROUTE_DEPTH: 2;
  STREAM_DEPTH: 2;
  BEATS: 2;
  LONG: 5;
  WRITE_IDS: 2;
  WRITE_BEATS: 2;
  BURST: 3;
  READ_BEATS: 2;
  LONG_BEATS: 1;
  WRITE_CHUNK_BEATS: 1;

type
  flow_t: scalarset(FLOWS);
  link_t: scalarset(LINKS);
  group_t: scalarset(GROUPS);
  tag_t: scalarset(TAGS);
  seq_t: 0..SEQS-1;
  beat_t: 0..BEATS-1;
  beats_t: 1..BEATS;
  sent_t: 0..BEATS;
  chunks_t: 0..LONG;
  write_id_t: 0..WRITE_IDS-1;
  offset_t: 0..WRITE_BEATS-1;
  write_beats_t: 1..WRITE_BEATS;

  -- DISCARD is a dropped write that owns transport beats, DROP any other
  -- dropped command and ZERO a zero-length write.
  kind_t: enum { READ, WRITE, DISCARD, DROP, ZERO };

  command_t: record
    kind: kind_t;
    flow: flow_t;
    chunks: chunks_t;
    beats: beats_t;
    write_id: write_id_t;
    order: seq_t;
  end;

  slot_t: record
    kind: kind_t;
    flow: flow_t;
    link: link_t;
    left: chunks_t;
    beats: beats_t;
    seq: seq_t;
    order: seq_t;
    write_id: write_id_t;
    offset: offset_t;
  end;

  entry_t: record
    write: boolean;
    flow: flow_t;
    group: group_t;
    order: seq_t;
    beats: beats_t;
    write_id: write_id_t;
    offset: offset_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array[0..QUEUE_DEPTH-1] of entry_t;
  end;

  route_t: record
    discard: boolean;
    link: link_t;
    beats: beats_t;
    last: boolean;
  end;

  beat_id_t: record
    write_id: write_id_t;
    offset: offset_t;
  end;

  staging_t: record
    count: 0..BEATS;
    beat: array[beat_t] of beat_id_t;
  end;

  stream_t: record
    write_id: write_id_t;
    total: write_beats_t;
    dropped: boolean;
    sent: offset_t;
  end;

  tag_entry_t: record
    busy: boolean;
    group: group_t;
    beats: beats_t;
    next: sent_t;
  end;

  request_t: record
    active: boolean;
    flow: flow_t;
    order: seq_t;
    beats: beats_t;
    sent: sent_t;
  end;

  data_t: record
    flow: flow_t;
    order: seq_t;
    beat: sent_t;
  end;

  group_entry_t: record
    valid: boolean;
    flow: flow_t;
    seq: seq_t;
    order: seq_t;
    beats: beats_t;
    complete: boolean;
    failed: boolean;
    data: array[beat_t] of data_t;
  end;

  flow_state_t: record
    valid: boolean;
    link: link_t;
    next: seq_t;
  end;

var
  -- command port; at most BURST commands between two idle points
  budget: 0..BURST;
  command_full: boolean;
  command: command_t;

  -- splitter and balancer
  current: slot_t;
  waiting: slot_t;
  flow_state: array[flow_t] of flow_state_t;

  -- links
  queue: array[link_t] of queue_t;
  staging: array[link_t] of staging_t;
  tag: array[link_t] of array[tag_t] of tag_entry_t;

  -- write intake
  route_count: 0..ROUTE_DEPTH;
  route: array[0..ROUTE_DEPTH-1] of route_t;
  route_got: 0..BEATS;
  stream_count: 0..STREAM_DEPTH;
  stream: array[0..STREAM_DEPTH-1] of stream_t;

  -- reorder buffer
  group: array[group_t] of group_entry_t;
  release_seq: array[flow_t] of seq_t;

  -- host controllers
  request: array[link_t] of array[tag_t] of request_t;

  -- ghost state for the checks
  read_order: array[flow_t] of seq_t;
  release_order: array[flow_t] of seq_t;
  write_id_next: write_id_t;

-- helpers

function quiet(): boolean;
begin
  return !command_full & isundefined(current.kind) & route_count = 0 & stream_count = 0
    & (forall l: link_t do queue[l].count = 0 & staging[l].count = 0 end)
    & (forall g: group_t do !group[g].valid end)
    & (forall l: link_t do forall t: tag_t do !request[l][t].active end end);
end;

function distance(g: group_t): seq_t;
begin
  return (group[g].seq + SEQS - release_seq[group[g].flow]) % SEQS;
end;

function slot_empty(s: slot_t): boolean;
begin
  return isundefined(s.kind);
end;

function holds_busy(s: slot_t; f: flow_t): boolean;
begin
  if slot_empty(s) then return false; end;
  if s.kind = WRITE & s.flow = f then return true; end;
  if s.kind = READ & s.flow = f then return s.left > 0; end;
  return false;
end;

-- Outstanding test as the balancer computes it.
function busy(f: flow_t): boolean;
var l: link_t;
begin
  if !flow_state[f].valid then return false; end;
  if flow_state[f].next != release_seq[f] then return true; end;
  if holds_busy(current, f) | holds_busy(waiting, f) then return true; end;
  l := flow_state[f].link;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue[l].count then
      if queue[l].entry[i].write & queue[l].entry[i].flow = f then return true; end;
    end;
  end;
  return false;
end;

-- Everything of a flow that is still in the block, from the model's own records.
function owns_anything(f: flow_t): boolean;
begin
  if !slot_empty(current) then
    if (current.kind = READ | current.kind = WRITE) & current.flow = f then return true; end;
  end;
  if !slot_empty(waiting) then
    if (waiting.kind = READ | waiting.kind = WRITE) & waiting.flow = f then return true; end;
  end;
  for l: link_t do
    for i := 0 to QUEUE_DEPTH-1 do
      if i < queue[l].count then
        if queue[l].entry[i].flow = f then return true; end;
      end;
    end;
  end;
  for g: group_t do
    if group[g].valid then
      if group[g].flow = f then return true; end;
    end;
  end;
  return false;
end;

-- queue entries and open tags that name the group
function owners(g: group_t): 0..LINKS*(QUEUE_DEPTH+TAGS);
var n: 0..LINKS*(QUEUE_DEPTH+TAGS);
begin
  n := 0;
  for l: link_t do
    for i := 0 to QUEUE_DEPTH-1 do
      if i < queue[l].count then
        if !queue[l].entry[i].write & queue[l].entry[i].group = g then n := n + 1; end;
      end;
    end;
    for t: tag_t do
      if tag[l][t].busy & tag[l][t].group = g then n := n + 1; end;
    end;
  end;
  return n;
end;

function flow_on_link(f: flow_t; l: link_t): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue[l].count then
      if queue[l].entry[i].flow = f then return true; end;
    end;
  end;
  return false;
end;

function slot_elsewhere(s: slot_t; f: flow_t; l: link_t): boolean;
begin
  if slot_empty(s) then return false; end;
  if s.kind != READ & s.kind != WRITE then return false; end;
  return s.flow = f & s.link != l;
end;

procedure queue_push(l: link_t; e: entry_t);
begin
  assert queue[l].count < QUEUE_DEPTH "link queue overflow";
  queue[l].entry[queue[l].count] := e;
  queue[l].count := queue[l].count + 1;
end;

procedure queue_pop(l: link_t);
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i + 1 < QUEUE_DEPTH then
      queue[l].entry[i] := queue[l].entry[i+1];
    end;
  end;
  undefine queue[l].entry[queue[l].count-1];
  queue[l].count := queue[l].count - 1;
end;

procedure route_push(r: route_t);
begin
  assert route_count < ROUTE_DEPTH "route FIFO overflow";
  route[route_count] := r;
  route_count := route_count + 1;
end;

procedure route_pop();
begin
  for i := 0 to ROUTE_DEPTH-1 do
    if i + 1 < ROUTE_DEPTH then
      route[i] := route[i+1];
    end;
  end;
  undefine route[route_count-1];
  route_count := route_count - 1;
  route_got := 0;
end;

procedure stream_pop();
begin
  for i := 0 to STREAM_DEPTH-1 do
    if i + 1 < STREAM_DEPTH then
      stream[i] := stream[i+1];
    end;
  end;
  undefine stream[stream_count-1];
  stream_count := stream_count - 1;
end;

procedure slot_place(s: slot_t);
begin
  assert slot_empty(waiting) "splitter overflow";
  if slot_empty(current) then
    current := s;
  else
    waiting := s;
  end;
end;

procedure slot_advance();
begin
  current.left := current.left - 1;
  if current.left = 0 then
    current := waiting;
    undefine waiting;
  end;
end;

procedure request_done(l: link_t; t: tag_t);
begin
  undefine request[l][t];
  request[l][t].active := false;
end;

procedure discard_push();
var r: route_t;
begin
  undefine r;
  r.discard := true;
  route_push(r);
end;

-- a beat arrives on completion port l with tag t
procedure completion(l: link_t; t: tag_t; d: data_t; last: boolean; failed: boolean);
var g: group_t;
begin
  if !tag[l][t].busy then
    -- unknown tag, dropped and counted
    return;
  end;
  g := tag[l][t].group;
  assert group[g].valid & !group[g].complete "completion for a group that is not waiting";

  if failed then
    group[g].complete := true;
    group[g].failed := true;
    undefine tag[l][t];
    tag[l][t].busy := false;
    return;
  end;

  assert tag[l][t].next < tag[l][t].beats "beat past the end of a chunk";
  group[g].data[tag[l][t].next] := d;
  tag[l][t].next := tag[l][t].next + 1;

  if last then
    cover "completion ahead of an older chunk of its flow"
      exists h: group_t do
        group[h].valid & h != g & group[h].flow = group[g].flow & !group[h].complete
        & distance(h) < distance(g)
      end;
    assert tag[l][t].next = tag[l][t].beats "last before the end of a chunk";
    group[g].complete := true;
    group[g].failed := false;
    undefine tag[l][t];
    tag[l][t].busy := false;
  end;
end;

startstate
begin
  budget := BURST;
  command_full := false;
  undefine command;
  undefine current;
  undefine waiting;
  for f: flow_t do
    flow_state[f].valid := false;
    undefine flow_state[f].link;
    flow_state[f].next := 0;
    release_seq[f] := 0;
    read_order[f] := 0;
    release_order[f] := 0;
  end;
  for l: link_t do
    queue[l].count := 0;
    undefine queue[l].entry;
    staging[l].count := 0;
    undefine staging[l].beat;
    for t: tag_t do
      undefine tag[l][t];
      tag[l][t].busy := false;
      undefine request[l][t];
      request[l][t].active := false;
    end;
  end;
  route_count := 0;
  undefine route;
  route_got := 0;
  stream_count := 0;
  undefine stream;
  for g: group_t do
    undefine group[g];
    group[g].valid := false;
  end;
  write_id_next := 0;
end;

-- command port

procedure accept(kind: kind_t; f: flow_t; chunks: chunks_t; beats: beats_t);
begin
  budget := budget - 1;
  undefine command;
  command.kind := kind;
  command.flow := f;
  command.chunks := chunks;
  command.beats := beats;
  if kind = READ then
    command.order := read_order[f];
    read_order[f] := (read_order[f] + chunks) % SEQS;
  end;
  command_full := true;
end;

-- a write or a dropped write sends its beats on the transport
procedure transport(chunks: chunks_t; beats: beats_t; dropped: boolean);
begin
  command.write_id := write_id_next;
  stream[stream_count].write_id := write_id_next;
  stream[stream_count].total := chunks * beats;
  stream[stream_count].dropped := dropped;
  stream[stream_count].sent := 0;
  stream_count := stream_count + 1;
  write_id_next := (write_id_next + 1) % WRITE_IDS;
end;

ruleset f: flow_t do

  rule "read command"
    !command_full & budget > 0
  ==>
  begin
    accept(READ, f, 1, READ_BEATS);
  end;

  -- longer than the sequence space
  rule "long read command"
    !command_full & budget > 0
  ==>
  begin
    accept(READ, f, LONG, LONG_BEATS);
  end;

  ruleset n: 1..2 do
    rule "write command"
      !command_full & budget > 0 & stream_count < STREAM_DEPTH
    ==>
    begin
      accept(WRITE, f, n, WRITE_CHUNK_BEATS);
      transport(n, WRITE_CHUNK_BEATS, false);
    end;
  end;

  ruleset n: beats_t do
    rule "dropped write command"
      !command_full & budget > 0 & stream_count < STREAM_DEPTH
    ==>
    begin
      accept(DISCARD, f, 1, n);
      transport(1, n, true);
    end;
  end;

  rule "dropped read command"
    !command_full & budget > 0
  ==>
  begin
    accept(DROP, f, 0, 1);
  end;

  rule "zero-length write command"
    !command_full & budget > 0
  ==>
  begin
    accept(ZERO, f, 0, 1);
  end;

end;

rule "next burst"
  budget = 0 & quiet()
==>
begin
  budget := BURST;
end;

-- splitter decode and balancer lookup

ruleset l: link_t do
  rule "lookup"
    command_full & (command.kind = READ | command.kind = WRITE) & slot_empty(waiting)
    & (!flow_state[command.flow].valid | l = flow_state[command.flow].link
       | !busy(command.flow))
  ==>
  var f: flow_t;
      s: slot_t;
  begin
    f := command.flow;
    if flow_state[f].valid & l != flow_state[f].link then
      assert !owns_anything(f) "flow moved with something outstanding";
      cover "flow moved" true;
    end;
    cover "sequence wrapped while a long read is held"
      flow_state[f].valid & flow_state[f].next = release_seq[f]
      & !slot_empty(current) & current.kind = READ & current.flow = f;

    undefine s;
    s.kind := command.kind;
    s.flow := f;
    s.link := l;
    s.left := command.chunks;
    s.beats := command.beats;
    if command.kind = READ then
      s.seq := flow_state[f].next;
      s.order := command.order;
      flow_state[f].next := (flow_state[f].next + command.chunks) % SEQS;
    else
      s.write_id := command.write_id;
      s.offset := 0;
    end;
    flow_state[f].valid := true;
    flow_state[f].link := l;
    slot_place(s);

    undefine command;
    command_full := false;
  end;
end;

-- a zero-length write owns no transport beats, so it pushes no discard
rule "drop command"
  command_full & (command.kind = DROP | command.kind = ZERO)
==>
begin
  cover "zero-length write between writes" command.kind = ZERO & stream_count > 0;
  undefine command;
  command_full := false;
end;

-- The discard entry must follow the route entries of earlier write chunks,
-- so a dropped write queues in the splitter like a one-chunk command.
rule "drop write command"
  command_full & command.kind = DISCARD & slot_empty(waiting)
==>
var s: slot_t;
begin
  undefine s;
  s.kind := DISCARD;
  s.left := 1;
  slot_place(s);
  undefine command;
  command_full := false;
end;

-- chunk emission

ruleset g: group_t do
  rule "emit read chunk"
    !slot_empty(current) & current.kind = READ & !group[g].valid
    & queue[current.link].count < QUEUE_DEPTH
  ==>
  var e: entry_t;
  begin
    undefine group[g];
    group[g].valid := true;
    group[g].flow := current.flow;
    group[g].seq := current.seq;
    group[g].order := current.order;
    group[g].beats := current.beats;
    group[g].complete := false;
    group[g].failed := false;

    undefine e;
    e.write := false;
    e.flow := current.flow;
    e.group := g;
    e.order := current.order;
    e.beats := current.beats;
    queue_push(current.link, e);

    current.seq := (current.seq + 1) % SEQS;
    current.order := (current.order + 1) % SEQS;
    slot_advance();
  end;
end;

rule "emit write chunk"
  !slot_empty(current) & current.kind = WRITE
  & queue[current.link].count < QUEUE_DEPTH & route_count < ROUTE_DEPTH
==>
var e: entry_t;
    r: route_t;
begin
  undefine e;
  e.write := true;
  e.flow := current.flow;
  e.beats := current.beats;
  e.write_id := current.write_id;
  e.offset := current.offset;
  queue_push(current.link, e);

  undefine r;
  r.discard := false;
  r.link := current.link;
  r.beats := current.beats;
  r.last := current.left = 1;
  route_push(r);

  if current.left > 1 then
    current.offset := current.offset + current.beats;
  end;
  slot_advance();
end;

rule "emit discard"
  !slot_empty(current) & current.kind = DISCARD & route_count < ROUTE_DEPTH
==>
begin
  discard_push();
  slot_advance();
end;

-- write intake, one transport beat

rule "transport write beat"
  stream_count > 0 & route_count > 0
  & (route[0].discard
     | (route_got = 0 & staging[route[0].link].count = 0)
     | route_got > 0)
==>
var last: boolean;
    l: link_t;
begin
  last := stream[0].sent = stream[0].total - 1;
  if route[0].discard then
    assert stream[0].dropped "beat of a live write discarded";
    cover "dropped write ahead of a live write" stream_count > 1 & !stream[1].dropped;
    if last then route_pop(); end;
  else
    assert !stream[0].dropped "beat of a dropped write staged";
    assert last = (route[0].last & route_got + 1 = route[0].beats) "transport tlast against route";
    l := route[0].link;
    staging[l].beat[staging[l].count].write_id := stream[0].write_id;
    staging[l].beat[staging[l].count].offset := stream[0].sent;
    staging[l].count := staging[l].count + 1;
    route_got := route_got + 1;
    if route_got = route[0].beats then route_pop(); end;
  end;

  if last then
    stream_pop();
  else
    stream[0].sent := stream[0].sent + 1;
  end;
end;

-- link requests

ruleset l: link_t; t: tag_t do
  rule "read request"
    queue[l].count > 0 & !queue[l].entry[0].write & !tag[l][t].busy
  ==>
  var e: entry_t;
      r: request_t;
  begin
    e := queue[l].entry[0];
    assert group[e.group].valid & !group[e.group].complete & group[e.group].flow = e.flow
      "request for a group it does not own";

    tag[l][t].busy := true;
    tag[l][t].group := e.group;
    tag[l][t].beats := e.beats;
    tag[l][t].next := 0;

    r.active := true;
    r.flow := e.flow;
    r.order := e.order;
    r.beats := e.beats;
    r.sent := 0;
    request[l][t] := r;

    queue_pop(l);
  end;
end;

ruleset l: link_t do
  rule "write request"
    queue[l].count > 0 & queue[l].entry[0].write
    & staging[l].count = queue[l].entry[0].beats
  ==>
  var e: entry_t;
  begin
    e := queue[l].entry[0];
    for i: beat_t do
      if i < e.beats then
        assert staging[l].beat[i].write_id = e.write_id
             & staging[l].beat[i].offset = e.offset + i "write beat of another chunk";
      end;
    end;
    staging[l].count := 0;
    undefine staging[l].beat;
    queue_pop(l);
  end;
end;

-- completions from the host, out of order across tags and links

ruleset l: link_t; t: tag_t do

  rule "completion beat"
    request[l][t].active & request[l][t].sent < request[l][t].beats
  ==>
  var d: data_t;
      last: boolean;
  begin
    d.flow := request[l][t].flow;
    d.order := request[l][t].order;
    d.beat := request[l][t].sent;
    last := request[l][t].sent + 1 = request[l][t].beats;
    if last then
      request_done(l, t);
    else
      request[l][t].sent := request[l][t].sent + 1;
    end;
    completion(l, t, d, last, false);
  end;

  -- the error beat ends the tag whatever cpl_last says
  rule "error completion"
    request[l][t].active
  ==>
  var d: data_t;
  begin
    undefine d;
    request_done(l, t);
    completion(l, t, d, false, true);
  end;

end;

-- release

ruleset g: group_t do
  rule "release"
    group[g].valid & group[g].complete & group[g].seq = release_seq[group[g].flow]
  ==>
  var f: flow_t;
  begin
    f := group[g].flow;
    assert group[g].order = release_order[f] "release out of order";
    cover "error chunk released" group[g].failed;
    if !group[g].failed then
      for i: beat_t do
        if i < group[g].beats then
          assert !isundefined(group[g].data[i].flow) "released beat never written";
          assert group[g].data[i].flow = f & group[g].data[i].order = group[g].order
               & group[g].data[i].beat = i "released beat of another chunk";
        end;
      end;
    end;
    release_seq[f] := (release_seq[f] + 1) % SEQS;
    release_order[f] := (release_order[f] + 1) % SEQS;
    undefine group[g];
    group[g].valid := false;
  end;
end;

-- properties

invariant "sequence space larger than the groups"
  GROUPS < SEQS;

invariant "each flow on one link"
  forall f: flow_t do
    forall l: link_t do
      flow_on_link(f, l) ->
        (forall k: link_t do k = l | !flow_on_link(f, k) end
         & !slot_elsewhere(current, f, l) & !slot_elsewhere(waiting, f, l)
         & flow_state[f].link = l)
    end
  end;

invariant "a waiting group has one owner, a complete one none"
  forall g: group_t do
    owners(g) = ((group[g].valid & !group[g].complete) ? 1 : 0)
  end;

invariant "a free tag has no request at the host"
  forall l: link_t do
    forall t: tag_t do
      tag[l][t].busy = request[l][t].active
    end
  end;
