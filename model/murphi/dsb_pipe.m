-- DSB release and balancer pipelines, one rule per clk_core cycle

const
  FLOWS: 2;
  LINKS: 2;
  GROUPS: 3;
  SEQS: 4;
  QUEUE_DEPTH: 2;
  BEATS: 2;
  LONG: 5;
  BURST: 2;

type
  flow_t: scalarset(FLOWS);
  link_t: scalarset(LINKS);
  group_t: 0..GROUPS-1;
  seq_t: 0..SEQS-1;
  beats_t: 1..BEATS;
  left_t: 0..BEATS;
  chunks_t: 0..LONG;
  count_t: 0..QUEUE_DEPTH;

  -- command kinds offered by the queue managers
  kind_t: enum { NONE, READ_ONE, READ_TWO, READ_LONG, WRITE_ONE };

  command_t: record
    write: boolean;
    flow: flow_t;
    chunks: chunks_t;
    beats: beats_t;
  end;

  slot_t: record
    write: boolean;
    flow: flow_t;
    link: link_t;
    left: chunks_t;
    beats: beats_t;
    seq: seq_t;
    order: seq_t;
  end;

  -- splitter output register; for a read it is also the group take
  chunk_t: record
    write: boolean;
    flow: flow_t;
    link: link_t;
    group: group_t;
    seq: seq_t;
    order: seq_t;
    beats: beats_t;
  end;

  entry_t: record
    write: boolean;
    flow: flow_t;
  end;

  queue_t: record
    count: count_t;
    entry: array[0..QUEUE_DEPTH-1] of entry_t;
  end;

  flow_state_t: record
    valid: boolean;
    link: link_t;
    next: seq_t;
  end;

  group_entry_t: record
    valid: boolean;
    flow: flow_t;
    seq: seq_t;
    order: seq_t;
    beats: beats_t;
    complete: boolean;
    head: boolean;
    picked: boolean;
  end;

  stage_t: enum { IDLE, READ_CYCLE, WRITE_CYCLE };

var
  -- clk_core cycle within the clk_link cycle; 1 ends with a clk_link edge
  phase: 0..1;

  -- at most BURST commands between two idle points
  budget: 0..BURST;

  -- splitter and balancer, clk_link registers
  command: command_t;
  stage: stage_t;
  lookup: command_t;
  flow_out: flow_state_t;
  request_flow: flow_t;
  current: slot_t;
  waiting: slot_t;
  chunk: chunk_t;
  queue: array[link_t] of queue_t;
  queue_ready: array[link_t] of boolean;

  -- flow-state memory
  flow_state: array[flow_t] of flow_state_t;

  -- reorder buffer, clk_core registers
  offer: group_t;
  offer_valid: boolean;
  group: array[group_t] of group_entry_t;
  release_seq: array[flow_t] of seq_t;
  pointer: group_t;
  read_group: group_t;
  read_left: left_t;

  -- ghost state for the checks
  emitted: array[flow_t] of seq_t;
  released: array[flow_t] of seq_t;

-- helpers

function slot_empty(s: slot_t): boolean;
begin
  return isundefined(s.left);
end;

function chunk_empty(): boolean;
begin
  return isundefined(chunk.flow);
end;

function holds_busy(s: slot_t; f: flow_t): boolean;
begin
  if slot_empty(s) then return false; end;
  return s.flow = f & (s.write | s.left > 0);
end;

function queue_has_write(l: link_t; f: flow_t): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue[l].count then
      if queue[l].entry[i].write & queue[l].entry[i].flow = f then return true; end;
    end;
  end;
  return false;
end;

-- Outstanding test as the balancer computes it in the write cycle.
function busy(f: flow_t): boolean;
begin
  if !flow_out.valid then return false; end;
  if flow_out.next != release_seq[request_flow] then return true; end;
  if holds_busy(current, f) | holds_busy(waiting, f) then return true; end;
  if !chunk_empty() then
    if chunk.write & chunk.flow = f then return true; end;
  end;
  return queue_has_write(flow_out.link, f);
end;

