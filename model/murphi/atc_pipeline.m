-- ============================================================================
-- atc_pipeline.m
-- Slice array pipeline, fill engine and drain, cycle by cycle
-- ============================================================================

const
  WAYS        : 2;
  WALK_ROWS   : 2;
  FILL_DEPTH  : 2;
  WAIT_LIMIT  : 2;
  RSP_DEPTH   : 3;
  MISS_DEPTH  : 3;
  MAX_VER     : 1;
  REMAP_PAGE  : 1;

  -- a head waits at most WAIT_LIMIT cycles, plus the cycle that starts its read
  START_BOUND : WAIT_LIMIT + 1;

type
  Page     : 0..2;
  Ver      : 0..MAX_VER;
  Way      : 0..WAYS-1;
  Row      : 0..WALK_ROWS-1;
  Seq      : 0..FILL_DEPTH;
  Ahead    : 0..3;   -- older lookups still in the slice

  Entry : record
    valid : boolean;
    first : Page;
    last  : Page;
    ver   : Ver;
  end;

  Command : record
    is_inv : boolean;
    first  : Page;
    last   : Page;
    ver    : Ver;
    walk   : boolean;
    remap  : boolean;
    seq    : Seq;
  end;

  StageKind : enum { S_NONE, S_LOOKUP, S_READ, S_WRITE, S_TOKEN };
  Stage : record
    kind  : StageKind;
    page  : Page;
    hit   : boolean;
    ver   : Ver;
    ahead : Ahead;
  end;

  Response : record
    page   : Page;
    ver    : Ver;
    marked : boolean;
  end;

  EngineStep : enum { E_IDLE, E_GAP, E_WRITE, E_PAUSE };

  -- environment choice for one cycle
  CmdChoice : enum { C_NONE, C_FILL_MID, C_FILL_LOW, C_FILL_ALL, C_INV_MID, C_INV_ALL };

var
  -- host and top
  host_cur     : Ver;
  host_pending : boolean;
  floor        : 0..MAX_VER+1;
  inv_open     : boolean;
  inv_remap    : boolean;
  inv_done     : boolean;
  draining     : boolean;
  rsp_q        : array [0..RSP_DEPTH-1] of Response;
  rsp_q_n      : 0..RSP_DEPTH;
  egress       : Response;
  egress_valid : boolean;
  miss_q_n     : 0..MISS_DEPTH;

  -- slice
  way          : array [Way] of Entry;
  lookup_q     : Page;
  lookup_ahead : Ahead;
  lookup_valid : boolean;
  rsp_credit   : 0..RSP_DEPTH;
  miss_credit  : 0..MISS_DEPTH;
  addr_stage   : Stage;
  hit_stage    : Stage;
  rsp_stage    : Stage;
  fifo         : array [0..FILL_DEPTH-1] of Command;
  fifo_n       : 0..FILL_DEPTH;
  head_wait    : 0..START_BOUND;
  step         : EngineStep;
  walk_row     : Row;
  victim       : Way;
  arrive_seq   : Seq;
  apply_seq    : Seq;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function covers_page(first : Page; last : Page; page : Page) : boolean;
begin
  return first <= page & page <= last;
end;

function entry_holds(e : Entry; ver : Ver) : boolean;
begin
  if !e.valid then return false; end;
  if !covers_page(e.first, e.last, REMAP_PAGE) then return false; end;
  return e.ver = ver;
end;

function stage_holds(s : Stage; ver : Ver) : boolean;
begin
  if s.kind != S_LOOKUP then return false; end;
  if !s.hit | s.page != REMAP_PAGE then return false; end;
  return s.ver = ver;
end;

function response_holds(valid : boolean; r : Response; ver : Ver) : boolean;
begin
  if !valid then return false; end;
  if r.page != REMAP_PAGE then return false; end;
  return r.ver = ver;
end;

function held(ver : Ver) : boolean;
begin
  for w : Way do
    if entry_holds(way[w], ver) then return true; end;
  end;
  return stage_holds(hit_stage, ver) | stage_holds(rsp_stage, ver) |
         response_holds(egress_valid, egress, ver) |
         exists i : 0..RSP_DEPTH-1 do i < rsp_q_n & response_holds(true, rsp_q[i], ver) endexists;
end;

function lookups_in_stages() : Ahead;
var n : Ahead;
begin
  n := 0;
  if addr_stage.kind = S_LOOKUP then n := n + 1; end;
  if hit_stage.kind = S_LOOKUP then n := n + 1; end;
  if rsp_stage.kind = S_LOOKUP then n := n + 1; end;
  return n;
