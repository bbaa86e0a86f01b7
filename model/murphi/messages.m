-- encoder 0 flushes superblock 0 three times and encoder 1 flushes superblock 1
-- once, all into one ring of four slots with halves of two
const
  ENCODERS: 2;
  ENTRIES: 2;
  JOBS: 3;
  MAX_SLOTS: 2;
  RING: 4;
  MIDDLE: 2;
  CREDITS: 2;
  SUPERBLOCKS: 2;
  INSTANCES: 4;

type
  encoder_t: 0..ENCODERS-1;
  entry_t: 0..ENTRIES-1;
  job_t: 0..JOBS;
  size_t: 1..MAX_SLOTS;
  count_t: 0..MAX_SLOTS;
  slot_t: 0..RING-1;
  pointer_t: 0..RING;
  superblock_t: 0..SUPERBLOCKS-1;
  tag_t: 0..INSTANCES;
  halves_t: 0..3;
  total_t: 0..INSTANCES;

  entry_r: record
    valid: boolean;
    superblock: superblock_t;
    tag: tag_t;
    pointer: slot_t;
    size: size_t;
    issued: count_t;
    outstanding: count_t;
    superseded: boolean;
    sent: boolean;
    halves: halves_t;
  end;

  former_t: enum { IDLE, REQUESTING, ISSUING };

  payload_r: record
    entry: entry_t;
    slot: slot_t;
    tag: tag_t;
  end;

  header_r: record
    superblock: superblock_t;
    tag: tag_t;
  end;

  grant_r: record
    valid: boolean;
    pointer: slot_t;
    halves: halves_t;
  end;

var
  -- encoder
  former: array [encoder_t] of former_t;
  job: array [encoder_t] of job_t;
  request_size: array [encoder_t] of size_t;
  current: array [encoder_t] of entry_t;
  credits: array [encoder_t] of 0..CREDITS;
  header_busy: array [encoder_t] of boolean;
  header_entry: array [encoder_t] of entry_t;
  entries: array [encoder_t] of array [entry_t] of entry_r;

  -- encoder to spine and back
  request: array [encoder_t] of boolean;
  grant: array [encoder_t] of grant_r;
  retire_queue: array [encoder_t] of array [0..INSTANCES-1] of halves_t;
  retire_count: array [encoder_t] of 0..INSTANCES;
  slot_buffers: array [encoder_t] of array [0..CREDITS-1] of payload_r;
  slot_count: array [encoder_t] of 0..CREDITS;
  credit_return: array [encoder_t] of 0..CREDITS;
  header_register: array [encoder_t] of header_r;
  header_valid: array [encoder_t] of boolean;
  header_done: array [encoder_t] of boolean;
  response_queue: array [encoder_t] of array [0..ENTRIES*MAX_SLOTS-1] of entry_t;
  response_count: array [encoder_t] of 0..ENTRIES*MAX_SLOTS;

  -- spine
  write_pointer: pointer_t;
  half_count: array [0..1] of total_t;
  busy: total_t;

  -- memory, one queue per axi id
  payload_queue: array [encoder_t] of array [entry_t] of array [0..MAX_SLOTS-1] of payload_r;
  payload_count: array [encoder_t] of array [entry_t] of 0..MAX_SLOTS;
  header_queue: array [encoder_t] of array [0..JOBS-1] of header_r;
  header_count: array [encoder_t] of 0..JOBS;

  -- observer
  memory: array [slot_t] of tag_t;
  header_memory: array [superblock_t] of tag_t;
  owner: array [slot_t] of tag_t;
  in_flight: array [slot_t] of total_t;
  latest: array [superblock_t] of tag_t;

function jobs_of(e: encoder_t): job_t;
begin
  if e = 0 then return JOBS; end;
  return 1;
end;

function tag_of(e: encoder_t; k: job_t): tag_t;
begin
  return e * JOBS + k + 1;
end;

function superblock_of(e: encoder_t): superblock_t;
begin
  return e;
end;

function start_of(size: size_t): slot_t;
begin
  if write_pointer + size > RING then
    return 0;
  end;
  return write_pointer;
end;

function touched(start: slot_t; size: size_t): halves_t;
var h: halves_t;
begin
  h := 0;
  if start < MIDDLE then h := h + 1; end;
  if start + size > MIDDLE then h := h + 2; end;
  return h;
end;

function entered(start: slot_t; size: size_t): halves_t;
var h: halves_t;
begin
  h := 0;
  if start = 0 then h := h + 1; end;
  if start <= MIDDLE & MIDDLE < start + size then h := h + 2; end;
  return h;