-- Whatever of the flow is still in the block, read chunks until picked.
function outstanding(f: flow_t): boolean;
begin
  if holds_busy(current, f) | holds_busy(waiting, f) then return true; end;
  if !chunk_empty() then
    if chunk.flow = f then return true; end;
  end;
  for l: link_t do
    if queue_has_write(l, f) then return true; end;
  end;
  for g: group_t do
    if group[g].valid then
      if group[g].flow = f & !group[g].picked then return true; end;
    end;
  end;
  return false;
end;

-- Load is not modelled: an idle flow stays or moves to the other link. A
-- flow without a valid entry takes either link.
function pick_link(move: boolean): link_t;
var first: boolean;
    result: link_t;
begin
  first := true;
  for l: link_t do
    if flow_out.valid then
      if (l = flow_out.link) != move then result := l; end;
    elsif first != move then
      result := l;
    end;
    first := false;
  end;
  return result;
end;

function link_depart(l: link_t; depart0: boolean; depart1: boolean): boolean;
var first: boolean;
    result: boolean;
begin
  first := true;
  for k: link_t do
    if k = l then result := first ? depart0 : depart1; end;
    first := false;
  end;
  return result;
end;

function first_flow(f: flow_t): boolean;
var first: boolean;
    result: boolean;
begin
  first := true;
  for h: flow_t do
    if h = f then result := first; end;
    first := false;
  end;
  return result;
end;

function quiet(): boolean;
begin
  return isundefined(command.flow) & stage = IDLE & slot_empty(current) & chunk_empty()
    & read_left = 0
    & (forall l: link_t do queue[l].count = 0 end)
    & (forall g: group_t do !group[g].valid end);
end;

function eligible(g: group_t): boolean;
begin
  if !group[g].valid then return false; end;
  return group[g].complete & group[g].head & !group[g].picked;
end;

function can_pick(stall: boolean): boolean;
begin
  return read_left = 0 | (read_left = 1 & !stall);
end;

-- one clk_core cycle of the reorder buffer; the group take is acted on in
-- the first core cycle after the link edge
procedure core_cycle(close: 0..GROUPS; stall: boolean);
var pick: group_t;
    pick_valid: boolean;
    f: flow_t;
    s: seq_t;
    g: group_t;
    install: boolean;
    head: boolean;
begin
  -- round-robin pick
  pick_valid := false;
  if can_pick(stall) then
    for i := 0 to GROUPS-1 do
      g := (pointer + i) % GROUPS;
      if !pick_valid & eligible(g) then
        pick := g;
        pick_valid := true;
      end;
    end;
  end;

  -- group install
  install := phase = 0 & !chunk_empty();
  if install then
    install := !chunk.write;
  end;
  if install then
    g := chunk.group;
    assert !group[g].valid "group taken twice";
    for h: group_t do
      if group[h].valid then
        assert !(group[h].flow = chunk.flow & group[h].seq = chunk.seq)
          "two groups with one sequence tag";
      end;
    end;
    head := chunk.seq = release_seq[chunk.flow];
    if pick_valid then
      if group[pick].flow = chunk.flow & (group[pick].seq + 1) % SEQS = chunk.seq then
        head := true;
        cover "group installed in the cycle of its predecessor's pick" true;
      end;
    end;
    if !isundefined(read_group) then
      cover "group installed while its predecessor is being read"
        group[read_group].flow = chunk.flow & (group[read_group].seq + 1) % SEQS = chunk.seq;
    end;
  end;

  -- bank read for release
  if read_left > 0 & !stall then
    read_left := read_left - 1;
    if read_left = 0 then
      undefine group[read_group];
      group[read_group].valid := false;
      undefine read_group;
    end;
  end;

  -- completion from the crossbar
  if close < GROUPS then
    group[close].complete := true;
  end;

  -- release sequence advance and successor head marking
  if pick_valid then
    f := group[pick].flow;
    s := group[pick].seq;
    assert s = release_seq[f] "group released out of sequence";
    assert group[pick].order = released[f] "chunk released out of order";
    released[f] := (released[f] + 1) % SEQS;

    group[pick].picked := true;
    group[pick].head := false;
    read_group := pick;
    read_left := group[pick].beats;
    release_seq[f] := (s + 1) % SEQS;
    pointer := (pick + 1) % GROUPS;

    for h: group_t do
      if group[h].valid then
        if group[h].flow = f & group[h].seq = (s + 1) % SEQS & !group[h].picked then
          group[h].head := true;
          cover "successor still waiting for its data at the pick" !group[h].complete;
          cover "successor eligible in the cycle after the pick" group[h].complete;
        end;
      end;
    end;
  end;

  if install then
    g := chunk.group;
    group[g].valid := true;
    group[g].flow := chunk.flow;
    group[g].seq := chunk.seq;
    group[g].order := chunk.order;
    group[g].beats := chunk.beats;
    group[g].complete := false;
    group[g].head := head;
    group[g].picked := false;
  end;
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

