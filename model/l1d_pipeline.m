-- one set of the cache, cycle by cycle

const
  -- 1: misses, evictions and refills; 2: store commits; 3: draining once the core stops
  CONFIG: 1;

  LINES: 2;
  WAYS: 2;
  MSHRS: 2;
  WB_LINES: 1;
  RECENT: 2;
  SLOTS: CONFIG = 1 ? 1 : 2;
  STORES: CONFIG = 1 ? 1 : 2;
  FIELDS: CONFIG = 2 ? 2 : 1;

  -- requests the core makes in one run (0: no limit)
  LOAD_BUDGET: CONFIG = 1 ? 0 : (CONFIG = 2 ? 2 : 1);
  STORE_BUDGET: CONFIG = 1 ? 0 : 2;
  DISABLE_BUDGET: CONFIG = 1 ? 0 : 1;

  -- the core keeps one load in flight and may stop taking new work
  ONE_LOAD: true;
  QUIET: CONFIG = 3;

  -- each fix can be switched off to show the failure it prevents
  FIX_UPGRADE_VICTIM: true;
  FIX_REPLAY_YOUNGER: true;
  FIX_UPGRADE_OWNED: true;
  FIX_STORE_RETRY: true;
  FIX_ALLOC_BYPASS: true;
  FIX_RETIRE_WINDOW: true;
  FIX_STORE_FORWARD: true;
  FIX_LOAD_AFTER_STORE: true;
  FIX_RESERVED_HIT: true;
  FIX_RECENT: true;
  FIX_EVICT_AFTER_STORE: true;
  FIX_MASK_AT_ALLOCATION: true;
  FIX_NO_UPGRADE_WHILE_CHOOSING: true;
  FIX_ALLOC_COUNT: true;

  NO_DATA: 2;

type
  line_t: scalarset(LINES);
  way_t: scalarset(WAYS);
  mshr_t: scalarset(MSHRS);
  mshr_count_t: 0..MSHRS;
  order_t: 0..MSHRS-1;
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  store_t: 0..STORES-1;
  store_count_t: 0..STORES;
  wb_t: 0..WB_LINES-1;
  field_t: 0..FIELDS-1;
  bit_t: 0..1;
  cell_t: 0..NO_DATA;
  word_t: array [field_t] of cell_t;
  recent_t: 0..RECENT;

  state_t: enum { I, S, E, O, M };
  grant_t: enum { G_S, G_E, G_O, G_M };
  kind_t: enum { SHARED, UNIQUE, UPGRADE };
  victim_t: enum { V_CHOOSE, V_NONE, V_EVICT, V_EVICTING, V_DONE };
  answer_t: enum { A_HIT, A_MISS, A_REPLAY };
  core_store_t: enum { C_PROBE, C_PROBING, C_WAIT, C_READY, C_SENT };

  way_entry_t: record
    state: state_t;
    line: line_t;
    data: word_t;
  end;

  mshr_entry_t: record
    valid: boolean;
    line: line_t;
    kind: kind_t;
    owned: boolean;
    way: way_t;
    victim: victim_t;
    seen: array [way_t] of boolean;
    disabled: array [way_t] of boolean;
    sent: boolean;
    beats: 0..2;
    grant: grant_t;
    data: word_t;
    stage: 0..7;
  end;

  eviction_t: record
    active: boolean;
    mshr: mshr_t;
    stage: 1..6;
    way: way_t;
    wb: wb_t;
    dirty: boolean;
  end;

  wb_entry_t: record
    valid: boolean;
    line: line_t;
    data: word_t;
    filled: boolean;
  end;

  store_entry_t: record
    valid: boolean;
    line: line_t;
    field: field_t;
    value: bit_t;
    stage: 0..8;
    replay: boolean;
    hit: boolean;
    way: way_t;
    state: state_t;
    data: word_t;
    write: boolean;
  end;

  core_store_entry_t: record
    valid: boolean;
    line: line_t;
    field: field_t;
    value: bit_t;
    status: core_store_t;
    wait: mshr_t;
  end;

  load_t: record
    valid: boolean;
    line: line_t;
    pending: array [slot_t] of boolean;
    stale: boolean;
    hit: boolean;
    way: way_t;
    busy: boolean;
    seen: array [way_t] of boolean;
    good: boolean;
    matched: boolean;
    match: mshr_t;
    store: boolean;
  end;

  probe_t: record
    valid: boolean;
    line: line_t;
    hit: boolean;
    way: way_t;
    state: state_t;
    seen: array [way_t] of boolean;
    matched: boolean;
    match: mshr_t;
  end;

  load_in_t: record
    valid: boolean;
    line: line_t;
  end;

  pick_in_t: record
    valid: boolean;
    way: way_t;
  end;

  probe_answer_t: record
    valid: boolean;
    answer: answer_t;
    mshr: mshr_t;
  end;

  store_answer_t: record
    valid: boolean;
    replay: boolean;
  end;

  wake_t: record
    valid: boolean;
    mshr: mshr_t;
  end;

  last_alloc_t: record
    valid: boolean;
    mshr: mshr_t;
    line: line_t;
  end;

  last_write_t: record
    valid: boolean;
    way: way_t;
    data: word_t;
    age: 0..3;
  end;

  machine_t: record
    -- tag and data arrays of the set
    ways: array [way_t] of way_entry_t;
    recent: array [way_t] of recent_t;
    disabled: array [way_t] of boolean;

    -- miss-status file, refill buffer order, eviction and writeback buffer
    mshrs: array [mshr_t] of mshr_entry_t;
    alloc: last_alloc_t;
    order: array [order_t] of mshr_t;
    order_count: mshr_count_t;
    beat1: boolean;
    beat1_mshr: mshr_t;
    ev: eviction_t;
    wb: array [wb_t] of wb_entry_t;

    -- store commit queue, oldest first
    sq: array [slot_t] of store_entry_t;
    sq_count: slot_count_t;
    replay_window: 0..5;
    last_write: last_write_t;

    -- lookup stages and outputs at the pins
    ld1: load_t;
    ld2: load_t;
    ld3: load_t;
    pr1: probe_t;
    pr2: probe_t;
    pr3: probe_t;
    pr_answer: probe_answer_t;
    sc_answer: store_answer_t;
    wake: wake_t;
    ld_ready: boolean;
    pr_ready: boolean;
    sc_ready: boolean;

    -- core: stores in program order, oldest first
    cs: array [store_t] of core_store_entry_t;
    cs_count: store_count_t;
    probing: boolean;
    quiet: boolean;
    loads_made: 0..LOAD_BUDGET;
    stores_made: 0..STORE_BUDGET;
    disables_made: 0..DISABLE_BUDGET;
    next_value: bit_t;

    -- L2 copy and the value every line must have
    l2: array [line_t] of word_t;
    current: array [line_t] of word_t;
  end;