end;

function has_free_entry(e: encoder_t): boolean;
begin
  return exists n: entry_t do !entries[e][n].valid end;
end;

procedure free_entry(e: encoder_t; n: entry_t);
begin
  assert entries[e][n].valid "entry freed twice";
  undefine entries[e][n];
  entries[e][n].valid := false;
end;

procedure drop_busy();
begin
  assert busy > 0 "busy count below zero";
  busy := busy - 1;
end;

procedure send_retire(e: encoder_t; n: entry_t);
begin
  retire_queue[e][retire_count[e]] := entries[e][n].halves;
  retire_count[e] := retire_count[e] + 1;
end;

function quiescent(): boolean;
begin
  return forall e: encoder_t do
      job[e] = jobs_of(e) & former[e] = IDLE & !request[e] & !grant[e].valid
      & retire_count[e] = 0 & slot_count[e] = 0 & credit_return[e] = 0
      & !header_valid[e] & !header_done[e] & response_count[e] = 0
      & header_count[e] = 0
      & (forall n: entry_t do !entries[e][n].valid & payload_count[e][n] = 0 end)
    end;
end;

startstate
begin
  for e: encoder_t do
    former[e] := IDLE;
    job[e] := 0;
    undefine request_size[e];
    undefine current[e];
    credits[e] := CREDITS;
    header_busy[e] := false;
    undefine header_entry[e];
    for n: entry_t do
      undefine entries[e][n];
      entries[e][n].valid := false;
      undefine payload_queue[e][n];
      payload_count[e][n] := 0;
    end;
    request[e] := false;
    undefine grant[e];
    grant[e].valid := false;
    undefine retire_queue[e];
    retire_count[e] := 0;
    undefine slot_buffers[e];
    slot_count[e] := 0;
    credit_return[e] := 0;
    undefine header_register[e];
    header_valid[e] := false;
    header_done[e] := false;
    undefine response_queue[e];
    response_count[e] := 0;
    undefine header_queue[e];
    header_count[e] := 0;
  end;
  write_pointer := 0;
  half_count[0] := 0;
  half_count[1] := 0;
  busy := 0;
  for s: slot_t do
    memory[s] := 0;
    owner[s] := 0;
    in_flight[s] := 0;
  end;
  for b: superblock_t do
    header_memory[b] := 0;
    latest[b] := 0;
  end;
end;

-- write former: superblock opens, code complete, slot request
ruleset e: encoder_t; size: size_t do
  rule "open and request"
    former[e] = IDLE & job[e] < jobs_of(e) & has_free_entry(e)
  ==>
  begin
    busy := busy + 1;
    request[e] := true;
    request_size[e] := size;
    former[e] := REQUESTING;
  end;
endruleset;

-- allocator grant, waits while an entered ring half has open writes
ruleset e: encoder_t do
  rule "grant"
    request[e]
    & (entered(start_of(request_size[e]), request_size[e]) % 2 = 0 | half_count[0] = 0)
    & (entered(start_of(request_size[e]), request_size[e]) < 2 | half_count[1] = 0)
  ==>
  var start: slot_t; size: size_t; halves: halves_t;
  begin
    size := request_size[e];
    start := start_of(size);
    halves := touched(start, size);
    if grant[e].valid then error "grant while the previous one is pending"; end;
    for s: slot_t do
      if start <= s & s < start + size then
        assert in_flight[s] = 0 "slot granted while an earlier write to it is open";
        in_flight[s] := in_flight[s] + 1;
        owner[s] := tag_of(e, job[e]);
      end;
    end;
    if halves % 2 = 1 then half_count[0] := half_count[0] + 1; end;
    if halves >= 2 then half_count[1] := half_count[1] + 1; end;
    write_pointer := start + size;
    request[e] := false;
    grant[e].valid := true;
    grant[e].pointer := start;
    grant[e].halves := halves;
  end;
endruleset;

