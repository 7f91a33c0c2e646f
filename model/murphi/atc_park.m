-- ============================================================================
-- atc_park.m
-- Miss table slots and park, cycle by cycle
-- ============================================================================
--
-- What is modelled. One core_clk edge is one "clock" rule, with the miss
-- table's compare stage, insert stage, registered match vector over the
-- slots and park entries (with the direct key compares against a chain that
-- the insert stage opens or parks and against the park entry that moves),
-- the free-slot pick register, the park ring (read and write pointers) and
-- the oldest entry's move into the picked slot, the completion intake (a
-- completion closes its slot, or is dropped as stale and sent again, and no
-- miss is inserted in its cycle), the answer engine, which wins the waiter
-- store over an insert, and the waiter pool. The host, the inbound stream
-- and the marking of the slots by an Invalidate Request are rules of their
-- own between edges.
--
-- What is abstracted.
--  * Data: a page is a scalarset of PAGES values, all in one 2 MB region of
--    one PASID. A miss is its page only; port and tag are not modelled.
--  * Sizes: SLOTS request slots (32 in the design), a park of PARK_DEPTH
--    entries (4, as in the design, in the file's default), WAITERS waiters
--    (128) and CLOSED_DEPTH closed chains waiting for the answer engine (4).
--    PAGES is one more than the chains, so that a miss on a new page can
--    wait with every slot taken and the park full, and WAITERS lets every
--    chain hold a waiter. run.sh also checks two other sizes (two slots and
--    a park of two; closed chains two deep with repeated invalidations). A
--    chain keeps the count of its waiters, not their order or its head
--    pointer (the design answers newest first), so the model does not see
--    the head register's update; the rule that no miss is inserted in a
--    completion's cycle is kept as the design has it.
--  * Misses: the slices, their miss FIFOs and the round robin between them
--    are one source that offers a miss on any page in any cycle, which covers
--    every order of misses of one port on pages of other slices (section
--    2.6) and every miss that a slice's lookup could make.
--  * The waiter pick register is a count of free waiters, so a freed waiter
--    can be used one cycle earlier than in the design.
--  * The answer engine answers one waiter of the oldest closed chain in any
--    cycle it chooses (every other cycle in the design), and blocks the
--    insert in that cycle. Responses leave at once. The Invalidate
--    Completion and its drain of the response path are not modelled (the
--    messages model has them); instead the rule of section 4.4 is checked
--    where a completion is used: no answer or fill taken from a completion
--    after the device has parsed the invalidation of its page carries the
--    old translation.
--  * Send order: waiting Translation Requests leave round robin by slot,
--    from the slot after the one that left last (slot 0 at the start, as
--    after a core reset). A request leaves in one step between any two
--    edges, which covers backpressure on ats_out_ and the cycles in which a
--    completion holds the send register. The send register and the outbound
--    register are not modelled, and the next slot is chosen as a request
--    leaves instead of one request ahead. So a slot that starts to wait after
--    the register's pick and is passed by the picked slot is not covered,
--    although the bound holds there too, because the picked slot lies
--    between the slot that left last and the waiting one. One slot has no
--    order, so only the two-slot size checks the bound.
--  * Host: the Translation Request reaches the host when it leaves the
--    slot; the host answers any held request at any time, for its page or for
--    the whole region. One Invalidate Request in the whole run remaps its
--    page (version 0 to 1); with MARK_ONLY_INV, any number of others only
--    mark slots. The inbound stream holds one message.
--  * The marking is one step between edges, taken when no completion is in
--    the intake. A slot whose request has not yet left may be marked or not
--    (section 4.4), which a choice of the rule covers; a slot that opens in
--    the marking's cycle is covered by the same choice.
--  * No core reset and no orphaned slots (the messages model has them), no
--    fault status, no CONFIG change.
--
-- BAD selects a broken design for run.sh --bad:
--   0  the design
--   1  review finding W1: a freed slot goes to the insert stage's miss on a
--      new page while the park holds chains, so a stream of new pages passes
--      the parked chains for ever (the checker rejects it on the order
--      property)
--   2  review finding W6: the match bits of the park entry that moves are
--      not moved to its new slot, so a miss in the insert stage opens a
--      second chain for the page (rejected on the one-chain property)
--   3  the send order of release 1.1: the lowest waiting slot leaves first,
--      so one slot can send twice while another waits (rejected on the
--      bound at two slots)

const
  BAD           : 0;
  SLOTS         : 1;
  PARK_DEPTH    : 4;
  PAGES         : SLOTS + PARK_DEPTH + 1;   -- one more than the chains
  WAITERS       : SLOTS + PARK_DEPTH;       -- enough for every chain
  CLOSED_DEPTH  : 1;
  CHAINS        : SLOTS + PARK_DEPTH;
  MARK_ONLY_INV : false;   -- also invalidations that remap nothing, any number

type
  Page     : scalarset (PAGES);
  SlotIx   : 0..SLOTS-1;
  ParkIx   : 0..PARK_DEPTH-1;
  ChainIx  : 0..CHAINS-1;
  Count    : 0..WAITERS;
  Load     : 0..WAITERS+2;
  Sends    : 0..2;

  Slot : record
    valid  : boolean;
    page   : Page;
    n      : Count;     -- waiters on the chain
    stale  : boolean;
    nofill : boolean;
    send   : boolean;   -- Translation Request waits to leave
    ahead  : array [SlotIx] of Sends;   -- while it waits, requests that
                                        -- left from each other slot
  end;

  ParkEntry : record
    valid  : boolean;
    page   : Page;
    n      : Count;
    passed : boolean;   -- a later chain opened a slot while this one waited
  end;

  Closed : record
    page : Page;
    n    : Count;
  end;

  Stage : record
    valid : boolean;
    page  : Page;
  end;

  HostTag : record
    held   : boolean;
    after  : boolean;    -- the host took the request after the remap
  end;

  InKind : enum { IN_NONE, IN_CPL, IN_INV };
  InMsg : record
    kind   : InKind;
    slot   : SlotIx;
    region : boolean;    -- completion: covers the whole region
    after  : boolean;    -- completion: the host took the request after the remap
    page   : Page;       -- invalidation: page of its range
    remap  : boolean;    -- invalidation: the remap of its page
  end;

var
  -- miss table
  slot       : array [SlotIx] of Slot;
  park       : array [ParkIx] of ParkEntry;
  park_rd    : ParkIx;
  park_wr    : ParkIx;
  park_count : 0..PARK_DEPTH;
  pick_valid : boolean;
  pick       : SlotIx;
  cmp        : Stage;
  ins        : Stage;
  ins_match  : array [ChainIx] of boolean;
  closed     : array [0..CLOSED_DEPTH-1] of Closed;
  closed_n   : 0..CLOSED_DEPTH;
  free_w     : Count;
  last_sent  : SlotIx;  -- slot whose Translation Request left last
  wait_move  : 0..3;    -- cycles without a move while a chain is parked and a
                        -- slot is free

  -- host and inbound stream
  host_tag   : array [SlotIx] of HostTag;
  in_msg     : InMsg;
  remap_done : boolean;
  remap_page : Page;
  remap_seen : boolean;   -- the device has parsed the remap's Invalidate Request

  -- accepted misses not yet answered, per page
  load       : array [Page] of Load;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function chain_valid(c : ChainIx) : boolean;
begin
  if c < SLOTS then return slot[c].valid; end;
  return park[c - SLOTS].valid;
end;

function chain_page(c : ChainIx) : Page;
begin
  if c < SLOTS then return slot[c].page; end;
  return park[c - SLOTS].page;
end;

function chain_n(c : ChainIx) : Count;
begin
  if c < SLOTS then return slot[c].n; end;
  return park[c - SLOTS].n;
end;

function next_park(e : ParkIx) : ParkIx;
begin
  return (e + 1) % PARK_DEPTH;
end;

-- the device must no longer use the old translation of this page
function seen_remapped(p : Page) : boolean;
begin
  return remap_seen & p = remap_page;
end;

procedure clear_slot(var s : Slot);
begin
  s.valid := false;
  undefine s.page;
  undefine s.n;
  undefine s.stale;
  undefine s.nofill;
  undefine s.send;
  undefine s.ahead;
end;

procedure start_send(s : SlotIx);
begin
  slot[s].send := true;
  for t : SlotIx do
    if t != s then slot[s].ahead[t] := 0; end;
  end;
end;

procedure clear_park(var e : ParkEntry);
begin
  e.valid := false;
  undefine e.page;
  undefine e.n;
  undefine e.passed;
end;

procedure clear_stage(var s : Stage);
begin
  s.valid := false;
  undefine s.page;
end;

procedure clear_in();
begin
  undefine in_msg;
  in_msg.kind := IN_NONE;
end;

function slot_free_exists() : boolean;
begin
  return exists s : SlotIx do !slot[s].valid endexists;
end;

function waiting_on(p : Page) : Load;
var n : Load;
begin
  n := 0;
  if cmp.valid then if cmp.page = p then n := n + 1; end; end;
  if ins.valid then if ins.page = p then n := n + 1; end; end;
  for c : ChainIx do
    if chain_valid(c) then
      if chain_page(c) = p then n := n + chain_n(c); end;
    end;
  end;
  for i := 0 to CLOSED_DEPTH-1 do
    if i < closed_n then
      if closed[i].page = p then n := n + closed[i].n; end;
    end;
  end;
  return n;
end;

function waiters_held() : 0..WAITERS*2;
var n : 0..WAITERS*2;
begin
  n := 0;
  for c : ChainIx do
    if chain_valid(c) then n := n + chain_n(c); end;
  end;
  for i := 0 to CLOSED_DEPTH-1 do
    if i < closed_n then n := n + closed[i].n; end;
  end;
  return n;
end;

function park_ring_ok() : boolean;
var e : ParkIx;
    k : 0..PARK_DEPTH;
begin
  k := 0;
  for x : ParkIx do
    if park[x].valid then k := k + 1; end;
  end;
  if k != park_count then return false; end;
  if park_count < PARK_DEPTH then
    if park_wr != (park_rd + park_count) % PARK_DEPTH then return false; end;
  else
    if park_wr != park_rd then return false; end;
  end;
  e := park_rd;
  for i := 0 to PARK_DEPTH-1 do
    if i < park_count & !park[e].valid then return false; end;
    e := next_park(e);
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for s : SlotIx do clear_slot(slot[s]); end;
  for e : ParkIx do clear_park(park[e]); end;
  park_rd := 0;
  park_wr := 0;
  park_count := 0;
  pick_valid := false;
  pick := 0;
  clear_stage(cmp);
  clear_stage(ins);
  for c : ChainIx do ins_match[c] := false; end;
  undefine closed;
  closed_n := 0;
  free_w := WAITERS;
  last_sent := 0;
  wait_move := 0;
  for s : SlotIx do
    host_tag[s].held := false;
    undefine host_tag[s].after;
  end;
  clear_in();
  remap_done := false;
  undefine remap_page;
  remap_seen := false;
  for p : Page do load[p] := 0; end;
end;

-- ----------------------------------------------------------------------------
-- One core_clk edge of the miss table
-- ----------------------------------------------------------------------------

procedure clock(miss_in : boolean; mp : Page; engine : boolean);
var cpl_take, cpl_close, cpl_drop, engine_read : boolean;
    insert_ready, insert_hit, insert_sure, insert_go : boolean;
    insert_join, insert_open, insert_park, park_move : boolean;
    insert_load, compare_load : boolean;
    park_empty, park_room : boolean;
    cs : SlotIx;
    join_to : ChainIx;
    hits : 0..CHAINS;
    cam : array [ChainIx] of boolean;
    nm : array [ChainIx] of boolean;
    next_pick_valid : boolean;
    next_pick : SlotIx;
    rd : ParkIx;
    p : Page;
begin
  -- completion intake
  cpl_take := in_msg.kind = IN_CPL & closed_n < CLOSED_DEPTH;
  cpl_close := false;
  cpl_drop := false;
  if cpl_take then
    cs := in_msg.slot;
    assert slot[cs].valid & !slot[cs].send "completion for no slot with a request out";
    cpl_drop := slot[cs].stale;
    cpl_close := !slot[cs].stale;
  end;

  -- answer engine, which wins the waiter store
  engine_read := engine & closed_n > 0;

  -- insert stage decision, from registered state only
  park_empty := park_count = 0;
  park_room := park_count < PARK_DEPTH;
  insert_ready := ins.valid & !engine_read & !cpl_take & free_w > 0;
  hits := 0;
  for c : ChainIx do
    if ins_match[c] then hits := hits + 1; join_to := c; end;
  end;
  insert_hit := hits > 0;
  if BAD = 1 then
    insert_sure := insert_ready & (park_room | pick_valid);
    insert_go := insert_ready & (insert_hit | park_room | pick_valid);
    insert_open := insert_go & !insert_hit & pick_valid;
    insert_park := insert_go & !insert_hit & !pick_valid;
    park_move := !park_empty & pick_valid & !insert_open;
  else
    insert_sure := insert_ready & park_room;
    insert_go := insert_ready & (insert_hit | park_room);
    insert_open := insert_go & !insert_hit & park_empty & pick_valid;
    insert_park := insert_go & !insert_hit & !(park_empty & pick_valid);
    park_move := !park_empty & pick_valid;
  end;
  insert_join := insert_go & insert_hit;
  insert_load := cmp.valid & (!ins.valid | insert_sure);
  compare_load := miss_in & (!cmp.valid | insert_load);
  rd := park_rd;

  if insert_join then
    assert hits = 1 "a miss matches two chains";
    assert chain_valid(join_to) "a miss joins a closed or freed chain";
    assert chain_page(join_to) = ins.page "a miss joins another page's chain";
  end;

  -- chain compare for the miss that moves from the compare stage
  for c : ChainIx do
    cam[c] := false;
    if cmp.valid & chain_valid(c) then
      cam[c] := chain_page(c) = cmp.page;
    end;
  end;
  if cmp.valid & ins.valid then
    if cmp.page = ins.page then
      if insert_open then cam[pick] := true; end;
      if insert_park then cam[SLOTS + park_wr] := true; end;
    end;
  end;
  if cmp.valid & park_move then
    if park[rd].page = cmp.page then cam[pick] := true; end;
  end;

  -- registered match vector of the insert stage
  nm := ins_match;
  if park_move & BAD != 2 then nm[pick] := ins_match[SLOTS + rd]; end;
  if insert_load then nm := cam; end;
  if park_move then nm[SLOTS + rd] := false; end;
  if cpl_close then nm[cs] := false; end;

  -- next free slot pick, from the registered slot state
  next_pick_valid := pick_valid;
  next_pick := pick;
  if insert_open | park_move | !pick_valid then
    next_pick_valid := false;
    for s : SlotIx do
      if !next_pick_valid & !slot[s].valid & !(pick_valid & s = pick) then
        next_pick_valid := true;
        next_pick := s;
      end;
    end;
    if !next_pick_valid then next_pick := 0; end;
  end;

  -- insert: join, open a slot or park
  if insert_join then
    if join_to < SLOTS then
      slot[join_to].n := slot[join_to].n + 1;
    else
      park[join_to - SLOTS].n := park[join_to - SLOTS].n + 1;
    end;
    free_w := free_w - 1;
  end;
  if insert_open then
    assert !slot[pick].valid "a miss opens a slot in use";
    for e : ParkIx do
      if park[e].valid then park[e].passed := true; end;
    end;
    slot[pick].valid := true;
    slot[pick].page := ins.page;
    slot[pick].n := 1;
    slot[pick].stale := false;
    slot[pick].nofill := false;
    start_send(pick);
    free_w := free_w - 1;
  end;
  if insert_park then
    assert !park[park_wr].valid "a miss parks in an entry in use";
    park[park_wr].valid := true;
    park[park_wr].page := ins.page;
    park[park_wr].n := 1;
    park[park_wr].passed := false;
    park_wr := next_park(park_wr);
    park_count := park_count + 1;
    free_w := free_w - 1;
  end;

  -- the oldest park entry moves into the picked slot
  if park_move then
    assert !slot[pick].valid "a park entry moves into a slot in use";
    slot[pick].valid := true;
    slot[pick].page := park[rd].page;
    slot[pick].n := park[rd].n;
    slot[pick].stale := false;
    slot[pick].nofill := false;
    start_send(pick);
    clear_park(park[rd]);
    park_rd := next_park(rd);
    park_count := park_count - 1;
  end;

  -- completion: close the slot and hand its chain over, or drop it
  if cpl_close then
    p := slot[cs].page;
    assert !(seen_remapped(p) & !in_msg.after)
      "a completion taken after the invalidation of its page answers with the old translation";
    if !slot[cs].nofill & in_msg.region & remap_seen then
      assert in_msg.after "a fill taken after an invalidation caches the old translation";
    end;
    closed[closed_n].page := p;
    closed[closed_n].n := slot[cs].n;
    closed_n := closed_n + 1;
    clear_slot(slot[cs]);
  end;
  if cpl_drop then
    slot[cs].stale := false;
    slot[cs].nofill := false;
    start_send(cs);
  end;
  if cpl_take then clear_in(); end;

  -- answer one waiter of the oldest closed chain
  if engine_read then
    p := closed[0].page;
    assert load[p] > 0 "a miss is answered twice";
    load[p] := load[p] - 1;
    free_w := free_w + 1;
    closed[0].n := closed[0].n - 1;
    if closed[0].n = 0 then
      for i := 0 to CLOSED_DEPTH-1 do
        if i + 1 < closed_n then closed[i] := closed[i+1]; end;
      end;
      closed_n := closed_n - 1;
      undefine closed[closed_n];
    end;
  end;

  -- stages
  if insert_load then
    ins := cmp;
  elsif insert_go then
    clear_stage(ins);
  end;
  ins_match := nm;
  if !ins.valid then
    for c : ChainIx do ins_match[c] := false; end;
  end;
  if compare_load then
    cmp.valid := true;
    cmp.page := mp;
    load[mp] := load[mp] + 1;
  elsif insert_load then
    clear_stage(cmp);
  end;

  pick_valid := next_pick_valid;
  pick := next_pick;

  -- cycles without a move in which a chain waits in the park beside a free
  -- slot
  if !park_move & park_count > 0 & slot_free_exists() then
    if wait_move < 3 then wait_move := wait_move + 1; end;
  else
    wait_move := 0;
  end;
end;

ruleset mp : Page; engine : boolean do
  rule "clock, a miss offered"
    true
  ==>
  begin
    clock(true, mp, engine);
  end;
end;

ruleset engine : boolean do
  rule "clock, no miss offered"
    true
  ==>
  var mp : Page;
  begin
    -- the page is not read when no miss is offered
    for p : Page do mp := p; end;
    clock(false, mp, engine);
  end;
end;

-- ----------------------------------------------------------------------------
-- Builder, host and parser, between edges
-- ----------------------------------------------------------------------------

-- Waiting Translation Requests leave round robin by slot
rule "a Translation Request leaves"
  exists s : SlotIx do slot[s].valid & slot[s].send endexists
==>
var done : boolean;
    s : SlotIx;
begin
  done := false;
  for k := 1 to SLOTS do
    if BAD = 3 then
      s := k - 1;
    else
      s := (last_sent + k) % SLOTS;
    end;
    if !done & slot[s].valid & slot[s].send then
      assert !host_tag[s].held "Translation Request for a tag already outstanding";
      for t : SlotIx do
        if t != s & slot[t].valid then
          if slot[t].send & slot[t].ahead[s] < 2 then
            slot[t].ahead[s] := slot[t].ahead[s] + 1;
          end;
        end;
      end;
      slot[s].send := false;
      undefine slot[s].ahead;
      host_tag[s].held := true;
      host_tag[s].after := remap_done;
      last_sent := s;
      done := true;
    end;
  end;
end;

ruleset s : SlotIx; region : boolean do
  rule "host sends a Translation Completion"
    host_tag[s].held & in_msg.kind = IN_NONE
  ==>
  begin
    in_msg.kind := IN_CPL;
    in_msg.slot := s;
    in_msg.region := region;
    in_msg.after := host_tag[s].after;
    host_tag[s].held := false;
    undefine host_tag[s].after;
  end;
end;

ruleset p : Page; remap : boolean do
  rule "host sends an Invalidate Request"
    in_msg.kind = IN_NONE & (remap -> !remap_done) & (!remap -> MARK_ONLY_INV)
  ==>
  begin
    if remap then
      remap_done := true;
      remap_page := p;
    end;
    in_msg.kind := IN_INV;
    in_msg.page := p;
    in_msg.remap := remap;
  end;
end;

-- The parser takes the Invalidate Request and marks the open slots. Parked
-- chains are not marked, because their requests leave after it. A slot whose
-- request has not left yet may be marked or not.
ruleset mark_unsent : boolean do
  rule "parser takes an Invalidate Request and marks the slots"
    in_msg.kind = IN_INV
  ==>
  begin
    for s : SlotIx do
      if slot[s].valid & (!slot[s].send | mark_unsent) then
        if slot[s].page = in_msg.page then
          slot[s].stale := true;
        else
          slot[s].nofill := true;
        end;
      end;
    end;
    if in_msg.remap then remap_seen := true; end;
    clear_in();
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Section 4.2: while a chain is open, in a slot or in the park, no second
-- chain is made for its page (review findings W2, W3, W6, W7).
invariant "chains: one chain per page at a time, in a slot or in the park"
  forall a : ChainIx do forall b : ChainIx do
    (a < b & chain_valid(a) & chain_valid(b)) -> chain_page(a) != chain_page(b)
  endforall endforall;

-- Section 4.2: slots are opened in the order in which the misses that needed
-- them reached the miss table, so no miss passes a parked chain (W1). Park
-- entries leave oldest first by the ring, so a chain that opened a slot
-- directly while the park held one is the only way to pass it.
invariant "order: no later miss opens a slot while a chain waits in the park"
  forall e : ParkIx do park[e].valid -> !park[e].passed endforall;

-- Section 4.2: the oldest park entry becomes a request slot as soon as a slot
-- is free. A slot that closes is free after the edge, picked at the next and
-- taken by the oldest entry at the one after, and one entry moves in each
-- cycle while the park and the free slots last.
invariant "park: the oldest entry moves into a slot as soon as one is free"
  wait_move <= 2;

invariant "park: entries are held from the read pointer, oldest first"
  park_ring_ok();

-- Section 3.1: while a slot's Translation Request waits, at most SLOTS-1
-- requests of other slots leave, one from each slot at most.
invariant "send order: while a request waits, at most SLOTS-1 others leave, one from each slot at most"
  forall s : SlotIx do
    (slot[s].valid & slot[s].send) ->
      forall t : SlotIx do t != s -> slot[s].ahead[t] <= 1 endforall
  endforall;

-- Section 2.4: every accepted request is answered exactly once. Each miss
-- taken into the compare stage is counted on its page until the answer
-- engine answers it; the answer asserts that it was counted.
invariant "answers: every accepted miss waits exactly once until answered"
  forall p : Page do load[p] = waiting_on(p) endforall;

invariant "waiters: each waiter is free or on one chain"
  free_w + waiters_held() = WAITERS;

invariant "chains: every chain has a waiter"
  forall c : ChainIx do chain_valid(c) -> chain_n(c) > 0 endforall &
  forall i : 0..CLOSED_DEPTH-1 do i < closed_n -> closed[i].n > 0 endforall;

cover "every slot taken, the park full and a miss on a new page waits to insert"
  park_count = PARK_DEPTH & !slot_free_exists() & ins.valid &
  !exists c : ChainIx do ins_match[c] endexists;

cover "a miss joins a parked chain as its entry moves into a slot"
  ins.valid & park_count > 0 & pick_valid & ins_match[SLOTS + park_rd] &
  free_w > 0 & in_msg.kind != IN_CPL;

cover "a parked chain with two waiters"
  exists e : ParkIx do park[e].valid & park[e].n >= 2 endexists;

cover "a chain waits in the park after the remap's invalidation is parsed"
  remap_seen & park_count > 0;

-- No miss is lost: from every state, every accepted miss can still be
-- answered (deadlock detection, set by run.sh, checks that some rule always
-- changes the state).
liveness "every miss can be answered"
  forall p : Page do load[p] = 0 endforall;
