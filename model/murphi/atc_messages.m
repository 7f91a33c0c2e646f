-- ============================================================================
-- atc_messages.m
-- ATS completion and invalidation protocol with core reset
-- ============================================================================

const
  PAGES      : 2;
  SLOTS      : 1;
  ITAGS      : 2;
  MAX_VER    : 1;
  REMAP_PAGE : 1;
  CHAN_DEPTH : 1;
  CMD_DEPTH  : 2;
  JOB_DEPTH  : 1;
  RSP_DEPTH  : 1;

type
  Page     : 0..PAGES-1;
  Slot     : scalarset (SLOTS);
  Itag     : scalarset (ITAGS);
  Ver      : 0..MAX_VER;
  Epoch    : 0..1;
  PageMask : array [Page] of boolean;
  VerTuple : array [Page] of Ver;

  OutKind : enum { TRANS_REQ, INV_CPL };
  OutMsg : record
    kind  : OutKind;
    epoch : Epoch;
    slot  : Slot;
    page  : Page;
    itag  : Itag;
  end;

  InKind : enum { TRANS_CPL, INV_REQ };
  InMsg : record
    kind   : InKind;
    epoch  : Epoch;
    slot   : Slot;
    ver    : VerTuple;
    covers : PageMask;
    itag   : Itag;
  end;

  HostTag : record
    held   : boolean;
    page   : Page;
    covers : PageMask;
    ver    : VerTuple;
  end;

  SlotEntry : record
    valid   : boolean;
    page    : Page;
    stale   : boolean;
    nofill  : boolean;
    queued  : boolean;
    sent    : boolean;
    waiter  : boolean;   -- the modelled port's request is on its chain
  end;

  Command : record
    is_inv : boolean;
    covers : PageMask;
    ver    : VerTuple;
  end;

  Job : record
    page    : Page;
    ver     : Ver;
    mine    : boolean;
  end;

  Response : record
    page   : Page;
    ver    : Ver;
    marked : boolean;
    mine   : boolean;   -- answers the modelled port's request
  end;

  ParserState : enum { P_IDLE, P_TRANS_CPL, P_INV_REQ, P_DISCARD };

  -- the port's request for a page: in the pool, on a slot, answered, in the
  -- response path
  ReqState : enum { R_IDLE, R_POOL, R_SLOT, R_JOB, R_RSP };

var
  -- host
  host_cur      : array [Page] of Ver;
  host_pending  : array [Page] of boolean;
  host_tag      : array [Epoch] of array [Slot] of HostTag;
  host_itag     : array [Itag] of boolean;
  host_itag_pg  : array [Itag] of Page;
  host_itag_map : array [Itag] of boolean;
  host_order    : array [0..ITAGS-1] of Itag;
  host_order_n  : 0..ITAGS;

  -- channels, in order
  out_chan      : array [0..CHAN_DEPTH-1] of OutMsg;
  out_n         : 0..CHAN_DEPTH;
  in_chan       : array [0..CHAN_DEPTH-1] of InMsg;
  in_n          : 0..CHAN_DEPTH;

  -- device, kept over a core-only reset
  epoch         : Epoch;
  orphan        : array [Slot] of boolean;
  itq           : array [0..ITAGS-1] of Itag;
  itq_n         : 0..ITAGS;
  itq_reset_n   : 0..ITAGS;   -- queued before the last core reset
  parser        : ParserState;

  -- device, core domain
  slot          : array [Slot] of SlotEntry;
  out_reg       : OutMsg;
  out_reg_valid : boolean;
  cache         : array [Page] of array [Ver] of boolean;
  cmdq          : array [0..CMD_DEPTH-1] of Command;
  cmdq_n        : 0..CMD_DEPTH;
  jobs          : array [0..JOB_DEPTH-1] of Job;
  jobs_n        : 0..JOB_DEPTH;
  jobs_before   : array [0..ITAGS-1] of 0..JOB_DEPTH;
  done_n        : 0..ITAGS;
  draining      : boolean;
  rsp           : array [0..RSP_DEPTH-1] of Response;
  rsp_n         : 0..RSP_DEPTH;

  -- versions below this floor had their Invalidate Completion sent
  floor         : array [Page] of 0..MAX_VER+1;

  -- One client port. Page p is served by slice p, so its two requests go to
  -- different slices and leave the pool in either order.
  req           : array [Page] of ReqState;
  req_min       : array [Page] of Ver;   -- after a miss, the oldest valid answer
  req_oldest    : Page;                  -- while both requests are outstanding