var
  st: machine_t;

-- tables

-- a reservation lasts until every lookup that read the tags before the refill's tag write has passed s3
function reserved(var x: machine_t; w: way_t): boolean;
begin
  return exists m: mshr_t do
    x.mshrs[m].valid & x.mshrs[m].kind != UPGRADE & x.mshrs[m].victim != V_CHOOSE & x.mshrs[m].way = w &
    x.mshrs[m].stage <= 5
  end;
end;

-- the victim chosen in this cycle
function chosen_now(var n: machine_t; var o: machine_t; w: way_t): boolean;
begin
  return exists m: mshr_t do
    o.mshrs[m].valid & o.mshrs[m].victim = V_CHOOSE & n.mshrs[m].way = w
  end;
end;

function upgrading(var x: machine_t; w: way_t): boolean;
begin
  return exists m: mshr_t do
    x.mshrs[m].valid & x.mshrs[m].kind = UPGRADE & x.mshrs[m].way = w
  end;
end;

function in_window(var x: machine_t; m: mshr_t): boolean;
begin
  return FIX_RETIRE_WINDOW & x.mshrs[m].stage >= 4;
end;

function in_wb(var x: machine_t; l: line_t): boolean;
begin
  return exists e: wb_t do x.wb[e].valid & !isundefined(x.wb[e].line) & x.wb[e].line = l end;
end;

procedure free_mshr(var x: machine_t; var found: boolean; var f: mshr_t);
begin
  found := false;
  for m: mshr_t do
    if !found & !x.mshrs[m].valid then
      found := true;
      f := m;
    end;
  end;
end;

-- a way is held by an entry once the entry's way is known
function held(var x: machine_t; w: way_t): boolean;
begin
  return exists m: mshr_t do x.mshrs[m].valid & x.mshrs[m].victim != V_CHOOSE & x.mshrs[m].way = w end;
end;

function eligible_count(var x: machine_t): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if !x.disabled[w] & (!FIX_RECENT | x.recent[w] = 0) & !held(x, w) then n := n + 1; end;
  end;
  return n;
end;

function choosing_count(var x: machine_t): mshr_count_t;
var n: mshr_count_t;
begin
  n := 0;
  for m: mshr_t do
    if x.mshrs[m].valid & x.mshrs[m].victim = V_CHOOSE then n := n + 1; end;
  end;
  return n;
end;

-- a miss is allocated only while the set has more eligible ways than entries still choosing their victim
function room_for_miss(var x: machine_t): boolean;
begin
  if FIX_ALLOC_COUNT then
    return choosing_count(x) < eligible_count(x);
  end;
  return exists w: way_t do
    !x.disabled[w] & (!FIX_RECENT | x.recent[w] = 0) & !reserved(x, w) & !upgrading(x, w)
  end;
end;

procedure compare_mshrs(var y: load_t; var x: machine_t);
begin
  y.matched := false;
  for m: mshr_t do
    if x.mshrs[m].valid & x.mshrs[m].line = y.line then
      y.matched := true;
      y.match := m;
    end;
  end;
end;

procedure compare_mshrs_probe(var y: probe_t; var x: machine_t);
begin
  y.matched := false;
  for m: mshr_t do
    if x.mshrs[m].valid & x.mshrs[m].line = y.line then
      y.matched := true;
      y.match := m;
    end;
  end;
end;

-- merge candidate at s3: the s2 compare, or the entry allocated in the cycle before
procedure s3_match(var x: machine_t; matched: boolean; s2_match: mshr_t; l: line_t;
                   var found: boolean; var m: mshr_t);
begin
  found := false;
  if matched then
    if x.mshrs[s2_match].valid & x.mshrs[s2_match].line = l then
      found := true;
      m := s2_match;
    end;
  end;
  if !found & FIX_ALLOC_BYPASS & x.alloc.valid then
    if x.alloc.line = l then
      found := true;
      m := x.alloc.mshr;
    end;
  end;
end;

function victim_candidate(var x: machine_t; m: mshr_t; w: way_t): boolean;
begin
  return (FIX_MASK_AT_ALLOCATION | !x.disabled[w]) &
         (!FIX_MASK_AT_ALLOCATION | !x.mshrs[m].disabled[w]) &
         (!FIX_RECENT | x.recent[w] = 0) &
         (!FIX_UPGRADE_VICTIM | !upgrading(x, w)) &
         !exists n: mshr_t do
            n != m & x.mshrs[n].valid & x.mshrs[n].kind != UPGRADE &
            x.mshrs[n].victim != V_CHOOSE & x.mshrs[n].way = w
          end;
end;

-- invalid ways first, then any candidate (the pseudo-LRU order is left free)
function victim_first_choice(var x: machine_t; m: mshr_t; w: way_t): boolean;
begin
  return victim_candidate(x, m, w) &
         (!x.mshrs[m].seen[w] |
          !exists v: way_t do victim_candidate(x, m, v) & !x.mshrs[m].seen[v] end);
end;

function victim_tie(var x: machine_t): boolean;
begin
  return exists m: mshr_t do
    x.mshrs[m].valid & x.mshrs[m].victim = V_CHOOSE &
    forall w: way_t do victim_first_choice(x, m, w) end
  end;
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

-- resources in the cycle j after the one just computed (stages are those of the next cycle)

