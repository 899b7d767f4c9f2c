-- ============================================================================
-- alp_pipeline.m
-- Lookup pipeline C2 to C5, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ENTRIES : 2;
  PAGES   : 2;
  WAYS    : 2;

type
  EntryId    : 0 .. ENTRIES - 1;
  PageId     : 0 .. PAGES - 1;
  WayId      : 0 .. WAYS - 1;
  QueueCount : 0 .. ENTRIES;

  -- one bit for each of the two entries, for choices that the RTL leaves free
  EntryBits  : 0 .. 3;

  -- fab_rsp in a cycle: none, a fabric response for an entry, or a walk
  -- reply for an entry with its refill victim
  Beat       : 0 .. ENTRIES * (1 + WAYS);

  -- fab_inv in a cycle: none, or an acceptance with the free discards in
  -- the bits of the value less one
  InvInput   : 0 .. 4;

  Version    : enum { UNMAPPED, RA_OLD, RA_NEW };
  EntryState : enum { FREE, RESERVED, WAIT_WALK, WOKEN, ISSUED, DONE };
  RequestKind: enum { EMPTY, WALK, DEVICE };
  InvPhase   : enum { CLEARING, DRAINING };

  PageSet    : array [PageId] of boolean;
  EntrySet   : array [EntryId] of boolean;

  Entry : record
    state         : EntryState;
    page          : PageId;
    version       : Version;
    inv_seen      : boolean;
    fault_filter  : boolean;
    walk_queued   : boolean;
  end;

  Way : record
    valid   : boolean;
    page    : PageId;
    version : Version;
  end;

  Stage : record
    valid   : boolean;
    entry   : EntryId;
    hit     : boolean;
    version : Version;
  end;

  RequestRegister : record
    kind    : RequestKind;
    entry   : EntryId;
  end;

  Reply : record
    valid   : boolean;
    version : Version;
  end;

  Invalidation : record
    valid       : boolean;
    scope_pages : PageSet;
  end;

  ActiveInvalidation : record
    valid       : boolean;
    phase       : InvPhase;
    scope_pages : PageSet;
    snapshot    : EntrySet;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- tracker and command queue
  entry            : array [EntryId] of Entry;
  older            : array [EntryId] of EntrySet;
  queue_count      : QueueCount;
  queue_read       : QueueCount;
  queue            : array [EntryId] of EntryId;

  -- lookup pipeline and request register
  c2               : Stage;
  c3               : Stage;
  c4               : Stage;
  c5               : RequestRegister;

  -- translation cache, one set
  cache            : array [WayId] of Way;

  -- invalidation queue
  inv_queued       : Invalidation;
  inv_active       : ActiveInvalidation;

  -- walker and fabric
  walker_busy      : EntrySet;
  walk_reply       : array [EntryId] of Reply;
  fabric_busy      : EntrySet;
  replies_behind_inv : boolean;

  -- software and page table
  inv_message      : Invalidation;
  invdone_message  : boolean;
  page_map         : array [PageId] of Version;
  remaps_left      : 0 .. 1;
  remapped         : PageSet;
  retired          : PageSet;
  inv_outstanding  : boolean;
  inv_retires      : PageSet;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function stale(p : PageId; v : Version) : boolean;
begin
  return retired[p] & v = RA_OLD;
end;

procedure clear_stage(var s : Stage);
begin
  s.valid := false;
  undefine s.entry;
  undefine s.hit;
  undefine s.version;
end;

procedure release(e : EntryId);
begin
  entry[e].state := FREE;
  undefine entry[e].page;
  undefine entry[e].version;
  entry[e].inv_seen := false;
  entry[e].fault_filter := false;
  entry[e].walk_queued := false;
  for x : EntryId do
    older[x][e] := false;
    older[e][x] := false;
  end;
end;

procedure check_order(e : EntryId);
begin
  for x : EntryId do
    if x != e & older[x][e] & entry[x].page = entry[e].page
     & (entry[x].state = RESERVED | entry[x].state = WAIT_WALK
        | entry[x].state = WOKEN) then
      error "fabric request overtakes an older command to its page";
    end;
  end;
end;

function chosen(bits : EntryBits; e : EntryId) : boolean;
var
  rest : EntryBits;
begin
  rest := bits;
  for i : EntryId do
    if i < e then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

-- arriving or active invalidation covers the page
function held_covers(p : PageId) : boolean;
begin
  if inv_message.valid then
    if inv_message.scope_pages[p] then
      return true;
    end;
  end;
  if inv_active.valid then
    if inv_active.scope_pages[p] then
      return true;
    end;
  end;
  return false;
end;