-- tracker allocation, supersedes an unsent entry of the same superblock
ruleset e: encoder_t do
  rule "grant arrives"
    grant[e].valid
  ==>
  var n: entry_t; found: boolean;
  begin
    if former[e] != REQUESTING then error "grant without a request"; end;
    found := false;
    for k: entry_t do
      if !found & !entries[e][k].valid then
        n := k;
        found := true;
      end;
    end;
    if !found then error "grant without a free entry"; end;
    assert payload_count[e][n] = 0 "entry reused while its writes are open";
    assert forall i: 0..ENTRIES*MAX_SLOTS-1 do
        i >= response_count[e] | response_queue[e][i] != n end
      "entry reused while its responses are open";

    for k: entry_t do
      if entries[e][k].valid & entries[e][k].superblock = superblock_of(e)
         & !entries[e][k].sent then
        entries[e][k].superseded := true;
      end;
    end;

    entries[e][n].valid := true;
    entries[e][n].superblock := superblock_of(e);
    entries[e][n].tag := tag_of(e, job[e]);
    entries[e][n].pointer := grant[e].pointer;
    entries[e][n].size := request_size[e];
    entries[e][n].issued := 0;
    entries[e][n].outstanding := 0;
    entries[e][n].superseded := false;
    entries[e][n].sent := false;
    entries[e][n].halves := grant[e].halves;
    latest[superblock_of(e)] := tag_of(e, job[e]);
    job[e] := job[e] + 1;
    current[e] := n;
    former[e] := ISSUING;
    undefine request_size[e];
    undefine grant[e];
    grant[e].valid := false;
  end;
endruleset;

-- write former: one slot per credit
ruleset e: encoder_t do
  rule "issue slot"
    former[e] = ISSUING & credits[e] > 0
  ==>
  var n: entry_t;
  begin
    n := current[e];
    if slot_count[e] = CREDITS then error "slot buffer overrun"; end;
    slot_buffers[e][slot_count[e]].entry := n;
    slot_buffers[e][slot_count[e]].slot := entries[e][n].pointer + entries[e][n].issued;
    slot_buffers[e][slot_count[e]].tag := entries[e][n].tag;
    slot_count[e] := slot_count[e] + 1;
    credits[e] := credits[e] - 1;
    entries[e][n].issued := entries[e][n].issued + 1;
    entries[e][n].outstanding := entries[e][n].outstanding + 1;
    if entries[e][n].issued = entries[e][n].size then
      former[e] := IDLE;
      undefine current[e];
    end;
  end;
endruleset;

-- combiner: slot buffer to aw and w, credit back
ruleset e: encoder_t do
  rule "combiner issues slot"
    slot_count[e] > 0
  ==>
  var w: payload_r;
  begin
    w := slot_buffers[e][0];
    for i: 0..CREDITS-2 do
      if i + 1 < slot_count[e] then
        slot_buffers[e][i] := slot_buffers[e][i + 1];
      else
        undefine slot_buffers[e][i];
      end;
    end;
    undefine slot_buffers[e][CREDITS - 1];
    slot_count[e] := slot_count[e] - 1;
    if payload_count[e][w.entry] = MAX_SLOTS then error "payload id queue overrun"; end;
    payload_queue[e][w.entry][payload_count[e][w.entry]] := w;
    payload_count[e][w.entry] := payload_count[e][w.entry] + 1;
    if credit_return[e] = CREDITS then error "credit return overrun"; end;
    credit_return[e] := credit_return[e] + 1;
  end;
endruleset;

ruleset e: encoder_t do
  rule "credit arrives"
    credit_return[e] > 0
  ==>
  begin
    credit_return[e] := credit_return[e] - 1;
    if credits[e] = CREDITS then error "credit beyond the slot buffers"; end;
    credits[e] := credits[e] + 1;
  end;
endruleset;

-- memory: any id may complete next, each id in order
ruleset e: encoder_t; n: entry_t do
  rule "payload response"
    payload_count[e][n] > 0
  ==>
  var w: payload_r;
  begin
    w := payload_queue[e][n][0];
    for i: 0..MAX_SLOTS-2 do
      if i + 1 < payload_count[e][n] then
        payload_queue[e][n][i] := payload_queue[e][n][i + 1];
      else
        undefine payload_queue[e][n][i];
      end;
    end;
    undefine payload_queue[e][n][MAX_SLOTS - 1];
    payload_count[e][n] := payload_count[e][n] - 1;
    assert owner[w.slot] = w.tag "older payload write lands over a newer grant";
    memory[w.slot] := w.tag;
    in_flight[w.slot] := in_flight[w.slot] - 1;
    response_queue[e][response_count[e]] := n;
    response_count[e] := response_count[e] + 1;
  end;
endruleset;

ruleset e: encoder_t do
  rule "header response"
    header_count[e] > 0
  ==>
  var h: header_r;
  begin
    h := header_queue[e][0];
    for i: 0..JOBS-2 do
      if i + 1 < header_count[e] then
        header_queue[e][i] := header_queue[e][i + 1];
      else
        undefine header_queue[e][i];
      end;
    end;
    undefine header_queue[e][JOBS - 1];
    header_count[e] := header_count[e] - 1;
    assert h.tag > header_memory[h.superblock] "older header lands over a newer one";
    header_memory[h.superblock] := h.tag;
    drop_busy();
  end;