function pc_use(var x: machine_t; j: 1..8): boolean;
begin
  return (exists i: slot_t do
            i < x.sq_count & x.sq[i].stage > 0 &
            (x.sq[i].stage + j - 1 = 2 | x.sq[i].stage + j - 1 = 8)
          end) |
         (x.ev.active & x.ev.stage + j - 1 = 2) |
         (exists m: mshr_t do x.mshrs[m].valid & x.mshrs[m].stage > 0 & x.mshrs[m].stage + j - 1 = 4 end);
end;

function tag_write(var x: machine_t; j: 1..8): boolean;
begin
  return exists m: mshr_t do x.mshrs[m].valid & x.mshrs[m].stage > 0 & x.mshrs[m].stage + j - 1 = 4 end;
end;

function refill_write(var x: machine_t; j: 1..8): boolean;
begin
  return exists m: mshr_t do
    x.mshrs[m].valid & x.mshrs[m].stage > 0 &
    (x.mshrs[m].stage + j - 1 = 2 | x.mshrs[m].stage + j - 1 = 3)
  end;
end;

function bank_use(var x: machine_t; w: way_t; j: 1..8): boolean;
begin
  return (exists i: slot_t do
            i < x.sq_count & x.sq[i].stage > 0 &
            (x.sq[i].stage + j - 1 = 2 | x.sq[i].stage + j - 1 = 8)
          end) |
         (x.ev.active & x.ev.way = w & (x.ev.stage + j - 1 = 5 | x.ev.stage + j - 1 = 6)) |
         (exists m: mshr_t do
            x.mshrs[m].valid & x.mshrs[m].stage > 0 &
            (x.mshrs[m].stage + j - 1 = 2 | x.mshrs[m].stage + j - 1 = 3) & x.mshrs[m].way = w
          end);
end;

-- bank users of the current cycle that a load loses to
function bank_taken(var x: machine_t; w: way_t): boolean;
begin
  return (exists i: slot_t do
            i < x.sq_count & (x.sq[i].stage = 2 | (x.sq[i].stage = 8 & x.sq[i].write & x.sq[i].way = w))
          end) |
         (x.ev.active & x.ev.way = w & x.ev.dirty & (x.ev.stage = 5 | x.ev.stage = 6)) |
         (exists m: mshr_t do
            x.mshrs[m].valid & (x.mshrs[m].stage = 2 | x.mshrs[m].stage = 3) & x.mshrs[m].way = w
          end);
end;

function word_is(d: word_t; v: word_t): boolean;
begin
  return forall f: field_t do d[f] = v[f] end;
end;

-- pipeline registers

procedure clear_load(var y: load_t);
begin
  undefine y;
  y.valid := false;
end;

procedure clear_probe(var y: probe_t);
begin
  undefine y;
  y.valid := false;
end;

procedure clear_mshr(var x: machine_t; m: mshr_t);
begin
  undefine x.mshrs[m];
  x.mshrs[m].valid := false;
end;

procedure clear_slot(var x: machine_t; i: slot_t);
begin
  undefine x.sq[i];
  x.sq[i].valid := false;
end;

-- the oldest queue entry leaves; younger entries and every record of them move up
procedure pop_store(var x: machine_t);
begin
  for i: slot_t do
    if i + 1 < SLOTS then
      x.sq[i] := x.sq[i + 1];
      if x.ld1.valid then x.ld1.pending[i] := x.ld1.pending[i + 1]; end;
      if x.ld2.valid then x.ld2.pending[i] := x.ld2.pending[i + 1]; end;
      if x.ld3.valid then x.ld3.pending[i] := x.ld3.pending[i + 1]; end;
    end;
  end;
  clear_slot(x, SLOTS - 1);
  if x.ld1.valid then x.ld1.pending[SLOTS - 1] := false; end;
  if x.ld2.valid then x.ld2.pending[SLOTS - 1] := false; end;
  if x.ld3.valid then x.ld3.pending[SLOTS - 1] := false; end;
  x.sq_count := x.sq_count - 1;
end;

procedure pop_core_store(var x: machine_t);
begin
  for i: store_t do
    if i + 1 < STORES then
      x.cs[i] := x.cs[i + 1];
    end;
  end;
  undefine x.cs[STORES - 1];
  x.cs[STORES - 1].valid := false;
  x.cs_count := x.cs_count - 1;
end;

procedure pop_order(var x: machine_t);
begin
  for i: order_t do
    if i + 1 < x.order_count then
      x.order[i] := x.order[i + 1];
    end;
  end;
  x.order_count := x.order_count - 1;
  undefine x.order[x.order_count];
end;

-- the core sees the outputs at the pins

procedure core_sees_outputs(var n: machine_t; var o: machine_t);
var i: store_count_t;
begin
  if o.sc_answer.valid then
    i := STORES;
    for k: store_t do
      if i = STORES & k < n.cs_count & n.cs[k].status = C_SENT then i := k; end;
    end;
    assert i != STORES "store answer with no store sent";
    if !o.sc_answer.replay then
      assert i = 0 "a younger store is written while an older one waits for replay";
      pop_core_store(n);
    elsif FIX_STORE_RETRY then
      n.cs[i].status := C_PROBE;
    else
      n.cs[i].status := C_READY;
    end;
  end;

  if o.pr_answer.valid then
    i := STORES;
    for k: store_t do
      if k < n.cs_count & n.cs[k].status = C_PROBING then i := k; end;
    end;
    assert i != STORES "probe answer with no probe sent";
    switch o.pr_answer.answer
      case A_HIT:
        n.cs[i].status := C_READY;
      case A_REPLAY:
        n.cs[i].status := C_PROBE;
      case A_MISS:
        assert o.mshrs[o.pr_answer.mshr].valid & o.mshrs[o.pr_answer.mshr].line = n.cs[i].line
          "probe miss answered after its entry retired";
        n.cs[i].status := C_WAIT;
        n.cs[i].wait := o.pr_answer.mshr;
    end;
    n.probing := false;
  end;

  if o.wake.valid then
    for k: store_t do
      if k < n.cs_count & n.cs[k].status = C_WAIT & n.cs[k].wait = o.wake.mshr then
        if FIX_STORE_RETRY then
          n.cs[k].status := C_PROBE;
        else
          n.cs[k].status := C_READY;
        end;
        undefine n.cs[k].wait;
      end;
    end;
  end;