procedure queue_push(l: link_t; write: boolean; f: flow_t);
begin
  assert queue[l].count < QUEUE_DEPTH "link queue overflow";
  queue[l].entry[queue[l].count].write := write;
  queue[l].entry[queue[l].count].flow := f;
  queue[l].count := queue[l].count + 1;
end;

-- a core cycle that ends with a clk_link edge: link-domain decisions are
-- made on the values the registers hold during the cycle
procedure link_cycle(close: 0..GROUPS; stall: boolean; kind: kind_t; new_flow: flow_t;
                     depart: array[link_t] of boolean; move: boolean);
var decided: slot_t;
    decide: boolean;
    emit: boolean;
    next_chunk: chunk_t;
    f: flow_t;
    free: boolean;
begin
  -- balancer write cycle: outstanding test, link choice and write-back
  decide := stage = WRITE_CYCLE;
  if decide then
    f := lookup.flow;
    if outstanding(f) then
      assert flow_out.valid "outstanding flow with an invalid entry";
      assert busy(f) "outstanding test reports idle while a chunk is outstanding";
    end;
    if flow_out.valid & flow_out.next = release_seq[f] & busy(f) then
      cover "held read keeps a wrapped flow on its link"
        (holds_busy(current, f) & !current.write) | (holds_busy(waiting, f) & !waiting.write);
    end;
    undefine decided;
    decided.write := lookup.write;
    decided.flow := f;
    decided.left := lookup.chunks;
    decided.beats := lookup.beats;
    if flow_out.valid & busy(f) then
      decided.link := flow_out.link;
    else
      decided.link := pick_link(move);
      if flow_out.valid & move then
        cover "flow moved" true;
      end;
    end;
    if !lookup.write then
      decided.seq := flow_out.next;
    end;
  end;

  -- Splitter emission. The group offer and the queue's ready are registers
  -- that catch up with a chunk one link edge after it appears on chk_*, so
  -- the splitter leaves an empty link cycle after each chunk.
  emit := !slot_empty(current) & chunk_empty();
  if emit then
    emit := current.left > 0 & queue_ready[current.link] & (current.write | offer_valid);
  end;
  if emit then
    undefine next_chunk;
    next_chunk.write := current.write;
    next_chunk.flow := current.flow;
    next_chunk.link := current.link;
    next_chunk.beats := current.beats;
    if !current.write then
      next_chunk.group := offer;
      next_chunk.seq := current.seq;
      next_chunk.order := emitted[current.flow];
    end;
  end;

  -- reorder buffer
  core_cycle(close, stall);

  -- link queues: departures, then the chunk presented during this cycle
  for k: link_t do
    if depart[k] & queue[k].count > 0 then
      queue_pop(k);
    end;
  end;
  if !chunk_empty() then
    queue_push(chunk.link, chunk.write, chunk.flow);
  end;

  -- splitter and balancer registers
  if emit then
    chunk := next_chunk;
    if !current.write then
      emitted[current.flow] := (emitted[current.flow] + 1) % SEQS;
      current.seq := (current.seq + 1) % SEQS;
    end;
    current.left := current.left - 1;
  else
    undefine chunk;
  end;
  if !slot_empty(current) then
    if current.left = 0 then
      current := waiting;
      undefine waiting;
    end;
  end;

  if decide then
    f := lookup.flow;
    flow_state[f].valid := true;
    flow_state[f].link := decided.link;
    if lookup.write then
      flow_state[f].next := flow_out.next;
    else
      flow_state[f].next := (flow_out.next + lookup.chunks) % SEQS;
    end;
    if slot_empty(current) then
      current := decided;
    else
      assert slot_empty(waiting) "splitter overflow";
      waiting := decided;
    end;
    undefine lookup;
    undefine flow_out;
    undefine request_flow;
    stage := IDLE;
  elsif stage = READ_CYCLE then
    flow_out := flow_state[lookup.flow];
    request_flow := lookup.flow;
    stage := WRITE_CYCLE;
  end;

  -- the next command's read follows the write-back
  if stage = IDLE & !isundefined(command.flow) & slot_empty(waiting) then
    lookup := command;
    undefine command;
    stage := READ_CYCLE;
  end;

  -- queue managers
  if kind != NONE & isundefined(command.flow) then
    budget := budget - 1;
    command.flow := new_flow;
    command.write := kind = WRITE_ONE;
    command.chunks := (kind = READ_LONG) ? LONG : 1;
    command.beats := (kind = READ_TWO) ? 2 : 1;
  end;

  -- link queue ready
  for k: link_t do
    queue_ready[k] := queue[k].count < QUEUE_DEPTH;
  end;

  -- group offer, lowest free group, changed only at link edges
  free := false;
  for g: group_t do
    if !free & !group[g].valid then
      offer := g;
      free := true;
    end;
  end;
  offer_valid := free;
  if !free then
    undefine offer;
  end;