-- ----------------------------------------------------------------------------
-- Queue helpers
-- ----------------------------------------------------------------------------

procedure pop_out_chan();
begin
  for i := 0 to CHAN_DEPTH-1 do
    if i + 1 < out_n then out_chan[i] := out_chan[i+1]; end;
  end;
  out_n := out_n - 1;
  undefine out_chan[out_n];
end;

procedure pop_in_chan();
begin
  for i := 0 to CHAN_DEPTH-1 do
    if i + 1 < in_n then in_chan[i] := in_chan[i+1]; end;
  end;
  in_n := in_n - 1;
  undefine in_chan[in_n];
end;

procedure pop_cmdq();
begin
  for i := 0 to CMD_DEPTH-1 do
    if i + 1 < cmdq_n then cmdq[i] := cmdq[i+1]; end;
  end;
  cmdq_n := cmdq_n - 1;
  undefine cmdq[cmdq_n];
end;

procedure pop_itq();
begin
  for i := 0 to ITAGS-1 do
    if i + 1 < itq_n then
      itq[i] := itq[i+1];
      jobs_before[i] := jobs_before[i+1];
    end;
  end;
  itq_n := itq_n - 1;
  undefine itq[itq_n];
  jobs_before[itq_n] := 0;
end;

procedure remove_rsp(index : 0..RSP_DEPTH-1);
begin
  for i := 0 to RSP_DEPTH-1 do
    if i >= index & i + 1 < rsp_n then rsp[i] := rsp[i+1]; end;
  end;
  rsp_n := rsp_n - 1;
  undefine rsp[rsp_n];
end;

procedure push_rsp(page : Page; ver : Ver; mine : boolean);
begin
  rsp[rsp_n].page := page;
  rsp[rsp_n].ver := ver;
  rsp[rsp_n].marked := false;
  rsp[rsp_n].mine := mine;
  rsp_n := rsp_n + 1;
end;

-- ----------------------------------------------------------------------------
-- Predicates
-- ----------------------------------------------------------------------------

function held(page : Page; ver : Ver) : boolean;
begin
  if cache[page][ver] then return true; end;
  for i := 0 to CMD_DEPTH-1 do
    if i < cmdq_n then
      if !cmdq[i].is_inv & cmdq[i].covers[page] then
        if cmdq[i].ver[page] = ver then return true; end;
      end;
    end;
  end;
  for i := 0 to JOB_DEPTH-1 do
    if i < jobs_n then
      if jobs[i].page = page & jobs[i].ver = ver then return true; end;
    end;
  end;
  for i := 0 to RSP_DEPTH-1 do
    if i < rsp_n then
      if rsp[i].page = page & rsp[i].ver = ver then return true; end;
    end;
  end;
  return false;
end;

function free_slot_for(page : Page) : boolean;
begin
  return !exists s : Slot do slot[s].valid & slot[s].page = page endexists;
end;

function other_page(page : Page) : Page;
begin
  return (page + 1) % PAGES;
end;

-- Version in force at the miss table. An Invalidate Request that it has not
-- finished parsing still leaves the old translation valid.
function seen_ver(page : Page) : Ver;
begin
  if in_n > 0 & in_chan[0].kind = INV_REQ then
    if in_chan[0].covers[page] & host_itag[in_chan[0].itag] then
      if host_itag_map[in_chan[0].itag] then
        if host_itag_pg[in_chan[0].itag] = page then return host_cur[page] - 1; end;
      end;
    end;
  end;
  return host_cur[page];
end;

function waits_on_slot(page : Page) : boolean;
begin
  return exists s : Slot do slot[s].valid & slot[s].page = page & slot[s].waiter endexists;
end;

function jobs_for(page : Page) : 0..JOB_DEPTH;
var n : 0..JOB_DEPTH;
begin
  n := 0;
  for i := 0 to JOB_DEPTH-1 do
    if i < jobs_n then
      if jobs[i].mine & jobs[i].page = page then n := n + 1; end;
    end;
  end;
  return n;
end;

function rsp_for(page : Page) : 0..RSP_DEPTH;
var n : 0..RSP_DEPTH;
begin
  n := 0;
  for i := 0 to RSP_DEPTH-1 do
    if i < rsp_n then
      if rsp[i].mine & rsp[i].page = page then n := n + 1; end;
    end;
  end;
  return n;
end;