end;

function probe_target(var x: machine_t): store_count_t;
begin
  for k: store_t do
    if k < x.cs_count & x.cs[k].status = C_PROBE then return k; end;
  end;
  return STORES;
end;

-- the oldest store not sent, once every older one is sent and no younger one is
function send_target(var x: machine_t): store_count_t;
begin
  for k: store_t do
    if k < x.cs_count & x.cs[k].status != C_SENT then
      if x.cs[k].status = C_READY &
         !exists j: store_t do j > k & j < x.cs_count & x.cs[j].status = C_SENT end then
        return k;
      end;
      return STORES;
    end;
  end;
  return STORES;
end;

-- one clock cycle

procedure victim_choice(var n: machine_t; var o: machine_t; var pick: pick_in_t);
var v: way_t;
    found: boolean;
    two: boolean;
begin
  for m: mshr_t do
    if o.mshrs[m].valid & o.mshrs[m].victim = V_CHOOSE then
      found := false;
      two := forall w: way_t do victim_first_choice(o, m, w) end;
      for w: way_t do
        if !found & victim_first_choice(o, m, w) & (!two | w = pick.way) then
          v := w;
          found := true;
        end;
      end;
      assert found "an allocated miss finds no victim";
      n.mshrs[m].way := v;
      if o.mshrs[m].seen[v] then
        n.mshrs[m].victim := V_EVICT;
      else
        n.mshrs[m].victim := V_NONE;
      end;
      undefine n.mshrs[m].seen;
      undefine n.mshrs[m].disabled;
    end;
  end;
end;

-- a store reads in stage 2, compares in stage 3, merges in stage 7 and writes in stage 8,
-- with its answer at the pins in the cycle of the write
procedure store_pipeline(var n: machine_t; var o: machine_t; var written: slot_count_t; var leaves: boolean);
var answered: boolean;
    base: word_t;
    expected: word_t;
    w: way_t;
    l: line_t;
begin
  written := SLOTS;
  leaves := false;
  answered := false;
  for i: slot_t do
    if i < o.sq_count then
      switch o.sq[i].stage
        case 2:
          -- probe copy, word and check entry of every way
          n.sq[i].hit := false;
          for v: way_t do
            if o.ways[v].state != I & o.ways[v].line = o.sq[i].line then
              n.sq[i].hit := true;
              n.sq[i].way := v;
              n.sq[i].state := o.ways[v].state;
              n.sq[i].data := o.ways[v].data;
            end;
          end;
          n.sq[i].stage := 3;
        case 3:
          -- permission and reservation as they stand in the cycle of the compare
          if o.sq[i].replay | !o.sq[i].hit |
             (o.sq[i].state != E & o.sq[i].state != M) | reserved(o, o.sq[i].way) then
            n.sq[i].write := false;
            undefine n.sq[i].data;
            if !o.sq[i].replay & FIX_REPLAY_YOUNGER then
              for j: slot_t do
                if j > i & j < o.sq_count then n.sq[j].replay := true; end;
              end;
              n.replay_window := 5;
            end;
          else
            n.sq[i].write := true;
          end;
          n.sq[i].stage := 4;
        case 7:
          assert forall j: slot_t do j >= i | o.sq[j].stage = 8 end "a store is answered out of order";
          if o.sq[i].write then
            base := o.sq[i].data;
            if FIX_STORE_FORWARD then
              if o.last_write.valid & o.last_write.way = o.sq[i].way then
                base := o.last_write.data;
              end;
              for j: slot_t do
                if j < i & o.sq[j].write & o.sq[j].way = o.sq[i].way then
                  base := o.sq[j].data;
                end;
              end;
            end;
            base[o.sq[i].field] := o.sq[i].value;
            n.sq[i].data := base;
          end;
          n.sc_answer.valid := true;
          n.sc_answer.replay := !o.sq[i].write;
          answered := true;
          n.sq[i].stage := 8;
        case 8:
          if o.sq[i].write then
            w := o.sq[i].way;
            l := o.sq[i].line;
            assert o.ways[w].state != I & o.ways[w].line = l &
                   (o.ways[w].state = E | o.ways[w].state = M)
              "a store writes a line it does not hold with write permission";
            expected := o.current[l];
            expected[o.sq[i].field] := o.sq[i].value;
            assert word_is(o.sq[i].data, expected) "a store write loses an earlier store";
            n.ways[w].data := o.sq[i].data;
            if o.ways[w].state = E then
              n.ways[w].state := M;
            end;
            n.current[l] := expected;
            -- kept for younger stores that read before this write
            n.last_write.valid := true;
            n.last_write.way := w;
            n.last_write.data := o.sq[i].data;
            n.last_write.age := 0;
            written := i;
          end;
          leaves := true;
      else
        if o.sq[i].stage > 0 then
          n.sq[i].stage := o.sq[i].stage + 1;
        end;
      end;
    end;
  end;

  -- a store marked for replay that never issued is answered at the head of the queue
  if !answered & !leaves & o.sq_count > 0 & o.sq[0].stage = 0 & o.sq[0].replay then
    n.sc_answer.valid := true;
    n.sc_answer.replay := true;
    leaves := true;
  end;
end;

procedure eviction(var n: machine_t; var o: machine_t);
var w: way_t;
    e: wb_t;
begin
  if o.ev.active then
    w := o.ev.way;
    e := o.ev.wb;
    switch o.ev.stage
      case 2:
        assert o.ways[w].state != I "victim way is empty";
        n.ev.dirty := o.ways[w].state = M | o.ways[w].state = O;
        if n.ev.dirty then
          n.wb[e].line := o.ways[w].line;
        end;
        n.ev.stage := 3;
      case 5:
        if o.ev.dirty then
          n.wb[e].data[0] := o.ways[w].data[0];
        end;
        n.ev.stage := 6;
      case 6:
        if o.ev.dirty then
          n.wb[e].data[FIELDS - 1] := o.ways[w].data[FIELDS - 1];
          n.wb[e].filled := true;
        else
          undefine n.wb[e];
          n.wb[e].valid := false;
        end;
        n.mshrs[o.ev.mshr].victim := V_DONE;
        undefine n.ev;
        n.ev.active := false;
    else
      n.ev.stage := o.ev.stage + 1;
    end;
  end;
