-- one firing of the rule is one clock cycle of the tracker, and the inputs
-- (responses, grants, header done, slot issue) may arrive in any cycle
const
  ENTRIES: 3;
  JOBS: 4;
  MAX_SLOTS: 2;
  SUPERBLOCKS: 2;

type
  entry_t: 0..ENTRIES-1;
  choice_t: 0..ENTRIES;
  job_t: 0..JOBS;
  tag_t: 0..JOBS;
  size_t: 1..MAX_SLOTS;
  count_t: 0..MAX_SLOTS;
  superblock_t: 0..SUPERBLOCKS-1;

  entry_r: record
    valid: boolean;
    superblock: superblock_t;
    count: count_t;
    issued: boolean;
    superseded: boolean;
    sent: boolean;
    tag: tag_t;
  end;

  read_r: record
    valid: boolean;
    entry: entry_t;
    tag: tag_t;
    row0: tag_t;
    row1: tag_t;
  end;

  port_r: record
    valid: boolean;
    entry: entry_t;
  end;

var
  -- entry table and header macro
  entries: array [entry_t] of entry_r;
  row0: array [entry_t] of tag_t;
  row1: array [entry_t] of tag_t;
  row1_write: port_r;
  row1_tag: tag_t;

  -- pipeline registers
  response: port_r;
  selected: read_r;
  read0: read_r;
  read1: read_r;
  header: read_r;
  header_done: boolean;
  header_busy: boolean;
  header_entry: entry_t;

  -- write former
  job: job_t;
  requesting: boolean;
  granted: boolean;
  issuing: boolean;
  issue_entry: entry_t;
  issue_left: count_t;

  -- memory and spine
  open_writes: array [entry_t] of count_t;
  done_pending: boolean;

  -- observer
  size_of: array [1..JOBS] of size_t;
  headers: array [1..JOBS] of 0..2;
  drops: array [1..JOBS] of 0..2;
  retires: array [1..JOBS] of 0..2;
  superseded_tag: array [1..JOBS] of boolean;

-- flushes of superblocks 0, 1, 0, 0
function superblock_of(k: job_t): superblock_t;
begin
  if k = 1 then return 1; end;
  return 0;
end;

function last_flush(tag: tag_t): boolean;
begin
  return !exists k: job_t do k + 1 > tag & k < JOBS & superblock_of(k) = superblock_of(tag - 1) end;
end;

function has_free_entry(): boolean;
begin
  return exists n: entry_t do !entries[n].valid end;
end;

function count_after(n: entry_t; issue_now: boolean): count_t;
var c: count_t;
begin
  if !entries[n].valid then return 0; end;
  c := entries[n].count;
  if response.valid then
    if response.entry = n & c > 0 then c := c - 1; end;
  end;
  if issue_now then
    if issue_entry = n then c := c + 1; end;
  end;
  return c;
end;

-- an entry that the allocation of this cycle supersedes is not selected, because
-- the compare still sees it unsent and would drop it while its header leaves
function ready(n: entry_t; issue_now: boolean): boolean;
begin
  if header_busy | !entries[n].valid then return false; end;
  if granted then
    if entries[n].superblock = superblock_of(job) then return false; end;
  end;
  return entries[n].issued & count_after(n, issue_now) = 0
    & !entries[n].superseded & !entries[n].sent;
end;

function pick_allowed(pick: choice_t; issue_now: boolean): boolean;
begin
  if pick = ENTRIES then
    return !exists n: entry_t do ready(n, issue_now) end;
  end;
  return ready(pick, issue_now);
end;

function quiescent(): boolean;
begin
  return job = JOBS & !requesting & !granted & !issuing & !response.valid
    & !selected.valid & !read0.valid & !read1.valid & !header.valid
    & !header_done & !header_busy & !done_pending & !row1_write.valid
    & (forall n: entry_t do !entries[n].valid & open_writes[n] = 0 end);
end;

procedure clear_read(var r: read_r);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_port(var p: port_r);
begin
  undefine p;
  p.valid := false;
end;

startstate
begin
  for n: entry_t do
    undefine entries[n];
    entries[n].valid := false;
    undefine row0[n];
    undefine row1[n];
    open_writes[n] := 0;
  end;
  clear_port(row1_write);
  undefine row1_tag;
  clear_port(response);
  clear_read(selected);
  clear_read(read0);
  clear_read(read1);
  clear_read(header);
  header_done := false;
  header_busy := false;
  undefine header_entry;
  job := 0;
  requesting := false;
  granted := false;
  issuing := false;
  undefine issue_entry;
  undefine issue_left;
  done_pending := false;
  for k: 1..JOBS do
    undefine size_of[k];
    headers[k] := 0;
    drops[k] := 0;
    retires[k] := 0;
    superseded_tag[k] := false;
  end;
end;