-- answer carried for the request of a page, in a job or a response
function answer_ver(page : Page) : Ver;
begin
  for i := 0 to JOB_DEPTH-1 do
    if i < jobs_n then
      if jobs[i].mine & jobs[i].page = page then return jobs[i].ver; end;
    end;
  end;
  for i := 0 to RSP_DEPTH-1 do
    if i < rsp_n then
      if rsp[i].mine & rsp[i].page = page then return rsp[i].ver; end;
    end;
  end;
  return MAX_VER;
end;

function invalidation_ready() : boolean;
begin
  if itq_n = 0 then return false; end;
  if itq_reset_n > 0 then return true; end;
  return done_n > 0 & jobs_before[0] = 0;
end;

function drained() : boolean;
begin
  return !exists i : 0..RSP_DEPTH-1 do i < rsp_n & rsp[i].marked endexists;
end;

function inv_cpl_ready() : boolean;
begin
  return invalidation_ready() & draining & drained() &
         !(out_reg_valid & out_reg.kind = INV_CPL);
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for p : Page do
    host_cur[p] := 0;
    host_pending[p] := false;
    for v : Ver do cache[p][v] := false; end;
    floor[p] := 0;
  end;
  for e : Epoch do
    for s : Slot do
      host_tag[e][s].held := false;
      undefine host_tag[e][s].page;
      undefine host_tag[e][s].covers;
      undefine host_tag[e][s].ver;
    end;
  end;
  for i : Itag do
    host_itag[i] := false;
    undefine host_itag_pg[i];
    undefine host_itag_map[i];
  end;
  undefine host_order;
  host_order_n := 0;
  undefine out_chan;
  out_n := 0;
  undefine in_chan;
  in_n := 0;

  epoch := 0;
  for s : Slot do
    orphan[s] := false;
    slot[s].valid := false;
    undefine slot[s].page;
    undefine slot[s].stale;
    undefine slot[s].nofill;
    undefine slot[s].queued;
    undefine slot[s].sent;
    undefine slot[s].waiter;
  end;
  undefine itq;
  itq_n := 0;
  itq_reset_n := 0;
  parser := P_IDLE;
  undefine out_reg;
  out_reg_valid := false;
  undefine cmdq;
  cmdq_n := 0;
  undefine jobs;
  jobs_n := 0;
  for i := 0 to ITAGS-1 do jobs_before[i] := 0; end;
  done_n := 0;
  draining := false;
  undefine rsp;
  rsp_n := 0;
  for p : Page do
    req[p] := R_IDLE;
    undefine req_min[p];
  end;
  undefine req_oldest;
end;

-- ----------------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------------

ruleset whole_region : boolean do
  rule "host receives Translation Request"
    out_n > 0 & out_chan[0].kind = TRANS_REQ
  ==>
  var e : Epoch; s : Slot; page : Page;
  begin
    e := out_chan[0].epoch;
    s := out_chan[0].slot;
    page := out_chan[0].page;
    assert !host_tag[e][s].held "Translation Request for a tag already outstanding";
    host_tag[e][s].held := true;
    host_tag[e][s].page := page;
    for p : Page do
      host_tag[e][s].covers[p] := whole_region | p = page;
      if whole_region | p = page then host_tag[e][s].ver[p] := host_cur[p]; end;
    end;
    pop_out_chan();
  end;
end;

rule "host receives Invalidate Completion"
  out_n > 0 & out_chan[0].kind = INV_CPL
==>
var i : Itag;
begin
  i := out_chan[0].itag;
  assert host_itag[i] "Invalidate Completion for an ITag not outstanding";
  assert host_order_n > 0 & host_order[0] = i "Invalidate Completion out of order";
  host_itag[i] := false;
  if host_itag_map[i] then host_pending[host_itag_pg[i]] := false; end;
  undefine host_itag_pg[i];
  undefine host_itag_map[i];
  for k := 0 to ITAGS-1 do
    if k + 1 < host_order_n then host_order[k] := host_order[k+1]; end;
  end;
  host_order_n := host_order_n - 1;
  undefine host_order[host_order_n];
  pop_out_chan();
end;