-- Walk whose discard at an acceptance in this cycle is free: loaded into
-- fab_req before or in this cycle, or replying in this cycle.
function free_discard(e : EntryId; ready : boolean; response : Beat) : boolean;
begin
  if entry[e].state != WAIT_WALK | entry[e].inv_seen
   | !held_covers(entry[e].page) then
    return false;
  end;
  if c5.kind = WALK then
    if c5.entry = e then
      return true;
    end;
  end;
  if entry[e].walk_queued & (c5.kind = EMPTY | ready) then
    return forall x : EntryId do x < e -> !entry[x].walk_queued endforall;
  end;
  return response > ENTRIES & (response - ENTRIES - 1) / WAYS = e;
end;

-- key compare of C4 against waiting entries and open invalidations
function depends(e : EntryId; arriving : boolean) : boolean;
var
  p : PageId;
begin
  p := entry[e].page;
  if (inv_queued.valid & inv_queued.scope_pages[p])
   | (inv_active.valid & inv_active.scope_pages[p])
   | (arriving & inv_message.scope_pages[p]) then
    return true;
  end;
  for x : EntryId do
    if x != e
     & (entry[x].state = WAIT_WALK | entry[x].state = WOKEN)
     & entry[x].page = p then
      return true;
    end;
  end;
  return false;
end;

function lookup(e : EntryId) : Stage;
var
  s : Stage;
begin
  s.valid := true;
  s.entry := e;
  s.hit := false;
  undefine s.version;
  for w : WayId do
    if cache[w].valid & cache[w].page = entry[e].page then
      if s.hit then
        error "two ways hold one page";
      end;
      s.hit := true;
      s.version := cache[w].version;
    end;
  end;
  return s;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset second_mapped : boolean; hold : boolean do
startstate "reset"
  for e : EntryId do
    release(e);
    walker_busy[e] := false;
    walk_reply[e].valid := false;
    undefine walk_reply[e].version;
    fabric_busy[e] := false;
  end;
  queue_count := 0;
  queue_read := 0;
  undefine queue;
  clear_stage(c2);
  clear_stage(c3);
  clear_stage(c4);
  c5.kind := EMPTY;
  undefine c5.entry;
  for w : WayId do
    cache[w].valid := false;
    undefine cache[w].page;
    undefine cache[w].version;
  end;
  inv_queued.valid := false;
  undefine inv_queued.scope_pages;
  inv_active.valid := false;
  undefine inv_active.phase;
  undefine inv_active.scope_pages;
  undefine inv_active.snapshot;
  inv_message.valid := false;
  undefine inv_message.scope_pages;
  invdone_message := false;
  replies_behind_inv := hold;

  page_map[0] := RA_OLD;
  page_map[1] := (second_mapped ? RA_OLD : UNMAPPED);
  remaps_left := 1;
  for p : PageId do
    remapped[p] := false;
    retired[p] := false;
    inv_retires[p] := false;
  end;
  inv_outstanding := false;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Port clock
-- ----------------------------------------------------------------------------

-- Inputs of one cycle: a command at C1 (page + 1, or 0), fab_req_ready, one
-- beat on fab_rsp and an invalidation on fab_inv. Every decision reads the
-- state at the start of the cycle, as the RTL does, and the updates follow.
-- The inputs are packed into few parameters, because the verifier's time
-- grows with the number of rules more than with the number of states.
ruleset arrive : 0 .. PAGES; ready : boolean; response : Beat;
        inv_input : InvInput do
rule "clock"
  (inv_input = 0 | (inv_message.valid & !inv_queued.valid))
  & (arrive = 0 | exists e : EntryId do entry[e].state = FREE endexists)
  & (response = 0
     | (response <= ENTRIES & fabric_busy[response - 1])
     | (response > ENTRIES & walk_reply[(response - ENTRIES - 1) / WAYS].valid
        & !(replies_behind_inv & (inv_outstanding | invdone_message))))
  & (inv_input <= 1
     | forall e : EntryId do
         chosen(inv_input - 1, e) -> free_discard(e, ready, response)
       endforall)
==>
var
  take_inv      : boolean;
  discard       : EntryBits;
  victim        : WayId;
  reply_entry   : EntryId;
  done_entry    : EntryId;
  reply_version : Version;
  reply_discard : boolean;
  refill        : boolean;
  clearing      : boolean;
  write_cycle   : boolean;
  c5_free       : boolean;
  e             : EntryId;
  committed     : boolean;
  issue_c4      : boolean;
  loaded        : boolean;
  next_c2       : Stage;
  next_c3       : Stage;
  next_c4       : Stage;
  free          : EntryId;
  was_done      : EntrySet;
  was_woken     : EntrySet;
  walk_waiting  : EntrySet;
  holds         : EntrySet;
  walk_loaded   : EntrySet;
  drained       : boolean;