end;

startstate
begin
  phase := 0;
  budget := BURST;
  undefine command;
  stage := IDLE;
  undefine lookup;
  undefine flow_out;
  undefine request_flow;
  undefine current;
  undefine waiting;
  undefine chunk;
  for l: link_t do
    queue[l].count := 0;
    undefine queue[l].entry;
    queue_ready[l] := true;
  end;
  for f: flow_t do
    flow_state[f].valid := false;
    undefine flow_state[f].link;
    flow_state[f].next := 0;
    release_seq[f] := 0;
    emitted[f] := 0;
    released[f] := 0;
  end;
  offer := 0;
  offer_valid := true;
  for g: group_t do
    undefine group[g];
    group[g].valid := false;
  end;
  pointer := 0;
  undefine read_group;
  read_left := 0;
end;

ruleset close: 0..GROUPS; stall: boolean do

  rule "core cycle"
    phase = 0
    & (close = GROUPS | (group[close].valid & !group[close].complete))
    & (!stall | read_left > 0)
  ==>
  begin
    core_cycle(close, stall);
    phase := 1;
  end;

  ruleset kind: kind_t; f: flow_t; depart0: boolean; depart1: boolean; move: boolean do
    rule "core cycle with link edge"
      phase = 1
      & (close = GROUPS | (group[close].valid & !group[close].complete))
      & (!stall | read_left > 0)
      & (kind = NONE | (isundefined(command.flow) & budget > 0))
      & (kind != NONE | first_flow(f))
      & (!move | stage = WRITE_CYCLE)
      & (forall l: link_t do link_depart(l, depart0, depart1) -> queue[l].count > 0 end)
    ==>
    var depart: array[link_t] of boolean;
    begin
      for l: link_t do
        depart[l] := link_depart(l, depart0, depart1);
      end;
      link_cycle(close, stall, kind, f, depart, move);
      phase := 0;
    end;
  end;

end;

rule "next burst"
  budget = 0 & quiet()
==>
begin
  budget := BURST;
end;

-- properties

invariant "sequence space larger than the groups"
  GROUPS < SEQS;

invariant "sequence tags within the flow's window"
  forall g: group_t do
    (group[g].valid & !group[g].picked) ->
      (group[g].seq + SEQS - release_seq[group[g].flow]) % SEQS
        < (emitted[group[g].flow] + SEQS - released[group[g].flow]) % SEQS
  end;

invariant "a flow's next group to release is its head"
  forall g: group_t do
    group[g].valid ->
      (group[g].picked | (group[g].head = (group[g].seq = release_seq[group[g].flow])))
  end;