end;

procedure refill(var n: machine_t; var o: machine_t);
var w: way_t;
begin
  for m: mshr_t do
    if o.mshrs[m].valid & o.mshrs[m].stage > 0 then
      w := o.mshrs[m].way;
      switch o.mshrs[m].stage
        case 2:
          if !o.mshrs[m].owned then
            n.ways[w].data[0] := o.mshrs[m].data[0];
          end;
        case 3:
          if !o.mshrs[m].owned then
            n.ways[w].data[FIELDS - 1] := o.mshrs[m].data[FIELDS - 1];
          end;
        case 4:
          assert !o.ld1.valid & !o.pr1.valid "a tag copy is read in the cycle it is written";
          n.ways[w].line := o.mshrs[m].line;
          if o.mshrs[m].owned & FIX_UPGRADE_OWNED then
            n.ways[w].state := M;
          else
            n.ways[w].state := grant_state(o.mshrs[m].grant);
          end;
          n.recent[w] := RECENT;
          pop_order(n);
      end;
      if o.mshrs[m].stage = 7 then
        clear_mshr(n, m);
        n.wake.valid := true;
        n.wake.mshr := m;
      else
        n.mshrs[m].stage := o.mshrs[m].stage + 1;
      end;
    end;
  end;
end;

-- s3: hit, replay, merge or allocate; at most one new entry a cycle
procedure lookup_decisions(var n: machine_t; var o: machine_t);
var want_load: boolean;
    want_probe: boolean;
    probe_kind: kind_t;
    found: boolean;
    m: mshr_t;
    free: boolean;
    f: mshr_t;
    load_merged: boolean;
    probe_answer: answer_t;
    probe_mshr: mshr_t;
    done: boolean;
begin
  want_load := false;
  want_probe := false;
  load_merged := false;
  undefine probe_mshr;
  undefine probe_kind;
  probe_answer := A_REPLAY;
  n.alloc.valid := false;
  undefine n.alloc.mshr;
  undefine n.alloc.line;

  if o.ld3.valid then
    if o.ld3.hit then
      if !(o.ld3.busy | (FIX_RESERVED_HIT & reserved(o, o.ld3.way)) |
           (FIX_LOAD_AFTER_STORE & o.ld3.store)) then
        assert o.ld3.good "a load returns a value the line does not hold";
        assert !o.ld3.stale "a load misses a store accepted before it";
      end;
    else
      s3_match(o, o.ld3.matched, o.ld3.match, o.ld3.line, found, m);
      if found then
        if !in_window(o, m) then
          -- the answer is at the pins two cycles later and must come before the wake-up
          assert o.mshrs[m].stage < 6 "a load miss is answered after its entry retired";
        end;
      elsif !in_wb(o, o.ld3.line) then
        want_load := true;
      end;
    end;
  end;

  if o.pr3.valid then
    if o.pr3.hit & (reserved(o, o.pr3.way) |
                    (FIX_NO_UPGRADE_WHILE_CHOOSING & chosen_now(n, o, o.pr3.way))) then
      probe_answer := A_REPLAY;
    elsif o.pr3.hit & (o.pr3.state = E | o.pr3.state = M) then
      probe_answer := A_HIT;
    else
      s3_match(o, o.pr3.matched, o.pr3.match, o.pr3.line, found, m);
      if found then
        -- a probe never merges into a shared request
        if (FIX_STORE_RETRY & o.mshrs[m].kind = SHARED) | in_window(o, m) then
          probe_answer := A_REPLAY;
        else
          assert o.mshrs[m].stage < 7 "a probe miss is answered after its entry retired";
          probe_answer := A_MISS;
          probe_mshr := m;
        end;
      elsif o.pr3.hit then
        want_probe := true;
        probe_kind := UPGRADE;
      elsif !in_wb(o, o.pr3.line) then
        want_probe := true;
        probe_kind := UNIQUE;
      end;
    end;
  end;

  free_mshr(o, free, f);
  done := false;
  if want_probe & free &
     (probe_kind = UPGRADE | room_for_miss(o)) then
    n.mshrs[f].valid := true;
    n.mshrs[f].line := o.pr3.line;
    n.mshrs[f].kind := probe_kind;
    n.mshrs[f].sent := false;
    n.mshrs[f].beats := 0;
    n.mshrs[f].stage := 0;
    n.mshrs[f].owned := false;
    if probe_kind = UPGRADE then
      n.mshrs[f].way := o.pr3.way;
      n.mshrs[f].owned := o.pr3.state = O;
      n.mshrs[f].victim := V_NONE;
    else
      n.mshrs[f].victim := V_CHOOSE;
      n.mshrs[f].seen := o.pr3.seen;
      n.mshrs[f].disabled := o.disabled;
    end;
    probe_answer := A_MISS;
    probe_mshr := f;
    done := true;
    if want_load then
      if o.ld3.line = o.pr3.line then
        want_load := false;
      end;
    end;
  end;
  if want_load & !done & free & room_for_miss(o) then
    n.mshrs[f].valid := true;
    n.mshrs[f].line := o.ld3.line;
    n.mshrs[f].kind := SHARED;
    n.mshrs[f].sent := false;
    n.mshrs[f].beats := 0;
    n.mshrs[f].stage := 0;
    n.mshrs[f].owned := false;
    n.mshrs[f].victim := V_CHOOSE;
    n.mshrs[f].seen := o.ld3.seen;
    n.mshrs[f].disabled := o.disabled;
    done := true;
  end;
  if done then
    n.alloc.valid := true;
    n.alloc.mshr := f;
    n.alloc.line := n.mshrs[f].line;
  end;

  clear_probe(n.pr3);
  undefine n.pr_answer;
  n.pr_answer.valid := false;
  if o.pr3.valid then
    n.pr_answer.valid := true;
    n.pr_answer.answer := probe_answer;
    if probe_answer = A_MISS then
      n.pr_answer.mshr := probe_mshr;
    end;
  end;