begin
  take_inv := inv_input > 0;
  discard := 0;
  if take_inv then
    discard := inv_input - 1;
  end;

  -- state at the start of the cycle
  for x : EntryId do
    was_done[x] := entry[x].state = DONE;
    was_woken[x] := entry[x].state = WOKEN;
    walk_waiting[x] := entry[x].walk_queued;
    holds[x] := entry[x].state = WOKEN | entry[x].state = ISSUED;
    walk_loaded[x] := false;
  end;
  if c5.kind = WALK then
    walk_loaded[c5.entry] := true;
  end;
  drained := inv_active.valid;
  if inv_active.valid then
    drained := forall x : EntryId do !inv_active.snapshot[x] endforall;
  end;

  -- SRAM port: refill first, then the invalidation clear
  refill := false;
  if response > ENTRIES then
    reply_entry := (response - ENTRIES - 1) / WAYS;
    victim := (response - ENTRIES - 1) % WAYS;
    reply_version := walk_reply[reply_entry].version;
    if entry[reply_entry].state != WAIT_WALK then
      error "walk reply for an entry that does not wait";
    end;
    reply_discard := entry[reply_entry].inv_seen
                   | (take_inv & chosen(discard, reply_entry));
    refill := !reply_discard & reply_version != UNMAPPED;
  end;
  clearing := false;
  if inv_active.valid then
    clearing := inv_active.phase = CLEARING & !refill;
  end;
  write_cycle := refill | clearing;

  -- C4 decision
  c5_free := c5.kind = EMPTY | ready;
  committed := false;
  issue_c4 := false;
  if c4.valid & !write_cycle then
    e := c4.entry;
    if queue_count = 0 | queue[0] != e then
      error "C4 command is not the oldest in the queue";
    end;
    if depends(e, take_inv) then
      committed := false;
    elsif c4.hit then
      issue_c4 := c5_free
                & !exists x : EntryId do walk_waiting[x] | was_woken[x] endexists;
      committed := issue_c4;
    else
      committed := true;
    end;
  end;

  -- fab_req handshake
  if c5.kind != EMPTY & ready then
    if c5.kind = WALK then
      walker_busy[c5.entry] := true;
    else
      if stale(entry[c5.entry].page, entry[c5.entry].version) then
        error "fabric request with a retired real address";
      end;
      fabric_busy[c5.entry] := true;
    end;
  end;

  -- invalidation: activate with a snapshot, clear, then drain
  if inv_active.valid then
    if clearing then
      for w : WayId do
        if cache[w].valid then
          if inv_active.scope_pages[cache[w].page] then
            cache[w].valid := false;
            undefine cache[w].page;
            undefine cache[w].version;
          end;
        end;
      end;
      inv_active.phase := DRAINING;
    elsif inv_active.phase = DRAINING & drained then
      if invdone_message then
        error "second invalidation done in flight";
      end;
      invdone_message := true;
      for p : PageId do
        retired[p] := retired[p] | inv_retires[p];
      end;
      inv_active.valid := false;
      undefine inv_active.phase;
      undefine inv_active.scope_pages;
      undefine inv_active.snapshot;
    end;
  elsif inv_queued.valid then
    inv_active.valid := true;
    inv_active.phase := CLEARING;
    inv_active.scope_pages := inv_queued.scope_pages;
    inv_active.snapshot := holds;
    inv_queued.valid := false;
    undefine inv_queued.scope_pages;
  end;

  -- fab_rsp: fabric response
  if response > 0 & response <= ENTRIES then
    done_entry := response - 1;
    fabric_busy[done_entry] := false;
    if entry[done_entry].state != ISSUED then
      error "fabric response for an entry that has not issued";
    end;
    entry[done_entry].state := DONE;
    undefine entry[done_entry].version;
    if inv_active.valid then
      inv_active.snapshot[done_entry] := false;
    end;
  end;

  -- fab_rsp: walk reply
  if response > ENTRIES then
    walk_reply[reply_entry].valid := false;
    undefine walk_reply[reply_entry].version;
    if reply_discard then
      entry[reply_entry].inv_seen := false;
      entry[reply_entry].walk_queued := true;
    elsif reply_version = UNMAPPED then
      entry[reply_entry].state := DONE;
      for i : EntryId do
        if i < queue_count then
          if entry[queue[i]].page = entry[reply_entry].page then
            entry[queue[i]].fault_filter := true;
          end;
        end;
      end;
    else
      cache[victim].valid := true;
      cache[victim].page := entry[reply_entry].page;
      cache[victim].version := reply_version;
      entry[reply_entry].state := WOKEN;
      entry[reply_entry].version := reply_version;
    end;
  end;

  -- C4 commit
  if committed then
    if !c4.hit then
      if entry[e].fault_filter then
        entry[e].state := DONE;
      else
        entry[e].state := WAIT_WALK;
        entry[e].walk_queued := true;
      end;
    end;
    entry[e].fault_filter := false;
    for i : EntryId do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    queue_read := queue_read - 1;
  end;

  -- C5: walk requests, then woken entries, then the C4 command
  if c5_free then
    loaded := false;
    for x : EntryId do
      if !loaded & walk_waiting[x] then
        c5.kind := WALK;
        c5.entry := x;
        entry[x].walk_queued := false;
        walk_loaded[x] := true;
        loaded := true;
      end;
    end;
    for x : EntryId do
      if !loaded & was_woken[x] then
        check_order(x);
        c5.kind := DEVICE;
        c5.entry := x;
        entry[x].state := ISSUED;
        loaded := true;
      end;
    end;
    if !loaded & issue_c4 then
      entry[e].state := ISSUED;
      entry[e].version := c4.version;
      check_order(e);
      c5.kind := DEVICE;
      c5.entry := e;
      loaded := true;
    end;
    if !loaded then
      c5.kind := EMPTY;
      undefine c5.entry;
    end;
  end;

  -- advance, or drop C2 to C4 and rewind to the oldest command
  if write_cycle | (c4.valid & !committed) then
    clear_stage(next_c4);
    clear_stage(next_c3);
    queue_read := 0;
  else
    next_c4 := c3;
    if c2.valid then
      next_c3 := lookup(c2.entry);
    else
      clear_stage(next_c3);
    end;
  end;
  if queue_read < queue_count then
    next_c2.valid := true;
    next_c2.entry := queue[queue_read];
    undefine next_c2.hit;
    undefine next_c2.version;
    queue_read := queue_read + 1;
  else
    clear_stage(next_c2);
  end;
  c2 := next_c2;
  c3 := next_c3;
  c4 := next_c4;

  -- fab_inv accepted into the queue
  -- Every walk accepted on fab_req before this cycle is checked against the
  -- held invalidations. The check is taken as done in this cycle, because the
  -- drain waits for it and a reply taken before it is compared on its own key.
  if take_inv then
    for x : EntryId do
      if entry[x].state = WAIT_WALK & held_covers(entry[x].page) then
        if walk_loaded[x] then
          entry[x].inv_seen := entry[x].inv_seen | chosen(discard, x);
        elsif walker_busy[x] | walk_reply[x].valid then
          entry[x].inv_seen := true;
        end;
      end;
    end;
    inv_queued := inv_message;
    inv_message.valid := false;
    undefine inv_message.scope_pages;
  end;

  -- responses to the link free their entries
  for x : EntryId do
    if was_done[x] then
      release(x);
    end;
  end;

  -- C1: command reserves the lowest free entry
  if arrive > 0 then
    for x : EntryId do
      if entry[ENTRIES - 1 - x].state = FREE then
        free := ENTRIES - 1 - x;
      end;
    end;
    entry[free].state := RESERVED;
    entry[free].page := arrive - 1;
    for x : EntryId do
      older[x][free] := entry[x].state != FREE & x != free;
      older[free][x] := false;
    end;
    queue[queue_count] := free;
    queue_count := queue_count + 1;
  end;