end;

procedure lookup_leaves(var s : Stage);
begin
  if s.kind = S_LOOKUP & s.ahead > 0 then s.ahead := s.ahead - 1; end;
end;

function lookup_can_issue() : boolean;
begin
  return lookup_valid & rsp_credit > 0 & miss_credit > 0;
end;

function engine_priority() : boolean;
begin
  if fifo_n = 0 then return false; end;
  return fifo_n > FILL_DEPTH / 2 | fifo[0].is_inv | head_wait >= WAIT_LIMIT;
end;

function is_inv_choice(c : CmdChoice) : boolean;
begin
  return c = C_INV_MID | c = C_INV_ALL;
end;

procedure clear_entry(var e : Entry);
begin
  e.valid := false;
  undefine e.first;
  undefine e.last;
  undefine e.ver;
end;

procedure set_entry(var e : Entry; first : Page; last : Page; ver : Ver);
begin
  e.valid := true;
  e.first := first;
  e.last := last;
  if covers_page(first, last, REMAP_PAGE) then e.ver := ver; else undefine e.ver; end;
end;

procedure pop_fifo();
begin
  for i := 0 to FILL_DEPTH-1 do
    if i + 1 < fifo_n then fifo[i] := fifo[i+1]; end;
  end;
  fifo_n := fifo_n - 1;
  undefine fifo[fifo_n];
  head_wait := 0;
end;

-- ----------------------------------------------------------------------------
-- Fill engine write cycle
-- ----------------------------------------------------------------------------

procedure apply_fill(c : Command);
var target : 0..WAYS;
    merged : boolean;
    first : Page; last : Page; ver : Ver;
begin
  -- covered: drop
  for w : Way do
    if way[w].valid then
      if way[w].first <= c.first & c.last <= way[w].last then return; end;
    end;
  end;

  -- merge with an adjacent run, lowest way first
  merged := false;
  for w : Way do
    if !merged & way[w].valid then
      if way[w].last + 1 = c.first | c.last + 1 = way[w].first then
        first := way[w].first;
        last := way[w].last;
        if c.first < first then first := c.first; end;
        if c.last > last then last := c.last; end;
        if covers_page(c.first, c.last, REMAP_PAGE) then
          ver := c.ver;
        else
          ver := way[w].ver;
        end;
        set_entry(way[w], first, last, ver);
        merged := true;
      end;
    end;
  end;
  if merged then return; end;

  -- install in a free way, else replace the round-robin victim
  target := WAYS;
  for w : Way do
    if target = WAYS & !way[w].valid then target := w; end;
  end;
  if target = WAYS then
    target := victim;
    victim := (victim + 1) % WAYS;
  end;
  if covers_page(c.first, c.last, REMAP_PAGE) then
    set_entry(way[target], c.first, c.last, c.ver);
  else
    set_entry(way[target], c.first, c.last, 0);
  end;
end;

procedure apply_invalidation(c : Command; row : Row);
var cut : array [Way] of boolean;
    old : array [Way] of Entry;
    partner : Way;
begin
  old := way;
  for w : Way do
    cut[w] := false;
    if (!c.walk | w = row) & old[w].valid then
      cut[w] := old[w].first <= c.last & c.first <= old[w].last;
    end;
  end;
  for w : Way do
    if cut[w] then
      partner := (w + 1) % WAYS;
      if old[w].first < c.first then
        set_entry(way[w], old[w].first, c.first - 1, old[w].ver);
        if old[w].last > c.last & !c.walk & !cut[partner] then
          set_entry(way[partner], c.last + 1, old[w].last, old[w].ver);
        end;
      elsif old[w].last > c.last then
        set_entry(way[w], c.last + 1, old[w].last, old[w].ver);
      else
        clear_entry(way[w]);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  host_cur := 0;
  host_pending := false;
  floor := 0;
  inv_open := false;
  inv_remap := false;
  inv_done := false;
  draining := false;
  undefine rsp_q;
  rsp_q_n := 0;
  undefine egress;
  egress_valid := false;
  miss_q_n := 0;
  for w : Way do clear_entry(way[w]); end;
  undefine lookup_q;
  undefine lookup_ahead;
  lookup_valid := false;
  rsp_credit := RSP_DEPTH;
  miss_credit := MISS_DEPTH;
  undefine addr_stage;
  addr_stage.kind := S_NONE;
  undefine hit_stage;
  hit_stage.kind := S_NONE;
  undefine rsp_stage;
  rsp_stage.kind := S_NONE;
  undefine fifo;
  fifo_n := 0;
  head_wait := 0;
  step := E_IDLE;
  walk_row := 0;
  victim := 0;
  arrive_seq := 0;
  apply_seq := 0;