end;

procedure lookup_front(var n: machine_t; var o: machine_t; var ld: load_in_t; pr_in: boolean; written: slot_count_t);
var k: store_count_t;
begin
  -- s2: compare with the miss-status file and the store queue from registered addresses
  n.ld3 := o.ld2;
  if o.ld2.valid then
    compare_mshrs(n.ld3, o);
    n.ld3.store := exists i: slot_t do i < o.sq_count & o.sq[i].line = o.ld2.line end;
  end;
  n.pr3 := o.pr2;
  if o.pr2.valid then
    compare_mshrs_probe(n.pr3, o);
  end;

  -- s1: tag copies, banks and the probe copy are read
  n.ld2 := o.ld1;
  if o.ld1.valid then
    n.ld2.hit := false;
    n.ld2.busy := false;
    n.ld2.good := true;
    n.ld2.stale := false;
    for v: way_t do
      n.ld2.seen[v] := o.ways[v].state != I;
      if o.ways[v].state != I & o.ways[v].line = o.ld1.line then
        n.ld2.hit := true;
        n.ld2.way := v;
        n.ld2.busy := bank_taken(o, v);
        n.ld2.good := word_is(o.ways[v].data, o.current[o.ld1.line]);
      end;
    end;
  end;
  n.pr2 := o.pr1;
  if o.pr1.valid then
    assert !pc_use(o, 1) "a probe reads the probe copy while another unit uses it";
    n.pr2.hit := false;
    for v: way_t do
      n.pr2.seen[v] := o.ways[v].state != I;
      if o.ways[v].state != I & o.ways[v].line = o.pr1.line then
        n.pr2.hit := true;
        n.pr2.way := v;
        n.pr2.state := o.ways[v].state;
      end;
    end;
  end;

  -- a store written this cycle is missed by every load that has already read
  if written != SLOTS then
    if n.ld2.valid & n.ld2.pending[written] then n.ld2.stale := true; end;
    if n.ld3.valid & n.ld3.pending[written] then n.ld3.stale := true; end;
  end;

  -- s0: requests at the pins
  clear_load(n.ld1);
  if ld.valid then
    if LOAD_BUDGET > 0 then
      n.loads_made := o.loads_made + 1;
    end;
    n.ld1.valid := true;
    n.ld1.line := ld.line;
    for i: slot_t do
      n.ld1.pending[i] := i < o.sq_count & o.sq[i].line = ld.line;
    end;
  end;
  clear_probe(n.pr1);
  if pr_in then
    k := probe_target(o);
    if o.sc_answer.valid & !o.sc_answer.replay then
      k := k - 1;
    end;
    n.pr1.valid := true;
    n.pr1.line := o.cs[k].line;
    n.cs[k].status := C_PROBING;
    n.probing := true;
  end;
end;

procedure l2_side(var n: machine_t; var o: machine_t);
begin
  -- requests leave once their line has left the writeback buffer
  for m: mshr_t do
    if o.mshrs[m].valid & !o.mshrs[m].sent & !in_wb(o, o.mshrs[m].line) then
      n.mshrs[m].sent := true;
    end;
  end;

  -- beat 1 of a line always follows its beat 0
  if o.beat1 then
    n.mshrs[o.beat1_mshr].beats := 2;
    n.beat1 := false;
    undefine n.beat1_mshr;
  end;
end;

-- units that start at the end of the cycle book the probe copy and banks ahead
procedure schedule(var n: machine_t; var o: machine_t);
var m: mshr_t;
    w: way_t;
    found: boolean;
    ok: boolean;
    free_wb: boolean;
    e: wb_t;
begin
  if n.order_count > 0 then
    m := n.order[0];
    if o.mshrs[m].valid & o.mshrs[m].beats = 2 & n.mshrs[m].stage = 0 &
       (n.mshrs[m].victim = V_NONE | n.mshrs[m].victim = V_DONE) then
      w := n.mshrs[m].way;
      if !bank_use(n, w, 2) & !bank_use(n, w, 3) & !refill_write(n, 2) & !refill_write(n, 3) &
         !pc_use(n, 4) then
        n.mshrs[m].stage := 1;
      end;
    end;
  end;

  if !n.ev.active then
    found := false;
    for k: mshr_t do
      if !found & n.mshrs[k].valid & n.mshrs[k].victim = V_EVICT then
        m := k;
        found := true;
      end;
    end;
    free_wb := false;
    for f: wb_t do
      if !n.wb[f].valid then
        free_wb := true;
        e := f;
      end;
    end;
    if found & free_wb then
      w := n.mshrs[m].way;
      ok := !pc_use(n, 2) & !bank_use(n, w, 5) & !bank_use(n, w, 6);
      if FIX_EVICT_AFTER_STORE then
        ok := ok & !exists i: slot_t do
                      i < n.sq_count & n.sq[i].stage >= 4 & n.sq[i].write & n.sq[i].way = w
                    end;
      end;
      if ok then
        n.ev.active := true;
        n.ev.mshr := m;
        n.ev.stage := 1;
        n.ev.way := w;
        n.ev.wb := e;
        n.ev.dirty := false;
        n.mshrs[m].victim := V_EVICTING;
        n.wb[e].valid := true;
        n.wb[e].filled := false;
      end;
    end;
  end;

  found := false;
  for i: slot_t do
    if !found & i < n.sq_count & n.sq[i].stage = 0 then
      found := true;
      if !n.sq[i].replay & !pc_use(n, 2) & !pc_use(n, 8) &
         !exists v: way_t do bank_use(n, v, 2) | bank_use(n, v, 8) end then
        n.sq[i].stage := 1;
      end;
    end;
  end;

  n.ld_ready := !tag_write(n, 2);
  n.pr_ready := !tag_write(n, 2) & !pc_use(n, 2);
  n.sc_ready := n.sq_count < SLOTS;