end;
endruleset;


-- ----------------------------------------------------------------------------
-- Walker and software, between clock edges
-- ----------------------------------------------------------------------------

ruleset e : EntryId do
rule "walker reads page table"
  walker_busy[e]
==>
begin
  walker_busy[e] := false;
  walk_reply[e].valid := true;
  walk_reply[e].version := page_map[entry[e].page];
end;
endruleset;

ruleset p : PageId; v : Version do
rule "software remaps page"
  remaps_left > 0 & v != RA_OLD & page_map[p] != v
==>
begin
  remaps_left := 0;
  remapped[p] := page_map[p] = RA_OLD;
  page_map[p] := v;
end;
endruleset;

ruleset scope : 1 .. 3 do
rule "software sends invalidation"
  !inv_outstanding
==>
begin
  inv_outstanding := true;
  inv_message.valid := true;
  for p : PageId do
    inv_message.scope_pages[p] := (scope = 3) | (scope = p + 1);
    inv_retires[p] := inv_message.scope_pages[p] & remapped[p] & !retired[p];
  end;
end;
endruleset;

rule "software receives invalidation done"
  invdone_message
==>
begin
  invdone_message := false;
  if !inv_outstanding then
    error "invalidation done without an invalidation";
  end;
  inv_outstanding := false;
  for p : PageId do
    inv_retires[p] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no cached retired translation"
  forall w : WayId do
    cache[w].valid -> !stale(cache[w].page, cache[w].version)
  endforall;

invariant "no entry holds a retired translation"
  forall e : EntryId do
    (entry[e].state = WOKEN | entry[e].state = ISSUED)
      -> !stale(entry[e].page, entry[e].version)
  endforall;

liveness "port drains"
  forall e : EntryId do entry[e].state = FREE endforall
  & !inv_outstanding & !inv_message.valid & !invdone_message;