-- one clock cycle
--   answer: entry whose response reaches the rsp_ pins (ENTRIES for none)
--   pick: entry taken by the ready select (ENTRIES for none)
ruleset answer: choice_t; grant_now: boolean; done_now: boolean; issue_now: boolean;
        request_now: boolean; size: size_t; pick: choice_t do
  rule "cycle"
    (answer = ENTRIES | open_writes[answer] > 0)
    & (!grant_now | requesting)
    & (!done_now | done_pending)
    & (!issue_now | issuing)
    & (!request_now | (!requesting & !granted & !issuing & job < JOBS & has_free_entry()))
    & (request_now | size = 1)
    & pick_allowed(pick, issue_now)
  ==>
  var
    old: array [entry_t] of entry_r;
    count_next: array [entry_t] of count_t;
    allocating: boolean;
    new_entry: entry_t;
    new_superblock: superblock_t;
    found: boolean;
    drop_found: boolean;
    drop_entry: entry_t;
    freeing_done: boolean;
  begin
    old := entries;

    -- counts: response register and slot issue of this cycle
    if response.valid then
      if !old[response.entry].valid then
        error "response for a free entry";
      end;
      if old[response.entry].count = 0 then
        error "response for an entry with nothing outstanding";
      end;
    end;
    for n: entry_t do
      count_next[n] := count_after(n, issue_now);
    end;

    -- allocation of the captured grant
    allocating := granted;
    found := false;
    if allocating then
      new_superblock := superblock_of(job);
      for n: entry_t do
        if !found & !old[n].valid then
          new_entry := n;
          found := true;
        end;
      end;
      if !found then error "grant without a free entry"; end;
    else
      undefine new_superblock;
    end;

    -- drop select, one per cycle, on registered state
    drop_found := false;
    for n: entry_t do
      if !drop_found & old[n].valid & old[n].superseded
         & old[n].count = 0 & old[n].issued then
        drop_entry := n;
        drop_found := true;
      end;
    end;

    -- header pipeline: hdr_ register, row 1 read, row 0 read
    if header.valid then
      assert header.row0 = header.tag & header.row1 = header.tag "header rows from another allocation";
      assert !superseded_tag[header.tag] "header of a superseded flush";
      assert headers[header.tag] = 0 "second header of one flush";
      headers[header.tag] := headers[header.tag] + 1;
      if done_pending then error "header while the header register is full"; end;
      done_pending := true;
    end;
    header := read1;
    read1 := read0;
    if read0.valid then
      read1.row1 := row1[read0.entry];
    end;
    read0 := selected;
    if selected.valid then
      read0.row0 := row0[selected.entry];
    end;
    clear_read(selected);

    -- ready select
    if pick != ENTRIES then
      assert open_writes[pick] = 0 "header selected with a write open";
      entries[pick].sent := true;
      header_busy := true;
      header_entry := pick;
      selected.valid := true;
      selected.entry := pick;
      selected.tag := old[pick].tag;
    end;

    -- count registers and retire
    for n: entry_t do
      if old[n].valid then
        entries[n].count := count_next[n];
      end;
    end;
    if response.valid then
      if count_next[response.entry] = 0 & old[response.entry].issued then
        retires[old[response.entry].tag] := retires[old[response.entry].tag] + 1;
      end;
    end;

    -- header macro writes at allocation, row 0 then row 1
    if row1_write.valid then
      row1[row1_write.entry] := row1_tag;
      clear_port(row1_write);
      undefine row1_tag;
    end;
    if allocating then
      for n: entry_t do
        if old[n].valid then
          if old[n].superblock = new_superblock & !old[n].sent then
            entries[n].superseded := true;
            superseded_tag[old[n].tag] := true;
          end;
        end;
      end;
      entries[new_entry].valid := true;
      entries[new_entry].superblock := new_superblock;
      entries[new_entry].count := 0;
      entries[new_entry].issued := false;
      entries[new_entry].superseded := false;
      entries[new_entry].sent := false;
      entries[new_entry].tag := job + 1;
      row0[new_entry] := job + 1;
      row1_write.valid := true;
      row1_write.entry := new_entry;
      row1_tag := job + 1;
      issuing := true;
      issue_entry := new_entry;
      issue_left := size_of[job + 1];
      job := job + 1;
      granted := false;
    end;

    -- write former: one slot, the last one completes the entry
    if issue_now then
      open_writes[issue_entry] := open_writes[issue_entry] + 1;
      issue_left := issue_left - 1;
      if issue_left = 0 then
        entries[issue_entry].issued := true;
        issuing := false;
        undefine issue_entry;
        undefine issue_left;
      end;
    end;

    -- frees: header done and drop
    freeing_done := header_done;
    if freeing_done then
      assert header_busy "header done without a header";
      if !entries[header_entry].valid then error "entry freed twice"; end;
      undefine entries[header_entry];
      entries[header_entry].valid := false;
      header_busy := false;
      undefine header_entry;
    end;
    if drop_found then
      if freeing_done & !entries[drop_entry].valid then error "entry freed twice"; end;
      drops[old[drop_entry].tag] := drops[old[drop_entry].tag] + 1;
      undefine entries[drop_entry];
      entries[drop_entry].valid := false;
    end;

    -- pin registers
    header_done := done_now;
    if done_now then done_pending := false; end;
    clear_port(response);
    if answer != ENTRIES then
      open_writes[answer] := open_writes[answer] - 1;
      response.valid := true;
      response.entry := answer;
    end;
    if grant_now then
      requesting := false;
      granted := true;
    end;
    if request_now then
      requesting := true;
      size_of[job + 1] := size;
    end;
  end;
endruleset;

invariant "one ending a flush"
  forall k: 1..JOBS do headers[k] + drops[k] <= 1 & retires[k] <= 1 end;

invariant "finished cleanly"
  quiescent() ->
    forall k: 1..JOBS do
      retires[k] = 1 & headers[k] + drops[k] = 1 & (last_flush(k) -> headers[k] = 1)
    end;

liveness "every flush finishes"
  quiescent();