end;

procedure cycle(var n: machine_t; var o: machine_t; var ld: load_in_t; pr_in: boolean; sc_in: boolean;
                var pick: pick_in_t);
var written: slot_count_t;
    leaves: boolean;
    k: store_count_t;
    marked: boolean;
begin
  undefine n.sc_answer;
  n.sc_answer.valid := false;
  undefine n.wake;
  n.wake.valid := false;
  if o.last_write.valid then
    if o.last_write.age = 3 then
      undefine n.last_write;
      n.last_write.valid := false;
    else
      n.last_write.age := o.last_write.age + 1;
    end;
  end;
  if o.replay_window > 0 then
    n.replay_window := o.replay_window - 1;
  end;
  for w: way_t do
    if o.recent[w] > 0 then n.recent[w] := o.recent[w] - 1; end;
  end;

  core_sees_outputs(n, o);
  victim_choice(n, o, pick);
  store_pipeline(n, o, written, leaves);
  eviction(n, o);
  refill(n, o);
  lookup_decisions(n, o);
  lookup_front(n, o, ld, pr_in, written);
  l2_side(n, o);

  if leaves then
    pop_store(n);
  end;

  -- store commit at the pins; it is replayed if an older one is being replayed
  if sc_in then
    k := send_target(o);
    if o.sc_answer.valid & !o.sc_answer.replay then
      k := k - 1;
    end;
    marked := FIX_REPLAY_YOUNGER & (o.replay_window > 0 | n.replay_window = 5);
    n.sq[n.sq_count].valid := true;
    n.sq[n.sq_count].line := o.cs[k].line;
    n.sq[n.sq_count].field := o.cs[k].field;
    n.sq[n.sq_count].value := o.cs[k].value;
    n.sq[n.sq_count].stage := 0;
    n.sq[n.sq_count].replay := marked;
    n.sq_count := n.sq_count + 1;
    n.cs[k].status := C_SENT;
  end;

  schedule(n, o);
end;

function common_legal(pr_in: boolean; sc_in: boolean): boolean;
begin
  return (!pr_in | (st.pr_ready & !st.probing & probe_target(st) != STORES)) &
         (!sc_in | (st.sc_ready & send_target(st) != STORES));
end;

function load_legal(): boolean;
begin
  return st.ld_ready & !st.quiet & (LOAD_BUDGET = 0 | st.loads_made < LOAD_BUDGET) & (!ONE_LOAD | (!st.ld1.valid & !st.ld2.valid & !st.ld3.valid));
end;

procedure step(var ld: load_in_t; pr_in: boolean; sc_in: boolean; var pick: pick_in_t);
var o: machine_t;
begin
  o := st;
  cycle(st, o, ld, pr_in, sc_in, pick);
end;

startstate "reset"
begin
  undefine st;
  for w: way_t do
    st.ways[w].state := I;
    st.recent[w] := 0;
    st.disabled[w] := false;
  end;
  for m: mshr_t do
    st.mshrs[m].valid := false;
  end;
  st.alloc.valid := false;
  st.order_count := 0;
  st.beat1 := false;
  st.ev.active := false;
  for e: wb_t do
    st.wb[e].valid := false;
  end;
  for i: slot_t do
    st.sq[i].valid := false;
  end;
  st.sq_count := 0;
  st.replay_window := 0;
  st.last_write.valid := false;
  st.ld1.valid := false;
  st.ld2.valid := false;
  st.ld3.valid := false;
  st.pr1.valid := false;
  st.pr2.valid := false;
  st.pr3.valid := false;
  st.pr_answer.valid := false;
  st.sc_answer.valid := false;
  st.wake.valid := false;
  st.ld_ready := true;
  st.pr_ready := true;
  st.sc_ready := true;
  for k: store_t do
    st.cs[k].valid := false;
  end;
  st.cs_count := 0;
  st.probing := false;
  st.quiet := false;
  st.loads_made := 0;
  st.stores_made := 0;
  st.disables_made := 0;
  st.next_value := 1;
  for l: line_t do
    for f: field_t do
      st.l2[l][f] := 0;
      st.current[l][f] := 0;
    end;
  end;
end;

-- one rule for each shape of the inputs, so that no two rules give the same cycle
ruleset pr_in: boolean; sc_in: boolean do
  rule "cycle"
    !victim_tie(st) & common_legal(pr_in, sc_in)
  ==>
  var ld: load_in_t;
      pick: pick_in_t;
  begin
    undefine ld;
    undefine pick;
    ld.valid := false;
    pick.valid := false;
    step(ld, pr_in, sc_in, pick);
  end;
  ruleset l: line_t do
    rule "cycle with load"
      load_legal() & !victim_tie(st) & common_legal(pr_in, sc_in)
    ==>
    var ld: load_in_t;
        pick: pick_in_t;
    begin
      undefine ld;
      undefine pick;
      ld.valid := true;
      ld.line := l;
      pick.valid := false;
      step(ld, pr_in, sc_in, pick);
    end;
  end;
  ruleset w: way_t do
    rule "cycle with victim tie"
      victim_tie(st) & common_legal(pr_in, sc_in)
    ==>
    var ld: load_in_t;
        pick: pick_in_t;
    begin
      undefine ld;
      undefine pick;
      ld.valid := false;
      pick.valid := true;
      pick.way := w;
      step(ld, pr_in, sc_in, pick);
    end;
  end;
  ruleset l: line_t; w: way_t do
    rule "cycle with load and victim tie"
      load_legal() & victim_tie(st) & common_legal(pr_in, sc_in)
    ==>
    var ld: load_in_t;
        pick: pick_in_t;
    begin
      undefine ld;
      undefine pick;
      ld.valid := true;
      ld.line := l;
      pick.valid := true;
      pick.way := w;
      step(ld, pr_in, sc_in, pick);
    end;
  end;
end;

