-- ============================================================================
-- alp_messages.m
-- Translation and ordering messages of the port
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

  -- Real address of a page: the mapping before and after the one remap
  Version    : enum { UNMAPPED, RA_OLD, RA_NEW };

  EntryState : enum { FREE, RESERVED, WAIT_WALK, WOKEN, ISSUED, DONE };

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

  Reply : record
    valid    : boolean;
    accepted : boolean;
    version  : Version;
    boundary : EntrySet;
  end;

  Invalidation : record
    valid    : boolean;
    scope_pages    : PageSet;
  end;

  ActiveInvalidation : record
    valid    : boolean;
    scope_pages    : PageSet;
    snapshot : EntrySet;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- port
  entry            : array [EntryId] of Entry;
  older            : array [EntryId] of EntrySet;
  queue_count      : QueueCount;
  queue            : array [EntryId] of EntryId;
  cache            : array [WayId] of Way;
  inv_queued       : Invalidation;
  inv_active       : ActiveInvalidation;

  -- messages in flight
  walk_request     : EntrySet;
  walk_reply       : array [EntryId] of Reply;
  fab_request      : EntrySet;
  fab_response     : EntrySet;
  inv_message      : Invalidation;
  invdone_message  : boolean;

  -- software and page table
  page_map         : array [PageId] of Version;
  remaps_left      : 0 .. 1;
  remapped         : PageSet;
  retired          : PageSet;
  inv_outstanding  : boolean;
  inv_retires      : PageSet;

  -- fabric that holds walk replies behind an open invalidation
  replies_behind_inv : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function covers_pending(p : PageId) : boolean;
begin
  return (inv_queued.valid & inv_queued.scope_pages[p])
       | (inv_active.valid & inv_active.scope_pages[p]);
end;

function held_covers(p : PageId) : boolean;
begin
  return (inv_message.valid & inv_message.scope_pages[p]) | covers_pending(p);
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

-- walk in the pending vector, whose request may or may not be loaded
function walk_unsent(e : EntryId) : boolean;
begin
  return entry[e].state = WAIT_WALK & entry[e].walk_queued
       & held_covers(entry[e].page);
end;

function depends(e : EntryId) : boolean;
begin
  if covers_pending(entry[e].page) then
    return true;
  end;
  for x : EntryId do
    if x != e
     & (entry[x].state = WAIT_WALK | entry[x].state = WOKEN)
     & entry[x].page = entry[e].page then
      return true;
    end;
  end;
  return false;
end;

function stale(p : PageId; v : Version) : boolean;
begin
  return retired[p] & v = RA_OLD;
end;

procedure check_issue(e : EntryId);
begin
  if stale(entry[e].page, entry[e].version) then
    error "fabric request with a retired real address";
  end;
  for x : EntryId do
    if x != e & older[x][e] & entry[x].page = entry[e].page
     & (entry[x].state = RESERVED | entry[x].state = WAIT_WALK
        | entry[x].state = WOKEN) then
      error "fabric request overtakes an older command to its page";
    end;
  end;
  if fab_request[e] | fab_response[e] then
    error "second fabric request for one entry";
  end;
  fab_request[e] := true;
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

procedure pop_queue();
begin
  for r : EntryId do
    if walk_reply[r].accepted then
      if walk_reply[r].version = UNMAPPED then
        walk_reply[r].boundary[queue[0]] := false;
      end;
    end;
  end;
  for i : EntryId do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset second_mapped : boolean; hold : boolean do
startstate "reset"
  for e : EntryId do
    release(e);
    walk_request[e] := false;
    walk_reply[e].valid := false;
    walk_reply[e].accepted := false;
    undefine walk_reply[e].version;
    undefine walk_reply[e].boundary;
    fab_request[e] := false;
    fab_response[e] := false;
  end;
  queue_count := 0;
  undefine queue;
  for w : WayId do
    cache[w].valid := false;
    undefine cache[w].page;
    undefine cache[w].version;
  end;
  inv_queued.valid := false;
  undefine inv_queued.scope_pages;
  inv_active.valid := false;
  undefine inv_active.scope_pages;
  undefine inv_active.snapshot;
  inv_message.valid := false;
  undefine inv_message.scope_pages;
  invdone_message := false;

  -- page 0 starts mapped, page 1 mapped or not
  page_map[0] := RA_OLD;
  page_map[1] := (second_mapped ? RA_OLD : UNMAPPED);
  remaps_left := 1;
  for p : PageId do
    remapped[p] := false;
    retired[p] := false;
    inv_retires[p] := false;
  end;
  inv_outstanding := false;
  replies_behind_inv := hold;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Link: command arrives at C1
-- ----------------------------------------------------------------------------

ruleset p : PageId do
rule "link command"
  exists e : EntryId do entry[e].state = FREE endexists
==>
var
  free : EntryId;
begin
  -- lowest free entry, as the free list gives
  for e : EntryId do
    if entry[ENTRIES - 1 - e].state = FREE then
      free := ENTRIES - 1 - e;
    end;
  end;
  entry[free].state := RESERVED;
  entry[free].page := p;
  for x : EntryId do
    older[x][free] := entry[x].state != FREE & x != free;
    older[free][x] := false;
  end;
  queue[queue_count] := free;
  queue_count := queue_count + 1;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Port: lookup and issue of the oldest command (C2 to C4 at once)
-- ----------------------------------------------------------------------------

rule "port lookup"
  queue_count > 0 & !depends(queue[0])
==>
var
  e    : EntryId;
  hits : 0 .. WAYS;
  way  : WayId;