ruleset e : Epoch; s : Slot do
  rule "host sends Translation Completion"
    host_tag[e][s].held & in_n < CHAN_DEPTH
  ==>
  begin
    in_chan[in_n].kind := TRANS_CPL;
    in_chan[in_n].epoch := e;
    in_chan[in_n].slot := s;
    in_chan[in_n].covers := host_tag[e][s].covers;
    in_chan[in_n].ver := host_tag[e][s].ver;
    in_n := in_n + 1;
    host_tag[e][s].held := false;
    undefine host_tag[e][s].page;
    undefine host_tag[e][s].covers;
    undefine host_tag[e][s].ver;
  end;
end;

ruleset page : Page; i : Itag; whole_region : boolean; remap : boolean do
  rule "host sends Invalidate Request"
    !host_itag[i] & in_n < CHAN_DEPTH &
    (!remap | (page = REMAP_PAGE & !host_pending[page] & host_cur[page] < MAX_VER))
  ==>
  begin
    if remap then
      host_cur[page] := host_cur[page] + 1;
      host_pending[page] := true;
      host_itag_pg[i] := page;
    end;
    host_itag[i] := true;
    host_itag_map[i] := remap;
    host_order[host_order_n] := i;
    host_order_n := host_order_n + 1;
    in_chan[in_n].kind := INV_REQ;
    in_chan[in_n].itag := i;
    for p : Page do in_chan[in_n].covers[p] := whole_region | p = page; end;
    in_n := in_n + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Client port and slices
-- ----------------------------------------------------------------------------

-- The pool's age order is kept only for the cover below. Each slice takes
-- its request whenever it likes, because requests of one port to different
-- slices may reach the slices and the miss table in either order.
ruleset page : Page do
  rule "port accepts a request"
    req[page] = R_IDLE
  ==>
  begin
    req[page] := R_POOL;
    if req[other_page(page)] != R_IDLE then req_oldest := other_page(page); end;
  end;
end;

ruleset page : Page; ver : Ver do
  rule "slice takes the request and hits"
    req[page] = R_POOL & cache[page][ver] & rsp_n < RSP_DEPTH
  ==>
  begin
    push_rsp(page, ver, true);
    req[page] := R_RSP;
  end;

  rule "another port's lookup hits"
    cache[page][ver] & rsp_n < RSP_DEPTH
  ==>
  begin
    push_rsp(page, ver, false);
  end;
end;

-- One job stands for the whole chain of a slot
ruleset page : Page; s : Slot do
  rule "another port's lookup misses and opens a slot"
    (forall v : Ver do !cache[page][v] endforall) &
    free_slot_for(page) & !slot[s].valid & !orphan[s]
  ==>
  begin
    slot[s].valid := true;
    slot[s].page := page;
    slot[s].stale := false;
    slot[s].nofill := false;
    slot[s].queued := true;
    slot[s].sent := false;
    slot[s].waiter := false;
  end;

  rule "slice takes the request, misses and opens a slot"
    req[page] = R_POOL &
    (forall v : Ver do !cache[page][v] endforall) &
    free_slot_for(page) & !slot[s].valid & !orphan[s]
  ==>
  begin
    slot[s].valid := true;
    slot[s].page := page;
    slot[s].stale := false;
    slot[s].nofill := false;
    slot[s].queued := true;
    slot[s].sent := false;
    slot[s].waiter := true;
    req[page] := R_SLOT;
    req_min[page] := seen_ver(page);
  end;

  rule "slice takes the request, misses and joins the slot"
    req[page] = R_POOL &
    (forall v : Ver do !cache[page][v] endforall) &
    slot[s].valid & slot[s].page = page
  ==>
  begin
    slot[s].waiter := true;
    req[page] := R_SLOT;
    req_min[page] := seen_ver(page);
  end;
end;

rule "slice applies a fill"
  cmdq_n > 0 & !cmdq[0].is_inv
==>
begin
  for p : Page do
    if cmdq[0].covers[p] then cache[p][cmdq[0].ver[p]] := true; end;
  end;
  pop_cmdq();
end;

rule "slice applies an invalidation"
  cmdq_n > 0 & cmdq[0].is_inv
==>
begin
  for p : Page do
    if cmdq[0].covers[p] then
      for v : Ver do cache[p][v] := false; end;
    end;
  end;
  done_n := done_n + 1;
  pop_cmdq();
end;

-- ----------------------------------------------------------------------------
-- Answer engine and response path
-- ----------------------------------------------------------------------------

rule "answer engine answers one waiter"
  jobs_n > 0 & rsp_n < RSP_DEPTH