-- L2 answers between two cycles: beat 0 of a line is registered, and beat 1 follows in the next cycle
ruleset m: mshr_t; g: grant_t do
  rule "L2 sends beat 0"
    !st.beat1 & st.mshrs[m].valid & st.mshrs[m].sent & st.mshrs[m].beats = 0 &
    (st.mshrs[m].kind = SHARED | g = G_E | g = G_M)
  ==>
  var l: line_t;
  begin
    l := st.mshrs[m].line;
    st.mshrs[m].beats := 1;
    st.mshrs[m].grant := g;
    st.mshrs[m].data := st.l2[l];
    -- an owner grant leaves the only valid copy in the cache
    if g = G_O | g = G_M then
      for f: field_t do
        st.l2[l][f] := NO_DATA;
      end;
    end;
    st.beat1 := true;
    st.beat1_mshr := m;
    st.order[st.order_count] := m;
    st.order_count := st.order_count + 1;
  end;
end;

-- L2 returns credits at will; the line leaves on them and L2 writes it on the last beat
ruleset e: wb_t do
  rule "victim leaves"
    st.wb[e].valid & st.wb[e].filled
  ==>
  begin
    st.l2[st.wb[e].line] := st.wb[e].data;
    undefine st.wb[e];
    st.wb[e].valid := false;
  end;
end;

-- the core takes a new store into program order; successive stores carry alternating values
ruleset l: line_t; f: field_t do
  rule "core store"
    !st.quiet & st.cs_count < STORES & (STORE_BUDGET = 0 | st.stores_made < STORE_BUDGET)
  ==>
  begin
    st.cs[st.cs_count].valid := true;
    st.cs[st.cs_count].line := l;
    st.cs[st.cs_count].field := f;
    st.cs[st.cs_count].value := st.next_value;
    st.cs[st.cs_count].status := C_PROBE;
    st.cs_count := st.cs_count + 1;
    st.next_value := 1 - st.next_value;
    if STORE_BUDGET > 0 then
      st.stores_made := st.stores_made + 1;
    end;
  end;
end;

-- the way-disable mask arrives through its handshake at any cycle; one way stays enabled
ruleset w: way_t do
  rule "way disable"
    !st.quiet & (DISABLE_BUDGET = 0 | st.disables_made < DISABLE_BUDGET) & (st.disabled[w] | forall v: way_t do v = w | !st.disabled[v] end)
  ==>
  begin
    st.disabled[w] := !st.disabled[w];
    if DISABLE_BUDGET > 0 then
      st.disables_made := st.disables_made + 1;
    end;
  end;
end;

rule "core quiet"
  QUIET & !st.quiet
==>
begin
  st.quiet := true;
end;

-- properties

function refilling(w: way_t): boolean;
begin
  return exists m: mshr_t do
    st.mshrs[m].valid & st.mshrs[m].stage >= 3 & st.mshrs[m].stage <= 4 & !st.mshrs[m].owned &
    st.mshrs[m].way = w
  end;
end;

function holds(l: line_t): boolean;
begin
  return exists w: way_t do st.ways[w].state != I & st.ways[w].line = l & !refilling(w) end;
end;

function pc_users(): 0..4;
var n: 0..4;
begin
  n := 0;
  for i: slot_t do
    if i < st.sq_count & (st.sq[i].stage = 2 | st.sq[i].stage = 8) then n := n + 1; end;
  end;
  if st.ev.active & st.ev.stage = 2 then n := n + 1; end;
  for m: mshr_t do
    if st.mshrs[m].valid & st.mshrs[m].stage = 4 then n := n + 1; end;
  end;
  if st.pr1.valid & n < 4 then n := n + 1; end;
  return n;
end;

function bank_users(w: way_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for i: slot_t do
    if i < st.sq_count & (st.sq[i].stage = 2 | (st.sq[i].stage = 8 & st.sq[i].write & st.sq[i].way = w)) then
      n := n + 1;
    end;
  end;
  if st.ev.active & st.ev.dirty & st.ev.way = w & (st.ev.stage = 5 | st.ev.stage = 6) then n := n + 1; end;
  for m: mshr_t do
    if st.mshrs[m].valid & (st.mshrs[m].stage = 2 | st.mshrs[m].stage = 3) & st.mshrs[m].way = w & n < 4 then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "the probe copy has one user a cycle"
  pc_users() <= 1;

invariant "a bank has one user from the top a cycle"
  forall w: way_t do bank_users(w) <= 1 end;

invariant "a line is in at most one way"
  forall v: way_t do forall w: way_t do
    v = w | st.ways[v].state = I | st.ways[w].state = I | st.ways[v].line != st.ways[w].line
  end end;

invariant "a line has at most one entry"
  forall m: mshr_t do forall k: mshr_t do
    m = k | !st.mshrs[m].valid | !st.mshrs[k].valid | st.mshrs[m].line != st.mshrs[k].line
  end end;

invariant "a valid way holds the current value of its line"
  forall w: way_t do
    st.ways[w].state = I | refilling(w) | word_is(st.ways[w].data, st.current[st.ways[w].line])
  end;

invariant "a clean line matches L2"
  forall w: way_t do
    (st.ways[w].state != S & st.ways[w].state != E) | refilling(w) | upgrading(st, w) |
    word_is(st.l2[st.ways[w].line], st.current[st.ways[w].line])
  end;

invariant "no dirty data is lost"
  forall l: line_t do
    holds(l) |
    word_is(st.l2[l], st.current[l]) |
    (exists e: wb_t do st.wb[e].valid & st.wb[e].filled & st.wb[e].line = l &
                       word_is(st.wb[e].data, st.current[l]) end) |
    (exists m: mshr_t do st.mshrs[m].valid & st.mshrs[m].line = l & st.mshrs[m].beats > 0 &
                         word_is(st.mshrs[m].data, st.current[l]) end)
  end;

function drained(): boolean;
begin
  return st.cs_count = 0 & st.sq_count = 0 & !st.ev.active &
         (forall m: mshr_t do !st.mshrs[m].valid end) &
         (forall e: wb_t do !st.wb[e].valid end);
end;

-- once the core stops taking new work, every store commits and every miss completes
liveness "everything drains once the core is quiet"
  !st.quiet | drained();
