-- one set of the cache and its L2, message by message

const
  WAYS: 2;
  LINES: 3;
  MSHRS: 2;
  WB_LINES: 2;
  RF_CREDITS: 2;
  WB_CREDITS: 2;
  RESETS: 1;

  -- each fix can be switched off to show the failure it prevents
  FIX_UPGRADE_VICTIM: true;
  FIX_UPGRADE_OWNED: true;
  FIX_ALLOC_COUNT: true;
  FIX_WB_RESERVE: true;
  FIX_WB_HOLD: true;
  FIX_LINK_DROP: true;

  -- version carried by a beat when L2 no longer holds the line
  GARBAGE: 2;

type
  way_t: scalarset(WAYS);
  line_t: scalarset(LINES);
  mshr_t: scalarset(MSHRS);
  wb_t: scalarset(WB_LINES);
  version_t: 0..GARBAGE;
  rf_count_t: 0..RF_CREDITS;
  wb_count_t: 0..WB_CREDITS;
  beats_t: 0..2;

  state_t: enum { I, S, E, O, M };
  grant_t: enum { G_S, G_E, G_O, G_M };
  kind_t: enum { SHARED, UNIQUE, UPGRADE };
  evict_t: enum { EVICT_NONE, EVICT_PENDING, EVICT_DONE };
  link_t: enum { UP, DOWN };

  data_t: record
    line: line_t;
    version: version_t;
  end;

  way_entry_t: record
    state: state_t;
    line: line_t;
    data: data_t;
  end;

  mshr_entry_t: record
    valid: boolean;
    line: line_t;
    kind: kind_t;
    way: way_t;
    evict: evict_t;
    sent: boolean;
    beats: beats_t;
    grant: grant_t;
    data: data_t;
  end;

  wb_entry_t: record
    valid: boolean;
    line: line_t;
    data: data_t;
    sent: beats_t;
  end;

  l2_request_t: record
    valid: boolean;
    line: line_t;
    kind: kind_t;
  end;

var
  -- cache
  ways: array [way_t] of way_entry_t;
  disabled: array [way_t] of boolean;
  mshrs: array [mshr_t] of mshr_entry_t;
  wb: array [wb_t] of wb_entry_t;
  wb_credits: wb_count_t;
  wb_open: boolean;
  rf_buffered: rf_count_t;
  rf_head: mshr_t;
  rf_expect_beat1: boolean;
  link: link_t;
  resets: 0..RESETS;

  -- L2, which takes messages in the order they leave the cache
  memory: array [line_t] of version_t;
  l2_view: link_t;
  l2_requests: array [mshr_t] of l2_request_t;
  l2_sending: boolean;
  l2_sending_id: mshr_t;
  l2_sending_grant: grant_t;
  l2_sending_data: data_t;
  l2_rf_credits: rf_count_t;
  l2_wb_owed: wb_count_t;
  l2_wb_open: boolean;
  l2_wb_line: line_t;
  l2_wb_data: data_t;

  -- core side
  latest: array [line_t] of version_t;
  quiet: boolean;

-- tables

function present(l: line_t): boolean;
begin
  return exists w: way_t do ways[w].state != I & ways[w].line = l end;
end;

function pending(l: line_t): boolean;
begin
  return exists m: mshr_t do mshrs[m].valid & mshrs[m].line = l end;
end;

function mshr_free(): boolean;
begin
  return exists m: mshr_t do !mshrs[m].valid end;
end;

function in_wb(l: line_t): boolean;
begin
  return exists e: wb_t do wb[e].valid & wb[e].line = l end;
end;

-- a way picked as the victim of a miss is reserved until its refill is written
function reserved(w: way_t): boolean;
begin
  return exists m: mshr_t do
    mshrs[m].valid & mshrs[m].kind != UPGRADE & !isundefined(mshrs[m].way) & mshrs[m].way = w
  end;
end;