==>
begin
  push_rsp(jobs[0].page, jobs[0].ver, jobs[0].mine);
  if jobs[0].mine then req[jobs[0].page] := R_RSP; end;
  if jobs_n > 1 then
    for i := 0 to JOB_DEPTH-1 do
      if i + 1 < jobs_n then jobs[i] := jobs[i+1]; end;
    end;
  end;
  jobs_n := jobs_n - 1;
  undefine jobs[jobs_n];
  for i := 0 to ITAGS-1 do
    if jobs_before[i] > 0 then jobs_before[i] := jobs_before[i] - 1; end;
  end;
end;

ruleset index : 0..RSP_DEPTH-1 do
  rule "client port takes a response"
    index < rsp_n
  ==>
  begin
    assert rsp[index].ver >= floor[rsp[index].page] "response carries an invalidated translation";
    if rsp[index].mine then
      req[rsp[index].page] := R_IDLE;
      undefine req_min[rsp[index].page];
      undefine req_oldest;
    end;
    remove_rsp(index);
  end;
end;

-- ----------------------------------------------------------------------------
-- Parser and ordering
-- ----------------------------------------------------------------------------

rule "parser takes a Translation Completion header"
  parser = P_IDLE & in_n > 0 & in_chan[0].kind = TRANS_CPL
==>
begin
  -- Test and clear the orphan bit on the header beat. Clearing it at the last
  -- beat loses the slot when a second core reset cuts the message.
  if orphan[in_chan[0].slot] then
    orphan[in_chan[0].slot] := false;
    parser := P_DISCARD;
  else
    parser := P_TRANS_CPL;
  end;
end;

rule "parser takes an Invalidate Request header"
  parser = P_IDLE & in_n > 0 & in_chan[0].kind = INV_REQ & itq_n < ITAGS
==>
begin
  itq[itq_n] := in_chan[0].itag;
  itq_n := itq_n + 1;
  parser := P_INV_REQ;
end;

rule "parser discards a message cut by reset"
  parser = P_DISCARD & in_n > 0
==>
begin
  pop_in_chan();
  parser := P_IDLE;
end;

rule "parser completes a Translation Completion"
  parser = P_TRANS_CPL & jobs_n < JOB_DEPTH & cmdq_n < CMD_DEPTH
==>
var e : Epoch; s : Slot; page : Page;
begin
  e := in_chan[0].epoch;
  s := in_chan[0].slot;
  assert e = epoch & slot[s].valid "completion for no live slot";
  assert slot[s].sent "completion for a request not sent";
  page := slot[s].page;
  if slot[s].stale then
    slot[s].stale := false;
    slot[s].sent := false;
    slot[s].queued := true;
  else
    jobs[jobs_n].page := page;
    jobs[jobs_n].ver := in_chan[0].ver[page];
    jobs[jobs_n].mine := slot[s].waiter;
    jobs_n := jobs_n + 1;
    if slot[s].waiter then req[page] := R_JOB; end;
    if !slot[s].nofill then
      cmdq[cmdq_n].is_inv := false;
      cmdq[cmdq_n].covers := in_chan[0].covers;
      cmdq[cmdq_n].ver := in_chan[0].ver;
      cmdq_n := cmdq_n + 1;
    end;
    slot[s].valid := false;
    undefine slot[s].page;
    undefine slot[s].stale;
    undefine slot[s].nofill;
    undefine slot[s].queued;
    undefine slot[s].sent;
    undefine slot[s].waiter;
  end;
  pop_in_chan();
  parser := P_IDLE;
end;

rule "parser completes an Invalidate Request"
  parser = P_INV_REQ & cmdq_n < CMD_DEPTH
==>
begin
  for s : Slot do
    if slot[s].valid then
      if in_chan[0].covers[slot[s].page] then
        slot[s].stale := true;
      else
        slot[s].nofill := true;
      end;
    end;
  end;
  jobs_before[itq_n - 1] := jobs_n;
  cmdq[cmdq_n].is_inv := true;
  cmdq[cmdq_n].covers := in_chan[0].covers;
  cmdq_n := cmdq_n + 1;
  pop_in_chan();
  parser := P_IDLE;
end;

rule "ordering snapshots the response path"
  invalidation_ready() & !draining
==>
begin
  for i := 0 to RSP_DEPTH-1 do
    if i < rsp_n then rsp[i].marked := true; end;
  end;
  draining := true;
end;

rule "ordering loads an Invalidate Completion"
  inv_cpl_ready() & !out_reg_valid
==>
begin
  out_reg.kind := INV_CPL;
  out_reg.itag := itq[0];
  out_reg_valid := true;