begin
  e := queue[0];
  hits := 0;
  for w : WayId do
    if cache[w].valid & cache[w].page = entry[e].page then
      hits := hits + 1;
      way := w;
    end;
  end;
  if hits > 1 then
    error "two ways hold one page";
  end;

  if hits = 1 then
    entry[e].state := ISSUED;
    entry[e].version := cache[way].version;
    check_issue(e);
  elsif entry[e].fault_filter then
    entry[e].state := DONE;
  else
    entry[e].state := WAIT_WALK;
    entry[e].walk_queued := true;
  end;
  entry[e].fault_filter := false;
  pop_queue();
end;

-- ----------------------------------------------------------------------------
-- Port: walk requests and replies
-- ----------------------------------------------------------------------------

ruleset e : EntryId do
rule "port sends walk request"
  entry[e].walk_queued
==>
begin
  if walk_request[e] | walk_reply[e].valid then
    error "second walk for one entry";
  end;
  entry[e].walk_queued := false;
  walk_request[e] := true;
end;

rule "walker replies"
  walk_request[e]
==>
begin
  walk_request[e] := false;
  walk_reply[e].valid := true;
  walk_reply[e].version := page_map[entry[e].page];
end;

-- The fault filter's boundary is the command queue at the reply's
-- acceptance, so a fault reply records the queued commands of its page.
rule "port accepts walk reply"
  walk_reply[e].valid & !walk_reply[e].accepted
  & !(replies_behind_inv & (inv_outstanding | invdone_message))
==>
begin
  if entry[e].state != WAIT_WALK then
    error "walk reply for an entry that does not wait";
  end;
  walk_reply[e].accepted := true;
  if walk_reply[e].version = UNMAPPED then
    for x : EntryId do
      walk_reply[e].boundary[x] := false;
    end;
    for i : EntryId do
      if i < queue_count then
        walk_reply[e].boundary[queue[i]] := entry[queue[i]].page = entry[e].page;
      end;
    end;
  end;
end;

ruleset victim : WayId do
rule "port takes walk reply"
  walk_reply[e].accepted
==>
var
  version : Version;
  boundary   : EntrySet;
begin
  version := walk_reply[e].version;
  boundary := walk_reply[e].boundary;
  walk_reply[e].valid := false;
  walk_reply[e].accepted := false;
  undefine walk_reply[e].version;
  undefine walk_reply[e].boundary;

  if entry[e].inv_seen then
    entry[e].inv_seen := false;
    entry[e].walk_queued := true;
  elsif version = UNMAPPED then
    entry[e].state := DONE;
    for x : EntryId do
      if boundary[x] then
        entry[x].fault_filter := true;
      end;
    end;
  else
    cache[victim].valid := true;
    cache[victim].page := entry[e].page;
    cache[victim].version := version;
    entry[e].state := WOKEN;
    entry[e].version := version;
  end;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Port and fabric: device requests
-- ----------------------------------------------------------------------------

rule "port sends woken request"
  entry[e].state = WOKEN
==>
begin
  entry[e].state := ISSUED;
  check_issue(e);
end;

rule "fabric responds"
  fab_request[e]
==>
begin
  fab_request[e] := false;
  fab_response[e] := true;
end;

rule "port receives fabric response"
  fab_response[e]
==>
begin
  fab_response[e] := false;
  if entry[e].state != ISSUED then
    error "fabric response for an entry that has not issued";
  end;
  entry[e].state := DONE;
  undefine entry[e].version;
  if inv_active.valid then
    inv_active.snapshot[e] := false;
  end;
end;

rule "port completes command"
  entry[e].state = DONE
==>
begin
  release(e);
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Software: remap and invalidate
-- ----------------------------------------------------------------------------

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
-- Port: invalidation queue, snapshot, clear and drain
-- ----------------------------------------------------------------------------

-- A walk sent before the acceptance is discarded when a held invalidation
-- covers it. One still in the pending vector may have been loaded into
-- fab_req already, and is discarded or not as the choice gives.
ruleset unsent : EntryBits do
rule "port receives invalidation"
  inv_message.valid & !inv_queued.valid
  & forall e : EntryId do chosen(unsent, e) -> walk_unsent(e) endforall
==>
begin
  for e : EntryId do
    if entry[e].state = WAIT_WALK & held_covers(entry[e].page)
     & (walk_request[e] | walk_reply[e].valid | chosen(unsent, e)) then
      entry[e].inv_seen := true;
    end;
  end;
  inv_queued := inv_message;
  inv_message.valid := false;
  undefine inv_message.scope_pages;
end;
endruleset;

rule "port activates invalidation"
  inv_queued.valid & !inv_active.valid
==>
begin
  inv_active.valid := true;
  inv_active.scope_pages := inv_queued.scope_pages;
  inv_queued.valid := false;
  undefine inv_queued.scope_pages;
  for e : EntryId do
    inv_active.snapshot[e] := entry[e].state = WOKEN | entry[e].state = ISSUED;
  end;
  for w : WayId do
    if cache[w].valid then
      if inv_active.scope_pages[cache[w].page] then
        cache[w].valid := false;
        undefine cache[w].page;
        undefine cache[w].version;
      end;
    end;
  end;
end;

rule "port sends invalidation done"
  inv_active.valid
  & forall e : EntryId do !inv_active.snapshot[e] endforall
==>
begin
  if invdone_message then
    error "second invalidation done in flight";
  end;
  invdone_message := true;
  for p : PageId do
    retired[p] := retired[p] | inv_retires[p];
  end;
  inv_active.valid := false;
  undefine inv_active.scope_pages;
  undefine inv_active.snapshot;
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