function upgrading(w: way_t): boolean;
begin
  return exists m: mshr_t do
    mshrs[m].valid & mshrs[m].kind = UPGRADE & mshrs[m].way = w
  end;
end;

function eligible(w: way_t): boolean;
begin
  return !disabled[w] & !reserved(w) & (!FIX_UPGRADE_VICTIM | !upgrading(w));
end;

function legal_victim(v: way_t): boolean;
begin
  return eligible(v) &
         (ways[v].state = I | !exists w: way_t do eligible(w) & ways[w].state = I end);
end;

function mshr_count(): 0..MSHRS;
var n: 0..MSHRS;
begin
  n := 0;
  for m: mshr_t do
    if mshrs[m].valid then n := n + 1; end;
  end;
  return n;
end;

function enabled_count(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if !disabled[w] then n := n + 1; end;
  end;
  return n;
end;

-- a miss needs a free entry and, with the fix, fewer entries than enabled ways
function may_allocate_miss(): boolean;
begin
  return mshr_free() & (!FIX_ALLOC_COUNT | mshr_count() < enabled_count());
end;

function grant_state(g: grant_t): state_t;
begin
  switch g
    case G_S: return S;
    case G_E: return E;
    case G_O: return O;
  else
    return M;
  end;
end;

procedure clear_mshr(m: mshr_t);
begin
  mshrs[m].valid := false;
  undefine mshrs[m].line;
  undefine mshrs[m].kind;
  undefine mshrs[m].way;
  undefine mshrs[m].evict;
  undefine mshrs[m].sent;
  undefine mshrs[m].beats;
  undefine mshrs[m].grant;
  undefine mshrs[m].data;
end;

procedure open_mshr(m: mshr_t; k: kind_t; l: line_t);
begin
  mshrs[m].valid := true;
  mshrs[m].line := l;
  mshrs[m].kind := k;
  mshrs[m].sent := false;
  mshrs[m].beats := 0;
  mshrs[m].evict := EVICT_NONE;
end;

procedure clear_wb(e: wb_t);
begin
  wb[e].valid := false;
  undefine wb[e].line;
  undefine wb[e].data;
  undefine wb[e].sent;
end;

procedure clear_cache();
begin
  for w: way_t do
    ways[w].state := I;
    undefine ways[w].line;
    undefine ways[w].data;
  end;
  for m: mshr_t do
    clear_mshr(m);
  end;
  for e: wb_t do
    clear_wb(e);
  end;
  wb_open := false;
  rf_buffered := 0;
  undefine rf_head;
  rf_expect_beat1 := false;
end;

procedure clear_l2();
begin
  for m: mshr_t do
    l2_requests[m].valid := false;
    undefine l2_requests[m].line;
    undefine l2_requests[m].kind;
  end;
  l2_sending := false;
  undefine l2_sending_id;
  undefine l2_sending_grant;
  undefine l2_sending_data;
  l2_rf_credits := RF_CREDITS;
  l2_wb_owed := 0;
  l2_wb_open := false;
  undefine l2_wb_line;
  undefine l2_wb_data;
end;

startstate "reset"
begin
  clear_cache();
  clear_l2();
  for w: way_t do
    disabled[w] := false;
  end;
  wb_credits := WB_CREDITS;
  link := UP;
  l2_view := UP;
  resets := 0;
  for l: line_t do
    memory[l] := 0;
    latest[l] := 0;
  end;
  quiet := false;
end;

-- core requests

ruleset l: line_t; w: way_t do
  rule "load hit"
    link = UP & !quiet & ways[w].state != I & ways[w].line = l & !reserved(w)
  ==>
  begin
    assert ways[w].data.line = l & ways[w].data.version = latest[l] "load returns the last store";
  end;

  rule "store hit"
    link = UP & !quiet & (ways[w].state = E | ways[w].state = M) & ways[w].line = l &
    !reserved(w)
  ==>
  begin
    latest[l] := 1 - latest[l];
    ways[w].data.version := latest[l];
    ways[w].state := M;
  end;
end;

ruleset l: line_t; w: way_t; m: mshr_t do
  -- a probe on a line held in S or O upgrades it in its own way
  rule "probe upgrade"
    link = UP & !quiet & (ways[w].state = S | ways[w].state = O) & ways[w].line = l &
    !reserved(w) & !pending(l) & !mshrs[m].valid
  ==>
  begin
    open_mshr(m, UPGRADE, l);
    mshrs[m].way := w;
  end;

  rule "load miss"
    link = UP & !quiet & !present(l) & !pending(l) & !(FIX_WB_HOLD & in_wb(l)) &
    may_allocate_miss() & !mshrs[m].valid & legal_victim(w)
  ==>
  begin
    open_mshr(m, SHARED, l);
    mshrs[m].way := w;
    if ways[w].state != I then
      mshrs[m].evict := EVICT_PENDING;
    end;
  end;

  rule "probe miss"
    link = UP & !quiet & !present(l) & !pending(l) & !(FIX_WB_HOLD & in_wb(l)) &
    may_allocate_miss() & !mshrs[m].valid & legal_victim(w)
  ==>
  begin
    open_mshr(m, UNIQUE, l);
    mshrs[m].way := w;
    if ways[w].state != I then
      mshrs[m].evict := EVICT_PENDING;
    end;
  end;
end;

-- without the allocation rule a miss may find no way; it takes one when its refill arrives
ruleset l: line_t; m: mshr_t do
  rule "load miss with no way left"
    !FIX_ALLOC_COUNT & link = UP & !quiet & !present(l) & !pending(l) &
    !(FIX_WB_HOLD & in_wb(l)) & !mshrs[m].valid & !exists w: way_t do eligible(w) end
  ==>
  begin
    open_mshr(m, SHARED, l);
  end;
end;

ruleset w: way_t do
  rule "way disable"
    !quiet & (disabled[w] | enabled_count() > 1)
  ==>
  begin
    disabled[w] := !disabled[w];
  end;
end;

rule "core quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- a core reset alone is destructive: lines held here are lost
rule "core reset"
  !quiet & resets < RESETS
==>
begin
  resets := resets + 1;
  clear_cache();
  link := DOWN;
end;

-- cache towards L2

ruleset m: mshr_t do
  rule "send request"
    link = UP & mshrs[m].valid & !mshrs[m].sent & !(FIX_WB_HOLD & in_wb(mshrs[m].line))
  ==>
  begin
    mshrs[m].sent := true;
    if l2_view = UP then
      if l2_requests[m].valid then
        error "request on an id that is outstanding";
      end;
      l2_requests[m].valid := true;
      l2_requests[m].line := mshrs[m].line;
      l2_requests[m].kind := mshrs[m].kind;
    end;
  end;

  ruleset e: wb_t do
    rule "evict"
      link = UP & mshrs[m].valid & mshrs[m].evict = EVICT_PENDING &
      (!FIX_WB_RESERVE | !wb[e].valid)
    ==>
    var w: way_t;
    begin
      w := mshrs[m].way;
      if (ways[w].state = M | ways[w].state = O) & !wb[e].valid then
        wb[e].valid := true;
        wb[e].line := ways[w].line;
        wb[e].data := ways[w].data;
        wb[e].sent := 0;
      end;
      mshrs[m].evict := EVICT_DONE;
    end;
  end;

  ruleset v: way_t do
    rule "late victim"
      link = UP & mshrs[m].valid & isundefined(mshrs[m].way) & mshrs[m].beats = 2 & eligible(v)
    ==>
    begin
      mshrs[m].way := v;
      if ways[v].state != I then
        mshrs[m].evict := EVICT_PENDING;
      end;
    end;
  end;

  rule "refill write"
    link = UP & mshrs[m].valid & mshrs[m].beats = 2 & !isundefined(rf_head) & rf_head = m &
    !isundefined(mshrs[m].way) & mshrs[m].evict != EVICT_PENDING
  ==>
  var w: way_t;
  begin
    w := mshrs[m].way;
    if mshrs[m].kind = UPGRADE then
      -- the data of a line held in O is dirty and stays; its state becomes M
      if ways[w].state = S then
        ways[w].data := mshrs[m].data;
      end;
      if FIX_UPGRADE_OWNED & ways[w].state = O then
        ways[w].state := M;
      else
        ways[w].state := grant_state(mshrs[m].grant);
      end;
      ways[w].line := mshrs[m].line;
    else
      ways[w].state := grant_state(mshrs[m].grant);
      ways[w].line := mshrs[m].line;
      ways[w].data := mshrs[m].data;
    end;
    rf_buffered := 0;
    undefine rf_head;
    if l2_view = UP then
      l2_rf_credits := l2_rf_credits + 2;
    end;
    clear_mshr(m);
  end;
end;

ruleset e: wb_t do
  rule "send victim beat"
    link = UP & wb[e].valid & wb_credits > 0 & (wb[e].sent = 1 | !wb_open)
  ==>
  begin
    wb_credits := wb_credits - 1;
    if l2_view = UP then
      if wb[e].sent = 0 then
        if l2_wb_open then
          error "victim beat 0 while beat 1 is due";
        end;
        l2_wb_open := true;
        l2_wb_line := wb[e].line;
        l2_wb_data := wb[e].data;
      else
        if !l2_wb_open | l2_wb_line != wb[e].line then
          error "victim beat 1 without its beat 0";
        end;
        memory[wb[e].line] := wb[e].data.version;
        l2_wb_open := false;
        undefine l2_wb_line;
        undefine l2_wb_data;
      end;
      l2_wb_owed := l2_wb_owed + 1;
    end;
    if wb[e].sent = 1 then
      clear_wb(e);
      wb_open := false;
    else
      wb[e].sent := 1;
      wb_open := true;
    end;
  end;
end;

-- L2 towards the cache; a beat that no state of the cache expects is an error

procedure receive_beat(id: mshr_t; beat1: boolean; g: grant_t; d: data_t);
begin
  if link = DOWN & FIX_LINK_DROP then
    return;
  end;
  if !beat1 then
    if rf_expect_beat1 then
      error "beat 0 while a line's beat 1 is due";
    end;
    if !mshrs[id].valid then
      error "beat 0 for an id with no request outstanding";
    end;
    if !mshrs[id].sent | mshrs[id].beats != 0 then
      error "beat 0 for an id that does not expect it";
    end;
    if mshrs[id].kind != SHARED & (g = G_S | g = G_O) then
      error "shared grant to a unique request";
    end;
    rf_expect_beat1 := true;
    rf_head := id;
    mshrs[id].grant := g;
    mshrs[id].data := d;
  else
    if !rf_expect_beat1 | rf_head != id then
      error "beat 1 without its beat 0";
    end;
    rf_expect_beat1 := false;
  end;
  if rf_buffered = RF_CREDITS then
    error "refill buffer overflow";
  end;
  rf_buffered := rf_buffered + 1;
  mshrs[id].beats := mshrs[id].beats + 1;
end;

ruleset id: mshr_t; g: grant_t do
  rule "L2 sends beat 0"
    l2_view = UP & l2_requests[id].valid & !l2_sending & l2_rf_credits > 0 &
    (l2_requests[id].kind = SHARED | g = G_E | g = G_M)
  ==>
  var d: data_t;
  begin
    d.line := l2_requests[id].line;
    d.version := memory[l2_requests[id].line];
    -- an owner grant leaves the only valid copy in the cache
    if g = G_O | g = G_M then
      memory[l2_requests[id].line] := GARBAGE;
    end;
    l2_rf_credits := l2_rf_credits - 1;
    l2_sending := true;
    l2_sending_id := id;
    l2_sending_grant := g;
    l2_sending_data := d;
    receive_beat(id, false, g, d);
  end;
end;

rule "L2 sends beat 1"
  l2_view = UP & l2_sending & l2_rf_credits > 0
==>
var id: mshr_t;
begin
  id := l2_sending_id;
  l2_rf_credits := l2_rf_credits - 1;
  l2_requests[id].valid := false;
  undefine l2_requests[id].line;
  undefine l2_requests[id].kind;
  receive_beat(id, true, l2_sending_grant, l2_sending_data);
  l2_sending := false;
  undefine l2_sending_id;
  undefine l2_sending_grant;
  undefine l2_sending_data;
end;

rule "L2 returns a writeback credit"
  l2_view = UP & l2_wb_owed > 0
==>
begin
  l2_wb_owed := l2_wb_owed - 1;
  if link = UP then
    if wb_credits = WB_CREDITS then
      error "writeback credit overflow";
    end;
    wb_credits := wb_credits + 1;
  end;
end;

-- link reset

rule "L2 sees link down"
  link = DOWN & l2_view = UP
==>
begin
  clear_l2();
  l2_view := DOWN;
end;

-- the sweep keeps the link down for longer than L2 takes to forget
rule "link up"
  link = DOWN & l2_view = DOWN
==>
begin
  link := UP;
  l2_view := UP;
  wb_credits := WB_CREDITS;
  for l: line_t do
    if memory[l] = GARBAGE then
      memory[l] := 0;
    end;
    latest[l] := memory[l];
  end;
end;

-- properties

function holds_latest(d: data_t; l: line_t): boolean;
begin
  return d.line = l & d.version = latest[l];
end;

function line_kept(l: line_t): boolean;
begin
  return memory[l] = latest[l] |
         present(l) |
         (exists e: wb_t do wb[e].valid & holds_latest(wb[e].data, l) end) |
         (l2_wb_open & holds_latest(l2_wb_data, l)) |
         (exists m: mshr_t do mshrs[m].valid & mshrs[m].beats > 0 & holds_latest(mshrs[m].data, l) end);
end;

function drained(): boolean;
begin
  return link = UP & rf_buffered = 0 & !l2_sending & l2_wb_owed = 0 &
         (forall m: mshr_t do !mshrs[m].valid end) &
         (forall e: wb_t do !wb[e].valid end);
end;

invariant "a line is in at most one way"
  forall v: way_t do forall w: way_t do
    v = w | ways[v].state = I | ways[w].state = I | ways[v].line != ways[w].line
  end end;

invariant "a line has at most one entry"
  forall m: mshr_t do forall n: mshr_t do
    m = n | !mshrs[m].valid | !mshrs[n].valid | mshrs[m].line != mshrs[n].line
  end end;

invariant "a valid way holds the latest data of its own line"
  link = DOWN |
  forall w: way_t do
    ways[w].state = I | holds_latest(ways[w].data, ways[w].line)
  end;

-- L2 may drop its copy once it grants ownership to an upgrade, which pins the way
invariant "a clean line matches L2"
  link = DOWN |
  forall w: way_t do
    (ways[w].state != S & ways[w].state != E) | upgrading(w) |
    memory[ways[w].line] = latest[ways[w].line]
  end;

invariant "no dirty data is lost"
  link = DOWN | forall l: line_t do line_kept(l) end;

invariant "refill credits are conserved"
  link = DOWN | l2_view = DOWN | l2_rf_credits + rf_buffered = RF_CREDITS;

invariant "writeback credits are conserved"
  link = DOWN | l2_view = DOWN | wb_credits + l2_wb_owed = WB_CREDITS;

-- once the core stops sending, every request completes and every buffer empties
liveness "everything drains once the core is quiet"
  !quiet | drained();