end;

ruleset s : Slot do
  rule "builder loads a Translation Request"
    slot[s].valid & slot[s].queued & !out_reg_valid & !inv_cpl_ready()
  ==>
  begin
    out_reg.kind := TRANS_REQ;
    out_reg.epoch := epoch;
    out_reg.slot := s;
    out_reg.page := slot[s].page;
    out_reg_valid := true;
    slot[s].queued := false;
  end;
end;

-- The ITag leaves its queue only when the Invalidate Completion transfers,
-- because a core reset drops ats_out_valid and the completion must be resent.
rule "ats_out transfer"
  out_reg_valid & out_n < CHAN_DEPTH
==>
begin
  if out_reg.kind = TRANS_REQ then
    slot[out_reg.slot].sent := true;
  else
    if host_itag_map[out_reg.itag] then
      floor[host_itag_pg[out_reg.itag]] := host_cur[host_itag_pg[out_reg.itag]];
    end;
    if itq_reset_n > 0 then
      itq_reset_n := itq_reset_n - 1;
    else
      done_n := done_n - 1;
    end;
    pop_itq();
    draining := false;
  end;
  out_chan[out_n] := out_reg;
  out_n := out_n + 1;
  undefine out_reg;
  out_reg_valid := false;
end;

-- ----------------------------------------------------------------------------
-- Core-only reset
-- ----------------------------------------------------------------------------

rule "core reset"
  true
==>
begin
  -- Orphan only a request that reached the host and whose completion header
  -- has not been taken. Any other slot would never see a completion.
  for s : Slot do
    if slot[s].valid then
      if slot[s].sent & !(parser = P_TRANS_CPL & in_chan[0].slot = s) then
        orphan[s] := true;
      end;
    end;
    slot[s].valid := false;
    undefine slot[s].page;
    undefine slot[s].stale;
    undefine slot[s].nofill;
    undefine slot[s].queued;
    undefine slot[s].sent;
    undefine slot[s].waiter;
  end;
  epoch := 1 - epoch;
  if parser != P_IDLE then parser := P_DISCARD; end;
  itq_reset_n := itq_n;
  for i := 0 to ITAGS-1 do jobs_before[i] := 0; end;
  undefine out_reg;
  out_reg_valid := false;
  for p : Page do
    for v : Ver do cache[p][v] := false; end;
  end;
  undefine cmdq;
  cmdq_n := 0;
  undefine jobs;
  jobs_n := 0;
  done_n := 0;
  draining := false;
  undefine rsp;
  rsp_n := 0;
  for p : Page do
    req[p] := R_IDLE;
    undefine req_min[p];
  end;
  undefine req_oldest;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "ownership: only the current or an invalidating translation is held"
  forall p : Page do forall v : Ver do
    held(p, v) -> (v = host_cur[p] | (v + 1 = host_cur[p] & host_pending[p]))
  endforall endforall;

invariant "data: nothing invalidated and completed is held"
  forall p : Page do forall v : Ver do
    held(p, v) -> v >= floor[p]
  endforall endforall;

invariant "order: each request of the port is answered exactly once"
  forall p : Page do
    waits_on_slot(p) = (req[p] = R_SLOT) &
    jobs_for(p) = (req[p] = R_JOB ? 1 : 0) &
    rsp_for(p) = (req[p] = R_RSP ? 1 : 0)
  endforall;

invariant "order: a miss is answered from a completion no older than the miss"
  forall p : Page do
    (!isundefined(req_min[p]) & (req[p] = R_JOB | req[p] = R_RSP)) ->
      answer_ver(p) >= req_min[p]
  endforall;

cover "a request reaches the miss table before an older one of its port"
  exists p : Page do
    req[p] = R_SLOT & req[other_page(p)] = R_POOL &
    !isundefined(req_oldest) & req_oldest = other_page(p)
  endexists;

liveness "every request and invalidation can complete"
  out_n = 0 & in_n = 0 & !out_reg_valid & itq_n = 0 & cmdq_n = 0 & jobs_n = 0 &
  rsp_n = 0 & parser = P_IDLE & (forall p : Page do req[p] = R_IDLE endforall) &
  (forall i : Itag do !host_itag[i] endforall) &
  (forall s : Slot do !slot[s].valid & !orphan[s] endforall) &
  (forall e : Epoch do forall s : Slot do !host_tag[e][s].held endforall endforall);