end;

-- ----------------------------------------------------------------------------
-- One core_clk edge
-- ----------------------------------------------------------------------------

ruleset lookup_in : boolean; cmd_in : CmdChoice; top_ready : boolean do
  rule "clock"
    (cmd_in = C_NONE | fifo_n < FILL_DEPTH) &
    (is_inv_choice(cmd_in) -> !inv_open)
  ==>
  var next_addr : Stage;
      next_hit  : Stage;
      issued    : boolean;
      hit_way   : 0..WAYS;
      c         : Command;
  begin
    -- response stage outputs
    if rsp_stage.kind = S_LOOKUP then
      if rsp_stage.hit then
        assert rsp_q_n < RSP_DEPTH "response queue overrun";
        rsp_q[rsp_q_n].page := rsp_stage.page;
        rsp_q[rsp_q_n].ver := rsp_stage.ver;
        rsp_q[rsp_q_n].marked := false;
        rsp_q_n := rsp_q_n + 1;
        miss_credit := miss_credit + 1;
      else
        assert miss_q_n < MISS_DEPTH "miss queue overrun";
        miss_q_n := miss_q_n + 1;
        rsp_credit := rsp_credit + 1;
      end;
    elsif rsp_stage.kind = S_TOKEN then
      assert inv_open & !inv_done "inv_done without an invalidation";
      inv_done := true;
    end;
    if rsp_stage.kind = S_LOOKUP then
      lookup_leaves(hit_stage);
      lookup_leaves(addr_stage);
      if lookup_valid & lookup_ahead > 0 then lookup_ahead := lookup_ahead - 1; end;
    end;

    -- hit stage to response stage
    rsp_stage := hit_stage;

    -- array cycle: read and compare, or the fill engine's write
    undefine next_hit;
    next_hit.kind := S_NONE;
    if addr_stage.kind = S_LOOKUP then
      hit_way := WAYS;
      for w : Way do
        if hit_way = WAYS & way[w].valid then
          if covers_page(way[w].first, way[w].last, addr_stage.page) then hit_way := w; end;
        end;
      end;
      next_hit.kind := S_LOOKUP;
      next_hit.page := addr_stage.page;
      next_hit.ahead := addr_stage.ahead;
      next_hit.hit := hit_way < WAYS;
      if hit_way < WAYS & addr_stage.page = REMAP_PAGE then
        next_hit.ver := way[hit_way].ver;
      elsif hit_way < WAYS then
        next_hit.ver := 0;
      end;
    elsif addr_stage.kind = S_WRITE then
      c := fifo[0];
      if c.is_inv then
        apply_invalidation(c, walk_row);
      else
        apply_fill(c);
      end;
      if c.is_inv & c.walk & walk_row < WALK_ROWS - 1 then
        walk_row := walk_row + 1;
      else
        assert c.seq = apply_seq "fill or invalidation applied out of arrival order";
        apply_seq := (apply_seq + 1) % (FILL_DEPTH + 1);
        if c.is_inv then next_hit.kind := S_TOKEN; end;
        walk_row := 0;
        pop_fifo();
      end;
    end;
    hit_stage := next_hit;

    -- array arbitration for the next cycle
    undefine next_addr;
    next_addr.kind := S_NONE;
    issued := false;
    if step = E_GAP then
      step := E_WRITE;
      issued := lookup_can_issue();
    elsif step = E_WRITE then
      next_addr.kind := S_WRITE;
      if fifo[0].is_inv & fifo[0].walk & walk_row < WALK_ROWS - 1 then
        step := E_PAUSE;
      else
        step := E_IDLE;
      end;
    elsif step = E_PAUSE & lookup_can_issue() then
      issued := true;
      step := E_IDLE;
    elsif fifo_n > 0 & (engine_priority() | !lookup_can_issue()) then
      next_addr.kind := S_READ;
      step := E_GAP;
    else
      step := E_IDLE;
      issued := lookup_can_issue();
      if fifo_n > 0 & head_wait < START_BOUND then head_wait := head_wait + 1; end;
    end;
    if issued then
      next_addr.kind := S_LOOKUP;
      next_addr.page := lookup_q;
      next_addr.ahead := lookup_ahead;
      rsp_credit := rsp_credit - 1;
      miss_credit := miss_credit - 1;
      lookup_valid := false;
      undefine lookup_q;
      undefine lookup_ahead;
    end;
    addr_stage := next_addr;

    -- top response path
    if top_ready & egress_valid then
      assert egress.ver >= floor | egress.page != REMAP_PAGE "client got an invalidated translation";
      egress_valid := false;
      undefine egress;
    end;
    if rsp_q_n > 0 & !egress_valid then
      egress := rsp_q[0];
      egress_valid := true;
      for i := 0 to RSP_DEPTH-1 do
        if i + 1 < rsp_q_n then rsp_q[i] := rsp_q[i+1]; end;
      end;
      rsp_q_n := rsp_q_n - 1;
      undefine rsp_q[rsp_q_n];
      rsp_credit := rsp_credit + 1;
    end;
    if top_ready & miss_q_n > 0 then
      miss_q_n := miss_q_n - 1;
      miss_credit := miss_credit + 1;
    end;

    -- Invalidate Completion sequencing
    if inv_open & inv_done & !draining then
      draining := true;
      for i := 0 to RSP_DEPTH-1 do
        if i < rsp_q_n then rsp_q[i].marked := true; end;
      end;
      if egress_valid then egress.marked := true; end;
    elsif draining & !(rsp_q_n > 0 & rsp_q[0].marked) & !(egress_valid & egress.marked) then
      if inv_remap then
        floor := host_cur;
        host_pending := false;
      end;
      inv_open := false;
      inv_done := false;
      draining := false;
      inv_remap := false;
    end;

    -- The crossbar gives the slice each port's oldest request for it, so
    -- one port's lookups here keep request order. Its requests to the other
    -- slices are not modelled. They reach the miss table in any order against
    -- these misses, which the free drain of the miss queue stands for.
    if lookup_in & !lookup_valid then
      lookup_q := REMAP_PAGE;
      lookup_ahead := lookups_in_stages();
      lookup_valid := true;
    end;

    -- new fill or invalidation
    if cmd_in != C_NONE then
      undefine c;
      c.seq := arrive_seq;
      arrive_seq := (arrive_seq + 1) % (FILL_DEPTH + 1);
      c.is_inv := is_inv_choice(cmd_in);
      c.walk := cmd_in = C_INV_ALL;
      c.remap := host_cur < MAX_VER;
      if c.is_inv then
        c.first := 0;
        c.last := 2;
        if !c.walk then
          c.first := REMAP_PAGE;
          c.last := REMAP_PAGE;
        end;
        inv_open := true;
        inv_remap := c.remap;
        if c.remap then
          host_cur := host_cur + 1;
          host_pending := true;
        end;
        undefine c.ver;
      else
        c.walk := false;
        c.remap := false;
        if cmd_in = C_FILL_MID then c.first := 1; c.last := 1; end;
        if cmd_in = C_FILL_LOW then c.first := 0; c.last := 0; end;
        if cmd_in = C_FILL_ALL then c.first := 0; c.last := 2; end;
        if covers_page(c.first, c.last, REMAP_PAGE) then c.ver := host_cur; end;
      end;
      fifo[fifo_n] := c;
      fifo_n := fifo_n + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "ownership: only the current or an invalidating translation is held"
  forall v : Ver do
    held(v) -> (v = host_cur | (v + 1 = host_cur & host_pending))
  endforall;

invariant "data: nothing invalidated and completed is held"
  forall v : Ver do held(v) -> v >= floor endforall;

invariant "starvation: the fill engine head starts within the wait limit"
  head_wait <= WAIT_LIMIT;

invariant "order: lookups leave the slice in the order they entered"
  rsp_stage.kind = S_LOOKUP -> rsp_stage.ahead = 0;

invariant "credits balance"
  rsp_credit + rsp_q_n <= RSP_DEPTH &
  miss_credit + miss_q_n <= MISS_DEPTH;

liveness "slice and top can drain"
  fifo_n = 0 & !inv_open & !lookup_valid & rsp_q_n = 0 & !egress_valid & miss_q_n = 0 &
  addr_stage.kind = S_NONE & hit_stage.kind = S_NONE & rsp_stage.kind = S_NONE;
