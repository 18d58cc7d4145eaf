module l1d_ref_model
  import l1d_tb_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,

  input logic [1:0]            ld_valid,
  input logic [1:0]            ld_ready,
  input logic [1:0][11:0]      ld_idx,
  input logic [1:0][35:0]      ld_ptag,
  input logic [1:0]            ld_kill_s1,
  input logic [1:0]            ld_kill_s2,
  input logic [1:0]            ld_resp_valid,
  input logic [1:0]            ld_resp_hit,
  input logic [1:0]            ld_resp_replay,
  input logic [1:0]            ld_resp_error,
  input logic [1:0][3:0]       ld_resp_mshr,
  input logic [1:0][63:0]      ld_resp_data,
  input logic                  ld_wake_valid,
  input logic [3:0]            ld_wake_mshr,

  input logic                  pr_valid,
  input logic                  pr_ready,
  input logic [11:0]           pr_idx,
  input logic [35:0]           pr_ptag,
  input logic                  pr_kill_s1,
  input logic                  pr_kill_s2,
  input logic                  pr_resp_valid,
  input logic                  pr_resp_hit,
  input logic                  pr_resp_miss,
  input logic                  pr_resp_replay,
  input logic                  pr_resp_error,
  input logic [3:0]            pr_resp_mshr,

  input logic                  sc_valid,
  input logic                  sc_ready,
  input logic [47:3]           sc_paddr,
  input logic [63:0]           sc_data,
  input logic [7:0]            sc_mask,
  input logic                  sc_resp_valid,
  input logic                  sc_resp_replay,
  input logic                  sc_resp_error,

  input logic                  l2_req_valid,
  input logic                  l2_req_ready,
  input logic [41:0]           l2_req_addr,
  input logic                  l2_req_unique,
  input logic [3:0]            l2_req_id,
  input logic                  l2_rf_valid,
  input logic [3:0]            l2_rf_id,
  input logic                  l2_rf_beat,
  input logic                  l2_link_up
);

  localparam int PROBE_PORT = 2;
  localparam int SWEEP_CYCLES = 64;
  localparam int GRACE_CYCLES = 3;
  localparam int STORE_BOUND = 24;
  localparam int READY_TO_WAKE = 6;
  localparam int READY_BOUND = 100;

  localparam int CORE_DOWN = 0;
  localparam int CORE_GRACE = 1;
  localparam int CORE_RUN = 2;

  typedef struct packed {
    int port;
    int s0;
    logic [11:0] idx;
    logic have_addr;
    waddr_t waddr;
    int need;
    logic snap;
    logic exp_defined;
    logic exp_poison;
    logic [63:0] exp_value;
    logic bank_shadow;
  } lookup_t;

  typedef struct packed {
    int port;
    int s0;
    waddr_t waddr;
    int need;
    logic [63:0] data;
    logic error;
  } late_check_t;

  typedef struct packed {
    int seq;
    waddr_t waddr;
    logic [63:0] data;
    logic [7:0] mask;
    int cycle;
  } store_t;

  typedef struct packed {
    int id;
    line_t line;
    logic need_unique;
    int cycle;
  } waiter_t;

  // architectural memory: the last written value of every word the cache has been given
  logic [63:0] arch_value [waddr_t];
  logic arch_poison [waddr_t];

  // requests in flight at the core ports
  lookup_t lookups[$];
  late_check_t late_checks[$];
  store_t stores[$];
  int store_accepted = 0;
  int store_responded = 0;
  int replay_barrier = -1;

  // miss-status registers as seen at the pins
  logic mshr_active [16];
  line_t mshr_line [16];
  logic mshr_unique [16];
  int mshr_beats [16];
  int mshr_waiters [16];
  waiter_t early_waiters[$];
  int mshr_last_response [16];
  int woken_cycle [line_t];
  logic port0_killed [int];
  int ready_low_cycles[$];
  logic store_late_seen = 1'b0;
  logic store_in_writeback [int];
  logic store_writeback_unknown [int];
  int evicted_cycle [line_t];

  // Damaged tag entries, by set and copy (index 4 * set + copy: load port 0, load port 1, probe). The tests that
  // damage an entry keep one way enabled, so the next refill of the set rewrites it. An armed fault takes effect
  // with the next refill of its set, and a lookup sees a refill's tag write from the s0 four cycles before the wake-up.
  int fault_kind [int];
  int fault_old_kind [int];
  int fault_from [int];
  line_t fault_real_line [int];
  line_t fault_shown_line [int];
  int armed_kind [int];
  logic [35:0] armed_tag_flip [int];
  int tag_error_responses = 0;

  // reset tracking
  int core_state = CORE_DOWN;
  int grace_start = 0;
  logic released = 1'b0;
  int release_cycle = 0;
  int reset_low_cycles = 0;
  logic down_fault_seen = 1'b0;
  int first_ready_cycle = -1;

  // event trace for the log, with +trace
  logic trace = 1'b0;
  int trace_from = 0;

  // figures and counters
  int max_load_latency = 0;
  int max_probe_latency = 0;
  int window_start = -1;
  int window_end = -1;
  int window_load_hits = 0;
  int window_probe_hits = 0;
  int load_hits = 0;
  int load_misses = 0;
  int load_replays = 0;
  int load_errors = 0;
  int probe_hits = 0;
  int probe_misses = 0;
  int probe_replays = 0;
  int stores_written = 0;
  int stores_replayed = 0;
  int killed = 0;

  initial begin
    trace = $test$plusargs("trace");
    void'($value$plusargs("trace_from=%d", trace_from));
    for (int m = 0; m < 16; m++) begin
      mshr_active[m] = 1'b0;
      mshr_line[m] = '0;
      mshr_unique[m] = 1'b0;
      mshr_beats[m] = 0;
      mshr_waiters[m] = 0;
      mshr_last_response[m] = -1;
    end
  end

  function automatic void set_window(int start, int length);
    window_start = start;
    window_end = start + length;
    window_load_hits = 0;
    window_probe_hits = 0;
  endfunction

  // architectural memory
  function automatic logic word_known(waddr_t waddr);
    return arch_value.exists(waddr);
  endfunction

  function automatic logic [63:0] word_value(waddr_t waddr);
    return arch_value.exists(waddr) ? arch_value[waddr] : '0;
  endfunction

  function automatic logic word_poisoned(waddr_t waddr);
    return arch_poison.exists(waddr) ? arch_poison[waddr] : 1'b0;
  endfunction

  // an error written into the cache's copy alone, by error injection
  function automatic void expect_uncorrectable(waddr_t waddr);
    if (!arch_value.exists(waddr))
      l1d_tb.fail($sformatf("model: word %h is not in the cache", waddr));
    arch_poison[waddr] = 1'b1;
  endfunction

  // a dirty line whose victim tag was uncorrectable is gone, and L2's copy of it is stale
  function automatic void lose_line(line_t line);
    for (int w = 0; w < 8; w++) begin
      arch_value.delete(word_addr(line, w));
      arch_poison.delete(word_addr(line, w));
    end
  endfunction

  // tag faults
  function automatic void arm_tag_fault(int set, logic [2:0] copies, int kind, logic [35:0] tag_flip);
    for (int copy = 0; copy < 3; copy++)
      if (copies[copy]) begin
        armed_kind[4 * set + copy] = kind;
        armed_tag_flip[4 * set + copy] = tag_flip;
      end
  endfunction

  function automatic int fault_of(int copy, int set, int s0);
    int key;
    key = 4 * set + copy;
    if (!fault_kind.exists(key))
      return FAULT_NONE;
    return s0 >= fault_from[key] ? fault_kind[key] : fault_old_kind[key];
  endfunction

  function automatic void refill_tag_written(line_t line, int wake_cycle);
    int set;
    int key;
    set = int'(line[5:0]);
    for (int copy = 0; copy < 3; copy++) begin
      key = 4 * set + copy;
      if (!fault_kind.exists(key) && !armed_kind.exists(key))
        continue;
      fault_old_kind[key] = fault_kind.exists(key) ? fault_kind[key] : FAULT_NONE;
      fault_kind[key] = armed_kind.exists(key) ? armed_kind[key] : FAULT_NONE;
      fault_from[key] = wake_cycle - 4;
      if (fault_kind[key] == FAULT_MOVED) begin
        fault_real_line[key] = line;
        fault_shown_line[key] = {line[41:6] ^ armed_tag_flip[key], line[5:0]};
      end
      armed_kind.delete(key);
      armed_tag_flip.delete(key);
    end
  endfunction

  function automatic void refill_line(line_t line, logic [511:0] data, logic [7:0] poison, logic keep_own);
    waddr_t waddr;
    if (keep_own)
      return;
    for (int w = 0; w < 8; w++) begin
      waddr = word_addr(line, w);
      if (arch_value.exists(waddr) && !arch_poison[waddr] && !poison[w] && arch_value[waddr] != data[64*w +: 64])
        l1d_tb.fail($sformatf("L2 sends %h for word %h whose last written value is %h: a dirty line was lost",
                              data[64*w +: 64], waddr, arch_value[waddr]));
      arch_value[waddr] = data[64*w +: 64];
      arch_poison[waddr] = poison[w];
    end
  endfunction

  function automatic logic store_pending_to_line(line_t line);
    foreach (stores[i])
      if (line_of(stores[i].waddr) == line)
        return 1'b1;
    return 1'b0;
  endfunction

  // a victim may hold stores that have written but not yet been answered
  function automatic void check_writeback_beat(line_t line, logic beat, logic [255:0] data, logic [3:0] poison);
    waddr_t waddr;
    logic [63:0] expected;
    int unanswered[$];
    int fewest_stores;
    int most_stores;
    for (int k = 0; k < 4; k++) begin
      waddr = word_addr(line, 4 * int'(beat) + k);
      if (!arch_value.exists(waddr)) begin
        l1d_tb.fail($sformatf("writeback of word %h, which the cache was never given", waddr));
        continue;
      end
      if (arch_poison[waddr]) begin
        if (!poison[k])
          l1d_tb.fail($sformatf("writeback of word %h without poison, but the word is uncorrectable", waddr));
        continue;
      end
      if (poison[k]) begin
        l1d_tb.fail($sformatf("writeback of word %h with poison, but the word is good", waddr));
        continue;
      end

      // the beat must carry the word after some prefix of its unanswered stores
      unanswered.delete();
      foreach (stores[i])
        if (stores[i].waddr == waddr)
          unanswered.push_back(i);
      expected = arch_value[waddr];
      fewest_stores = data[64*k +: 64] == expected ? 0 : -1;
      most_stores = fewest_stores;
      foreach (unanswered[n]) begin
        expected = merge_bytes(expected, stores[unanswered[n]].data, stores[unanswered[n]].mask);
        if (data[64*k +: 64] == expected) begin
          if (fewest_stores < 0)
            fewest_stores = n + 1;
          most_stores = n + 1;
        end
      end
      if (fewest_stores < 0) begin
        l1d_tb.fail($sformatf("writeback of word %h carries %h, expected %h", waddr, data[64*k +: 64],
                              arch_value[waddr]));
        continue;
      end

      // a store that leaves the word as it was cannot be told in or out of the beat
      foreach (unanswered[n])
        if (n < fewest_stores)
          store_in_writeback[stores[unanswered[n]].seq] = 1'b1;
        else if (n < most_stores)
          store_writeback_unknown[stores[unanswered[n]].seq] = 1'b1;
    end
    if (beat)
      evicted_cycle[line] = l1d_tb.cycle;
  endfunction

  function automatic void check_load_value(int port, int s0, waddr_t waddr, logic defined, logic poisoned,
                                           logic [63:0] expected, logic [63:0] data, logic error);
    if (!defined)
      l1d_tb.fail($sformatf("ld%0d: hit on word %h (cycle %0d), which the cache was never given", port, waddr, s0));
    else if (poisoned) begin
      if (!error)
        l1d_tb.fail($sformatf("ld%0d: word %h (cycle %0d) is uncorrectable but resp_error is low, data %h", port,
                              waddr, s0, data));
    end
    else begin
      if (error)
        l1d_tb.fail($sformatf("ld%0d: resp_error on word %h (cycle %0d), which is good", port, waddr, s0));
      else if (data != expected)
        l1d_tb.fail($sformatf("ld%0d: word %h (accepted in cycle %0d) returns %h, expected %h", port, waddr, s0,
                              data, expected));
    end
  endfunction

  function automatic void take_snapshot(int i);
    waddr_t waddr;
    waddr = lookups[i].waddr;
    lookups[i].snap = 1'b1;
    lookups[i].exp_defined = arch_value.exists(waddr);
    lookups[i].exp_value = arch_value.exists(waddr) ? arch_value[waddr] : '0;
    lookups[i].exp_poison = arch_poison.exists(waddr) ? arch_poison[waddr] : 1'b0;
  endfunction

  // loads whose older stores have now all been answered
  function automatic void resolve_late();
    waddr_t waddr;
    foreach (lookups[i])
      if (lookups[i].port != PROBE_PORT && lookups[i].have_addr && !lookups[i].snap
          && lookups[i].need == store_responded)
        take_snapshot(i);
    for (int i = late_checks.size() - 1; i >= 0; i--)
      if (late_checks[i].need == store_responded) begin
        waddr = late_checks[i].waddr;
        check_load_value(late_checks[i].port, late_checks[i].s0, waddr, arch_value.exists(waddr),
                         arch_poison.exists(waddr) ? arch_poison[waddr] : 1'b0,
                         arch_value.exists(waddr) ? arch_value[waddr] : '0, late_checks[i].data,
                         late_checks[i].error);
        late_checks.delete(i);
      end
  endfunction

  function automatic void apply_store(store_t store);
    line_t line;
    line = line_of(store.waddr);
    if (!l1d_tb.l2.had_permission(line, store.cycle))
      l1d_tb.fail($sformatf("store %0d to %h written, but the cache has no write permission for the line (view %0d)",
                            store.seq, store.waddr, l1d_tb.l2.view_of(line)));
    l1d_tb.l2.note_store(line);
    if (evicted_cycle.exists(line) && evicted_cycle[line] >= store.cycle && !store_in_writeback.exists(store.seq)
        && !store_writeback_unknown.exists(store.seq))
      l1d_tb.fail($sformatf("store %0d to %h, accepted in cycle %0d, written after its line left in a writeback in cycle %0d",
                            store.seq, store.waddr, store.cycle, evicted_cycle[line]));
    if (store_in_writeback.exists(store.seq))
      store_in_writeback.delete(store.seq);
    if (store_writeback_unknown.exists(store.seq))
      store_writeback_unknown.delete(store.seq);
    if (!arch_value.exists(store.waddr)) begin
      l1d_tb.fail($sformatf("store %0d written to word %h, which the cache was never given", store.seq,
                            store.waddr));
      return;
    end
    if (store.mask == 8'hff) begin
      arch_value[store.waddr] = store.data;
      arch_poison[store.waddr] = 1'b0;
    end
    else if (!arch_poison[store.waddr]) begin
      arch_value[store.waddr] = merge_bytes(arch_value[store.waddr], store.data, store.mask);
    end
    stores_written++;
  endfunction

  // miss-status registers
  function automatic void add_waiter(int id, line_t line, logic need_unique, int cycle, string who);
    waiter_t waiter;
    if (mshr_active[id]) begin
      if (mshr_line[id] != line)
        l1d_tb.fail($sformatf("%s: miss for line %h names MSHR %0d, which requests line %h", who, line, id,
                              mshr_line[id]));
      if (need_unique && !mshr_unique[id])
        l1d_tb.fail($sformatf("%s: probe miss merged into MSHR %0d, a shared request", who, id));
      mshr_waiters[id]++;
      mshr_last_response[id] = cycle;
    end
    else begin
      waiter.id = id;
      waiter.line = line;
      waiter.need_unique = need_unique;
      waiter.cycle = cycle;
      early_waiters.push_back(waiter);
    end
  endfunction

  function automatic void mshr_request(int id, line_t line, logic unique_request);
    if (mshr_active[id])
      l1d_tb.fail($sformatf("MSHR %0d requests line %h before it has retired line %h", id, line, mshr_line[id]));
    mshr_active[id] = 1'b1;
    mshr_line[id] = line;
    mshr_unique[id] = unique_request;
    mshr_beats[id] = 0;
    mshr_waiters[id] = 0;
    mshr_last_response[id] = -1;
    for (int i = early_waiters.size() - 1; i >= 0; i--)
      if (early_waiters[i].id == id) begin
        if (early_waiters[i].line != line)
          l1d_tb.fail($sformatf("miss for line %h named MSHR %0d, which then requests line %h",
                                early_waiters[i].line, id, line));
        if (early_waiters[i].need_unique && !unique_request)
          l1d_tb.fail($sformatf("probe miss named MSHR %0d, which then sends a shared request", id));
        mshr_waiters[id]++;
        if (early_waiters[i].cycle > mshr_last_response[id])
          mshr_last_response[id] = early_waiters[i].cycle;
        early_waiters.delete(i);
      end
  endfunction

  function automatic void mshr_wake(int id, int cycle);
    if (!mshr_active[id]) begin
      l1d_tb.fail($sformatf("ld_wake for MSHR %0d, which has no request", id));
      return;
    end
    if (mshr_beats[id] < 2)
      l1d_tb.fail($sformatf("ld_wake for MSHR %0d after %0d refill beats", id, mshr_beats[id]));
    if (mshr_waiters[id] == 0)
      l1d_tb.fail($sformatf("MSHR %0d retires line %h, but no request was answered miss on it", id, mshr_line[id]));
    if (mshr_last_response[id] >= cycle)
      l1d_tb.fail($sformatf("ld_wake for MSHR %0d in the cycle of a miss response that names it", id));
    foreach (early_waiters[i])
      if (early_waiters[i].id == id && early_waiters[i].cycle >= cycle)
        l1d_tb.fail($sformatf("ld_wake for MSHR %0d in the cycle of a miss response that names it", id));
    woken_cycle[mshr_line[id]] = cycle;
    refill_tag_written(mshr_line[id], cycle);
    mshr_active[id] = 1'b0;
  endfunction

  function automatic void clear_core();
    lookups.delete();
    late_checks.delete();
    stores.delete();
    early_waiters.delete();
    arch_value.delete();
    arch_poison.delete();
    replay_barrier = store_accepted - 1;
    store_responded = store_accepted;
    ready_low_cycles.delete();
    store_late_seen = 1'b0;
    for (int m = 0; m < 16; m++)
      mshr_active[m] = 1'b0;
    store_in_writeback.delete();
    store_writeback_unknown.delete();
    fault_kind.delete();
    fault_old_kind.delete();
    fault_from.delete();
  endfunction

  // a lookup of a refilled line accepted in the cycle of its wake-up or the eight after it does not miss
  function automatic void check_not_missed(string who, line_t line, int s0);
    if (woken_cycle.exists(line) && s0 >= woken_cycle[line] && s0 <= woken_cycle[line] + 8)
      l1d_tb.fail($sformatf("%s: miss on line %h accepted in cycle %0d, %0d cycles after its wake-up", who, line, s0,
                            s0 - woken_cycle[line]));
  endfunction

  function automatic int find_lookup(int port);
    foreach (lookups[i])
      if (lookups[i].port == port)
        return i;
    return -1;
  endfunction

  function automatic void load_response(int port, int cycle);
    int i;
    int fault;
    int key;
    lookup_t entry;
    late_check_t late;
    i = find_lookup(port);
    if (ld_resp_valid[port]) begin
      if (i < 0) begin
        l1d_tb.fail($sformatf("ld%0d: response with no request outstanding", port));
        return;
      end
      entry = lookups[i];
      lookups.delete(i);
      if (cycle - entry.s0 != LOAD_LATENCY)
        l1d_tb.fail($sformatf("ld%0d: response after %0d cycles for the request of cycle %0d", port,
                              cycle - entry.s0, entry.s0));
      if (cycle - entry.s0 > max_load_latency)
        max_load_latency = cycle - entry.s0;
      if (ld_resp_hit[port] && ld_resp_replay[port])
        l1d_tb.fail($sformatf("ld%0d: resp_hit and resp_replay together", port));

      // a damaged tag entry in the port's copy
      fault = fault_of(port, int'(entry.waddr[8:3]), entry.s0);
      key = 4 * int'(entry.waddr[8:3]) + port;
      if (fault == FAULT_BAD) begin
        if (!ld_resp_hit[port] || !ld_resp_error[port] || ld_resp_replay[port])
          l1d_tb.fail($sformatf("ld%0d: load of %h (cycle %0d) reads an uncorrectable tag in its set, but gets hit %0b replay %0b error %0b",
                                port, entry.waddr, entry.s0, ld_resp_hit[port], ld_resp_replay[port],
                                ld_resp_error[port]));
        else
          tag_error_responses++;
        return;
      end
      if (fault == FAULT_MOVED && ld_resp_hit[port] && line_of(entry.waddr) == fault_real_line[key])
        l1d_tb.fail($sformatf("ld%0d: load of %h (cycle %0d) hits, but its tag entry now shows line %h", port,
                              entry.waddr, entry.s0, fault_shown_line[key]));
      if (fault == FAULT_MOVED && ld_resp_hit[port] && line_of(entry.waddr) == fault_shown_line[key]) begin
        load_hits++;
        check_load_value(port, entry.s0, word_addr(fault_real_line[key], int'(entry.waddr[2:0])), 1'b1,
                         word_poisoned(word_addr(fault_real_line[key], int'(entry.waddr[2:0]))),
                         word_value(word_addr(fault_real_line[key], int'(entry.waddr[2:0]))), ld_resp_data[port],
                         ld_resp_error[port]);
        return;
      end

      if (ld_resp_hit[port] && entry.bank_shadow && !port0_killed.exists(entry.s0))
        l1d_tb.fail($sformatf("ld1: hit in cycle %0d although ld0 took its bank in the same cycle", entry.s0));
      if (ld_resp_hit[port]) begin
        load_hits++;
        if (ld_resp_error[port])
          load_errors++;
        if (entry.s0 >= window_start && entry.s0 < window_end)
          window_load_hits++;
        if (entry.snap) begin
          check_load_value(port, entry.s0, entry.waddr, entry.exp_defined, entry.exp_poison, entry.exp_value,
                           ld_resp_data[port], ld_resp_error[port]);
        end
        else begin
          late.port = port;
          late.s0 = entry.s0;
          late.waddr = entry.waddr;
          late.need = entry.need;
          late.data = ld_resp_data[port];
          late.error = ld_resp_error[port];
          late_checks.push_back(late);
        end
      end
      else if (ld_resp_replay[port]) begin
        load_replays++;
      end
      else begin
        load_misses++;
        if (fault == FAULT_NONE)
          check_not_missed($sformatf("ld%0d", port), line_of(entry.waddr), entry.s0);
        add_waiter(int'(ld_resp_mshr[port]), line_of(entry.waddr), 1'b0, cycle, $sformatf("ld%0d", port));
      end
    end
    else if (i >= 0 && cycle - lookups[i].s0 >= LOAD_LATENCY) begin
      if (core_state == CORE_RUN)
        l1d_tb.fail($sformatf("ld%0d: no response for the request to %h accepted in cycle %0d", port,
                              lookups[i].waddr, lookups[i].s0));
      lookups.delete(i);
    end
  endfunction

  function automatic void probe_response(int cycle);
    int i;
    lookup_t entry;
    line_t line;
    i = find_lookup(PROBE_PORT);
    if (pr_resp_valid) begin
      if (i < 0) begin
        l1d_tb.fail("pr: response with no request outstanding");
        return;
      end
      entry = lookups[i];
      lookups.delete(i);
      line = line_of(entry.waddr);
      if (cycle - entry.s0 != PROBE_LATENCY)
        l1d_tb.fail($sformatf("pr: response after %0d cycles for the request of cycle %0d", cycle - entry.s0,
                              entry.s0));
      if (cycle - entry.s0 > max_probe_latency)
        max_probe_latency = cycle - entry.s0;
      if (int'(pr_resp_hit) + int'(pr_resp_miss) + int'(pr_resp_replay) + int'(pr_resp_error) != 1)
        l1d_tb.fail($sformatf("pr: response with hit %0b miss %0b replay %0b error %0b", pr_resp_hit, pr_resp_miss,
                              pr_resp_replay, pr_resp_error));
      if (fault_of(PROBE_PORT, int'(entry.waddr[8:3]), entry.s0) == FAULT_BAD) begin
        if (!pr_resp_error)
          l1d_tb.fail($sformatf("pr: probe of %h (cycle %0d) reads an uncorrectable tag in its set, but gets hit %0b miss %0b replay %0b",
                                entry.waddr, entry.s0, pr_resp_hit, pr_resp_miss, pr_resp_replay));
        else
          tag_error_responses++;
      end
      else if (pr_resp_error) begin
        l1d_tb.fail($sformatf("pr: pr_resp_error for the probe of %h (cycle %0d), but no tag of its set is uncorrectable",
                              entry.waddr, entry.s0));
      end
      else if (pr_resp_hit) begin
        probe_hits++;
        if (entry.s0 >= window_start && entry.s0 < window_end)
          window_probe_hits++;
        if (!l1d_tb.l2.had_permission(line, entry.s0))
          l1d_tb.fail($sformatf("pr: hit on line %h (cycle %0d) without write permission (view %0d)", line,
                                entry.s0, l1d_tb.l2.view_of(line)));
      end
      else if (pr_resp_miss) begin
        probe_misses++;
        if ((l1d_tb.l2.view_of(line) == VIEW_E || l1d_tb.l2.view_of(line) == VIEW_M) && woken_cycle.exists(line)
            && l1d_tb.l2.view_cycle[line] <= woken_cycle[line])
          check_not_missed("pr", line, entry.s0);
        add_waiter(int'(pr_resp_mshr), line, 1'b1, cycle, "pr");
      end
      else begin
        probe_replays++;
      end
    end
    else if (i >= 0 && cycle - lookups[i].s0 >= PROBE_LATENCY) begin
      if (core_state == CORE_RUN)
        l1d_tb.fail($sformatf("pr: no response for the probe of %h accepted in cycle %0d", lookups[i].waddr,
                              lookups[i].s0));
      lookups.delete(i);
    end
  endfunction

  // idle groups drive zeros, and each response kind has its fields
  function automatic void check_quiet_fields();
    for (int p = 0; p < 2; p++) begin
      if (!ld_resp_valid[p] && (ld_resp_hit[p] || ld_resp_replay[p] || ld_resp_error[p] || ld_resp_mshr[p] != 0
                                || ld_resp_data[p] != 0))
        l1d_tb.fail_rule($sformatf("ld%0d idle fields", p),
                         $sformatf("ld%0d: response fields not 0 while resp_valid is low (hit %0b replay %0b error %0b mshr %0d data %h)",
                                   p, ld_resp_hit[p], ld_resp_replay[p], ld_resp_error[p], ld_resp_mshr[p],
                                   ld_resp_data[p]));
      if (ld_resp_valid[p] && ld_resp_hit[p] && ld_resp_mshr[p] != 0)
        l1d_tb.fail_rule($sformatf("ld%0d hit mshr", p), $sformatf("ld%0d: resp_mshr %0d on a hit", p,
                                                                   ld_resp_mshr[p]));
      if (ld_resp_valid[p] && !ld_resp_hit[p] && (ld_resp_error[p] || ld_resp_data[p] != 0))
        l1d_tb.fail_rule($sformatf("ld%0d miss data", p),
                         $sformatf("ld%0d: resp_error %0b or resp_data %h on a miss or replay", p, ld_resp_error[p],
                                   ld_resp_data[p]));
      if (ld_resp_valid[p] && ld_resp_replay[p] && ld_resp_mshr[p] != 0)
        l1d_tb.fail_rule($sformatf("ld%0d replay mshr", p), $sformatf("ld%0d: resp_mshr %0d on a replay", p,
                                                                      ld_resp_mshr[p]));
    end
    if (!ld_wake_valid && ld_wake_mshr != 0)
      l1d_tb.fail_rule("wake idle", $sformatf("ld_wake_mshr %0d while ld_wake_valid is low", ld_wake_mshr));
    if (!pr_resp_valid && (pr_resp_hit || pr_resp_miss || pr_resp_replay || pr_resp_error || pr_resp_mshr != 0))
      l1d_tb.fail_rule("pr idle fields",
                       $sformatf("pr: response fields not 0 while pr_resp_valid is low (hit %0b miss %0b replay %0b error %0b mshr %0d)",
                                 pr_resp_hit, pr_resp_miss, pr_resp_replay, pr_resp_error, pr_resp_mshr));
    if (!sc_resp_valid && (sc_resp_replay || sc_resp_error))
      l1d_tb.fail_rule("sc idle fields", "sc: sc_resp_replay or sc_resp_error high while sc_resp_valid is low");
    if (!l2_req_valid && (l2_req_addr != 0 || l2_req_unique || l2_req_id != 0))
      l1d_tb.fail_rule("l2_req idle fields",
                       $sformatf("l2_req fields not 0 while l2_req_valid is low (addr %h unique %0b id %0d)",
                                 l2_req_addr, l2_req_unique, l2_req_id));
  endfunction

  function automatic void run_cycle(int cycle);
    int accepted_before;
    logic kill;
    lookup_t entry;
    store_t store;

    // tags and kills in s1 and s2
    for (int i = lookups.size() - 1; i >= 0; i--) begin
      if (lookups[i].s0 == cycle - 1) begin
        lookups[i].have_addr = 1'b1;
        if (lookups[i].port == PROBE_PORT) begin
          lookups[i].waddr = {pr_ptag, lookups[i].idx[11:3]};
          kill = pr_kill_s1;
        end
        else begin
          lookups[i].waddr = {ld_ptag[lookups[i].port], lookups[i].idx[11:3]};
          kill = ld_kill_s1[lookups[i].port];
        end
        if (kill) begin
          killed++;
          if (lookups[i].port == 0)
            port0_killed[lookups[i].s0] = 1'b1;
          lookups.delete(i);
        end
        else if (lookups[i].port != PROBE_PORT && store_responded >= lookups[i].need) begin
          take_snapshot(i);
        end
      end
      else if (lookups[i].s0 == cycle - 2) begin
        kill = lookups[i].port == PROBE_PORT ? pr_kill_s2 : ld_kill_s2[lookups[i].port];
        if (kill) begin
          killed++;
          if (lookups[i].port == 0)
            port0_killed[lookups[i].s0] = 1'b1;
          lookups.delete(i);
        end
      end
    end

    // store commits
    accepted_before = store_accepted;
    if (trace && cycle >= trace_from) begin
      for (int p = 0; p < 2; p++) begin
        if (ld_valid[p] && ld_ready[p])
          $display("%0d ld%0d accept idx %h", cycle, p, ld_idx[p]);
        if (ld_resp_valid[p])
          $display("%0d ld%0d resp hit %0b replay %0b error %0b mshr %0d data %h", cycle, p, ld_resp_hit[p],
                   ld_resp_replay[p], ld_resp_error[p], ld_resp_mshr[p], ld_resp_data[p]);
      end
      if (pr_valid && pr_ready)
        $display("%0d pr accept idx %h", cycle, pr_idx);
      if (pr_resp_valid)
        $display("%0d pr resp hit %0b miss %0b replay %0b mshr %0d", cycle, pr_resp_hit, pr_resp_miss, pr_resp_replay,
                 pr_resp_mshr);
      if (sc_valid && sc_ready)
        $display("%0d sc accept %0d paddr %h data %h mask %h", cycle, store_accepted, {sc_paddr, 3'b0}, sc_data,
                 sc_mask);
      if (sc_resp_valid)
        $display("%0d sc resp replay %0b", cycle, sc_resp_replay);
      if (ld_wake_valid)
        $display("%0d wake %0d", cycle, ld_wake_mshr);
      if (l2_req_valid && l2_req_ready)
        $display("%0d l2 req id %0d line %h unique %0b", cycle, l2_req_id, l2_req_addr, l2_req_unique);
      if (l2_rf_valid)
        $display("%0d l2 refill beat %0b id %0d", cycle, l2_rf_beat, l2_rf_id);
      if (!ld_ready[0] || !ld_ready[1] || !pr_ready || !sc_ready)
        $display("%0d ready ld %0b%0b pr %0b sc %0b", cycle, ld_ready[0], ld_ready[1], pr_ready, sc_ready);
    end

    if (sc_valid && sc_ready) begin
      store.seq = store_accepted;
      store.waddr = sc_paddr;
      store.data = sc_data;
      store.mask = sc_mask;
      store.cycle = cycle;
      stores.push_back(store);
      store_accepted++;
    end
    if (sc_resp_valid) begin
      if (stores.size() == 0) begin
        l1d_tb.fail("sc: response with no store outstanding");
      end
      else begin
        store = stores.pop_front();
        if (sc_resp_error && (!sc_resp_replay || store.seq <= replay_barrier))
          l1d_tb.fail($sformatf("sc: sc_resp_error for store %0d to %h with replay %0b, behind an older replay %0b",
                                store.seq, store.waddr, sc_resp_replay, store.seq <= replay_barrier));
        else if (store.seq > replay_barrier && fault_of(PROBE_PORT, int'(store.waddr[8:3]), cycle) == FAULT_BAD) begin
          if (!sc_resp_error)
            l1d_tb.fail($sformatf("sc: store %0d to %h reads an uncorrectable tag in its set, but gets replay %0b error 0",
                                  store.seq, store.waddr, sc_resp_replay));
          else
            tag_error_responses++;
        end
        else if (sc_resp_error) begin
          l1d_tb.fail($sformatf("sc: sc_resp_error for store %0d to %h, but no tag of its set is uncorrectable",
                                store.seq, store.waddr));
        end
        if (sc_resp_replay) begin
          stores_replayed++;
          replay_barrier = store_accepted - 1;
          if (store_in_writeback.exists(store.seq))
            l1d_tb.fail($sformatf("sc: store %0d to %h answered with replay, but its data left in a writeback",
                                  store.seq, store.waddr));
          store_in_writeback.delete(store.seq);
          store_writeback_unknown.delete(store.seq);
        end
        else begin
          if (store.seq <= replay_barrier)
            l1d_tb.fail($sformatf("sc: store %0d to %h written although an older store was answered with replay",
                                  store.seq, store.waddr));
          apply_store(store);
        end
        store_responded++;
        resolve_late();
      end
    end

    // responses
    load_response(0, cycle);
    load_response(1, cycle);
    probe_response(cycle);
    if (ld_wake_valid)
      mshr_wake(int'(ld_wake_mshr), cycle);

    // new requests
    for (int p = 0; p < 2; p++)
      if (ld_valid[p] && ld_ready[p]) begin
        entry = '0;
        entry.port = p;
        entry.s0 = cycle;
        entry.idx = ld_idx[p];
        entry.need = accepted_before;
        entry.bank_shadow = p == 1 && ld_valid[0] && ld_ready[0] && ld_idx[0][4:3] == ld_idx[1][4:3];
        lookups.push_back(entry);
      end
    if (pr_valid && pr_ready) begin
      entry = '0;
      entry.port = PROBE_PORT;
      entry.s0 = cycle;
      entry.idx = pr_idx;
      lookups.push_back(entry);
    end

    // L2 side
    if (l2_req_valid && l2_req_ready)
      mshr_request(int'(l2_req_id), l2_req_addr, l2_req_unique);
    if (l2_rf_valid) begin
      if (!mshr_active[l2_rf_id])
        l1d_tb.fail($sformatf("refill beat for MSHR %0d, which has no request", l2_rf_id));
      mshr_beats[l2_rf_id]++;
    end

    if (stores.size() > 0 && cycle - stores[0].cycle > STORE_BOUND && !store_late_seen && core_state == CORE_RUN) begin
      l1d_tb.fail($sformatf("sc: no response for store %0d to %h, accepted in cycle %0d, within %0d cycles",
                            stores[0].seq, stores[0].waddr, stores[0].cycle, STORE_BOUND));
      store_late_seen = 1'b1;
    end

    // the load ports drop ready only in the cycle before a refill's tag write
    if (core_state == CORE_RUN) begin
      if (ld_wake_valid) begin
        if (ready_low_cycles.size() > 0)
          void'(ready_low_cycles.pop_front());
      end
      if (!ld_ready[0] || !ld_ready[1])
        ready_low_cycles.push_back(cycle);
      if (ready_low_cycles.size() > 0 && cycle - ready_low_cycles[0] > READY_TO_WAKE) begin
        l1d_tb.fail($sformatf("load ports not ready in cycle %0d, but no wake-up follows", ready_low_cycles[0]));
        ready_low_cycles.delete();
      end
    end

    if (cycle % 256 == 0) begin
      foreach (port0_killed[s0])
        if (s0 < cycle - 16)
          port0_killed.delete(s0);
    end

    if (cycle % 256 == 0)
      foreach (early_waiters[i])
        if (cycle - early_waiters[i].cycle > 2000)
          l1d_tb.fail($sformatf("miss for line %h named MSHR %0d, which never requests it", early_waiters[i].line,
                                early_waiters[i].id));
  endfunction

  function automatic void down_cycle(int cycle);
    logic any_ready;
    if (!rst_n) begin
      released = 1'b0;
      reset_low_cycles++;
    end
    else if (!released) begin
      released = 1'b1;
      release_cycle = cycle;
    end
    if (reset_low_cycles <= GRACE_CYCLES)
      return;
    any_ready = (|ld_ready) || pr_ready || sc_ready;
    if ((|ld_resp_valid) || pr_resp_valid || sc_resp_valid || ld_wake_valid) begin
      if (!down_fault_seen)
        l1d_tb.fail("response or wake-up while the core is in reset or sweep");
      down_fault_seen = 1'b1;
    end
    if (released && !any_ready && !l2_link_up && cycle - release_cycle == READY_BOUND && l1d_tb.hresetn
        && l1d_tb.fabric_release_cycle < release_cycle)
      l1d_tb.fail($sformatf("core ports not ready %0d cycles after the core reset was released", READY_BOUND));
    if (any_ready || l2_link_up) begin
      if (!released || cycle - release_cycle < SWEEP_CYCLES) begin
        if (!down_fault_seen)
          l1d_tb.fail($sformatf("ready %0b%0b%0b%0b or l2_link_up %0b while the core is in reset or sweep", ld_ready[0],
                                ld_ready[1], pr_ready, sc_ready, l2_link_up));
        down_fault_seen = 1'b1;
      end
      else begin
        core_state = CORE_RUN;
        first_ready_cycle = cycle;
        $display("core ready in cycle %0d, %0d cycles after the reset was released", cycle, cycle - release_cycle);
      end
    end
  endfunction

  always @(posedge clk) begin
    int cycle;
    cycle = l1d_tb.cycle;

    if (core_state == CORE_RUN && !rst_n) begin
      core_state = CORE_GRACE;
      grace_start = cycle;
      $display("core reset asserted before cycle %0d", cycle);
    end
    if (core_state == CORE_GRACE) begin
      if (!l2_link_up || cycle - grace_start > GRACE_CYCLES) begin
        if (l2_link_up)
          l1d_tb.fail($sformatf("l2_link_up still high %0d cycles after the core reset was asserted",
                                cycle - grace_start));
        clear_core();
        core_state = CORE_DOWN;
        released = 1'b0;
        reset_low_cycles = cycle - grace_start;
        down_fault_seen = 1'b0;
      end
    end
    if (core_state == CORE_DOWN)
      down_cycle(cycle);
    if (core_state != CORE_DOWN)
      run_cycle(cycle);
    if (core_state != CORE_DOWN || reset_low_cycles > GRACE_CYCLES)
      check_quiet_fields();
  end

endmodule