endruleset;

-- tracker: response count, retire, drop
ruleset e: encoder_t do
  rule "response arrives"
    response_count[e] > 0
  ==>
  var n: entry_t;
  begin
    n := response_queue[e][0];
    for i: 0..ENTRIES*MAX_SLOTS-2 do
      if i + 1 < response_count[e] then
        response_queue[e][i] := response_queue[e][i + 1];
      else
        undefine response_queue[e][i];
      end;
    end;
    undefine response_queue[e][ENTRIES*MAX_SLOTS - 1];
    response_count[e] := response_count[e] - 1;
    if !entries[e][n].valid | entries[e][n].outstanding = 0 then
      error "response for an entry with nothing outstanding";
    end;
    entries[e][n].outstanding := entries[e][n].outstanding - 1;
    if entries[e][n].outstanding = 0 & entries[e][n].issued = entries[e][n].size then
      send_retire(e, n);
    end;
  end;
endruleset;

ruleset e: encoder_t; n: entry_t do
  rule "drop superseded entry"
    entries[e][n].valid & entries[e][n].superseded
    & entries[e][n].outstanding = 0 & entries[e][n].issued = entries[e][n].size
  ==>
  begin
    free_entry(e, n);
    drop_busy();
  end;
endruleset;

ruleset e: encoder_t do
  rule "retire arrives"
    retire_count[e] > 0
  ==>
  var h: halves_t;
  begin
    h := retire_queue[e][0];
    for i: 0..INSTANCES-2 do
      if i + 1 < retire_count[e] then
        retire_queue[e][i] := retire_queue[e][i + 1];
      else
        undefine retire_queue[e][i];
      end;
    end;
    undefine retire_queue[e][INSTANCES - 1];
    retire_count[e] := retire_count[e] - 1;
    if h % 2 = 1 then
      if half_count[0] = 0 then error "retire of an idle lower half"; end;
      half_count[0] := half_count[0] - 1;
    end;
    if h >= 2 then
      if half_count[1] = 0 then error "retire of an idle upper half"; end;
      half_count[1] := half_count[1] - 1;
    end;
  end;
endruleset;

-- tracker: ready header to the combiner, one in flight
ruleset e: encoder_t; n: entry_t do
  rule "send header"
    !header_busy[e] & entries[e][n].valid & !entries[e][n].superseded & !entries[e][n].sent
    & entries[e][n].outstanding = 0 & entries[e][n].issued = entries[e][n].size
  ==>
  begin
    for s: slot_t do
      if entries[e][n].pointer <= s & s < entries[e][n].pointer + entries[e][n].size
         & owner[s] = entries[e][n].tag then
        assert memory[s] = entries[e][n].tag "header before its payload";
      end;
    end;
    if header_valid[e] then error "header register overrun"; end;
    entries[e][n].sent := true;
    header_busy[e] := true;
    header_entry[e] := n;
    header_valid[e] := true;
    header_register[e].superblock := entries[e][n].superblock;
    header_register[e].tag := entries[e][n].tag;
  end;
endruleset;

ruleset e: encoder_t do
  rule "combiner issues header"
    header_valid[e]
  ==>
  begin
    if header_count[e] = JOBS then error "header id queue overrun"; end;
    header_queue[e][header_count[e]] := header_register[e];
    header_count[e] := header_count[e] + 1;
    header_valid[e] := false;
    undefine header_register[e];
    if header_done[e] then error "header done overrun"; end;
    header_done[e] := true;
  end;
endruleset;

ruleset e: encoder_t do
  rule "header done arrives"
    header_done[e]
  ==>
  begin
    header_done[e] := false;
    if !header_busy[e] then error "header done without a header"; end;
    free_entry(e, header_entry[e]);
    header_busy[e] := false;
    undefine header_entry[e];
  end;
endruleset;

rule "finished"
  quiescent()
==>
begin
end;

invariant "finished cleanly"
  quiescent() ->
    (busy = 0 & half_count[0] = 0 & half_count[1] = 0
     & (forall e: encoder_t do credits[e] = CREDITS & !header_busy[e] end)
     & (forall b: superblock_t do header_memory[b] = latest[b] end)
     & (forall s: slot_t do memory[s] = owner[s] & in_flight[s] = 0 end));
