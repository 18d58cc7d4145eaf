module l1d_mshr_dir
  import l1d_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // lookups (0 load port 0, 1 load port 1, 2 probe)
  input  logic [2:0]                             lookup_valid_s2,
  input  logic [2:0][LINE_ADDR_BITS-1:0]         lookup_line_s2,
  input  logic [2:0]                             lookup_valid_s3,
  input  logic [2:0][LINE_ADDR_BITS-1:0]         lookup_line_s3,
  input  logic [1:0]                             load_store_pending_s2,

  // way outputs in s3
  input  logic [WAYS-1:0]                        ld0_hit,
  input  logic [WAYS-1:0]                        ld0_busy,
  input  logic [WAYS-1:0]                        ld0_line_valid,
  input  logic [WAYS-1:0]                        ld1_hit,
  input  logic [WAYS-1:0]                        ld1_busy,
  input  logic [WAYS-1:0]                        ld1_line_valid,
  input  logic [WAYS-1:0]                        pc_hit,
  input  logic [WAYS-1:0]                        pc_line_valid,
  input  logic [2:0]                             pc_state_any,

  // uncorrectable tags read by each lookup, in s3
  input  logic [WAYS-1:0]                        ld0_tag_bad,
  input  logic [WAYS-1:0]                        ld1_tag_bad,
  input  logic [WAYS-1:0]                        pc_tag_bad,

  // load results, valid in s4
  output logic [1:0]                             load_resp_valid,
  output logic [1:0]                             load_resp_hit,
  output logic [1:0]                             load_resp_replay,
  output logic [1:0][MSHR_ID_BITS-1:0]           load_resp_mshr,
  output logic [1:0][2:0]                        load_hit_way,

  // probe response pins
  output logic                                   pr_resp_valid,
  output logic                                   pr_resp_hit,
  output logic                                   pr_resp_miss,
  output logic                                   pr_resp_replay,
  output logic                                   pr_resp_error,
  output logic [MSHR_ID_BITS-1:0]                pr_resp_mshr,

  // new entries towards the miss engine, valid in the cycle after s4
  output logic                                   alloc_valid,
  output logic [MSHR_ID_BITS-1:0]                alloc_id,
  output logic [LINE_ADDR_BITS-1:0]              alloc_line,
  output logic                                   alloc_unique,
  output logic                                   alloc_upgrade,
  output logic                                   alloc_held_dirty,
  output logic [2:0]                             alloc_way,
  output logic                                   alloc_victim_valid,

  // tag write of a refill: booked for two cycles later, and in its cycle
  input  logic                                   w2_booked,
  input  logic [MSHR_ID_BITS-1:0]                w2_booked_id,
  input  logic                                   w2_valid,
  input  logic [MSHR_ID_BITS-1:0]                w2_id,

  output logic                                   ld_wake_valid,
  output logic [MSHR_ID_BITS-1:0]                ld_wake_mshr,

  // entry lookups for the slot scheduler and the store unit
  input  logic [MSHR_ID_BITS-1:0]                evict_lookup_id,
  output logic [SET_BITS-1:0]                    evict_set,
  output logic [2:0]                             evict_way,
  input  logic [MSHR_ID_BITS-1:0]                refill_lookup_id,
  output logic [2:0]                             refill_way,
  output logic                                   refill_no_data,
  input  logic [SET_BITS-1:0]                    store_check_set,
  output logic [WAYS-1:0]                        store_reserved,

  input  logic [WAYS-1:0]                        way_disable,
  input  logic [WRITEBACK_LINES-1:0]             wb_valid,
  input  logic [WRITEBACK_LINES-1:0][LINE_ADDR_BITS-1:0] wb_line
);

  // entries
  logic [MSHRS-1:0]                        entry_valid;
  logic [MSHRS-1:0]                        entry_open;
  logic [MSHRS-1:0]                        entry_reserving;
  logic [MSHRS-1:0]                        entry_unique;
  logic [MSHRS-1:0]                        entry_upgrade;
  logic [MSHRS-1:0]                        entry_held_dirty;
  logic [MSHRS-1:0][LINE_ADDR_BITS-1:0]    entry_line;
  logic [MSHRS-1:0][2:0]                   entry_way;
  logic [MSHRS-1:0][SET_BITS-1:0]          entry_set;
  logic [MSHRS-1:0]                        entry_busy;
  logic [MSHRS-1:0]                        s4_mask;
  logic [MSHRS-1:0]                        close_mask;
  logic [MSHRS-1:0]                        written_mask;
  logic [MSHRS-1:0]                        retire_mask;

  // ways refilled lately
  logic [RECENT_REFILL_ENTRIES-1:0]                 recent_valid;
  logic [RECENT_REFILL_ENTRIES-1:0][SET_BITS-1:0]   recent_set;
  logic [RECENT_REFILL_ENTRIES-1:0][2:0]            recent_way;
  logic [RECENT_REFILL_ENTRIES-1:0][4:0]            recent_count;
  logic [2:0]                                       recent_pointer;

  // s2 compares
  wire  [2:0]                          match_open;
  wire  [2:0]                          match_closed;
  wire  [2:0]                          match_mergeable;
  wire  [2:0][MSHR_ID_BITS-1:0]        match_id;
  wire  [2:0][WAYS-1:0]                reserved;
  wire  [2:0][WAYS-1:0]                candidates;
  wire  [2:0]                          room_now;
  wire  [2:0]                          room_after_one;
  wire  [2:0]                          wb_match;
  wire  [2:0][2:0]                     same_line_ahead;
  wire  [2:0][2:0]                     same_set_ahead;

  // s2 results registered for s3
  logic [2:0]                          s3_match_open;
  logic [2:0]                          s3_match_mergeable;
  logic [2:0]                          s3_match_closed;
  logic [2:0][MSHR_ID_BITS-1:0]        s3_match_id;
  logic [2:0][WAYS-1:0]                s3_reserved;
  wire  [2:0][WAYS-1:0]                reserved_now;
  logic [WAYS-1:0]                     victim_bit;
  logic [WAYS-1:0]                     last_bit;
  logic                                last_valid;
  logic [SET_BITS-1:0]                 last_set;
  logic [2:0]                          last_way;
  logic [2:0][WAYS-1:0]                s3_candidates;
  logic [2:0]                          s3_room_now;
  logic [2:0]                          s3_room_after_one;
  logic [2:0]                          s3_wb_match;
  logic [2:0][2:0]                     s3_same_line_ahead;
  logic [2:0][2:0]                     s3_same_set_ahead;
  logic                                s3_same_probe_load0;
  logic                                s3_same_probe_load1;
  logic                                s3_same_load0_load1;
  logic [1:0]                          s3_store_pending;

  // allocation of the previous cycle, bypassed to the lookups behind it
  logic                                previous_valid;
  logic [2:0]                          previous_port;
  logic [MSHR_ID_BITS-1:0]             previous_id;
  logic                                previous_unique;

  // s3 decisions
  logic [2:0]                          bypass_line;
  logic [2:0]                          bypass_set;
  logic [2:0]                          matched;
  logic                                probe_unique_match;
  logic [2:0][MSHR_ID_BITS-1:0]        matched_id;
  logic [2:0]                          room;
  logic                                free_available;
  logic [MSHR_ID_BITS-1:0]             free_id;

  logic                                probe_valid;
  logic                                probe_early_absent;
  logic                                probe_early_upgrade;
  logic                                probe_early_merge;
  logic                                probe_hit_any;
  logic                                probe_hit_or_bad;
  logic                                probe_bad;
  logic                                probe_error;
  logic                                probe_writable;
  logic                                probe_reserved_hit;
  logic                                probe_upgrade;
  logic                                probe_permission;
  logic                                probe_alloc;
  logic                                probe_merge;
  logic                                probe_miss;
  logic                                probe_replay;

  logic [1:0][WAYS-1:0]                load_hit_vector;
  logic [1:0][WAYS-1:0]                load_busy_vector;
  logic [1:0][WAYS-1:0]                load_bad_vector;
  logic [1:0]                          load_bad;
  logic [1:0]                          load_error;
  logic [1:0]                          load_valid;
  logic [1:0]                          load_hit_any;
  logic [1:0]                          load_blocked;
  logic [1:0]                          load_hit_ok;
  logic [1:0]                          load_early_merge;
  logic [1:0]                          load_early_new;
  logic [1:0]                          load_early_alloc;
  logic [1:0]                          load_matched_any;
  logic [1:0]                          load_want_alloc;
  logic [1:0]                          load_merge;
  logic [1:0]                          load_want_new;
  logic [1:0]                          load_join;
  logic [1:0]                          load_alloc;
  logic [1:0]                          load_miss;
  wire  [1:0][2:0]                     load_way;

  logic                                alloc_now;
  logic [2:0]                          alloc_port_now;

  // s4 allocation
  logic                                s4_valid;
  logic [MSHR_ID_BITS-1:0]             s4_id;
  logic [2:0]                          s4_port;
  logic [2:0][LINE_ADDR_BITS-1:0]      s4_port_line;
  logic [2:0][WAYS-1:0]                s4_port_line_valid;
  logic [2:0][WAYS-1:0]                s4_port_candidates;
  logic [LINE_ADDR_BITS-1:0]           s4_line;
  logic                                s4_unique;
  logic                                s4_upgrade;
  logic                                s4_held_dirty;
  logic [WAYS-1:0]                     s4_upgrade_hit;
  logic [WAYS-1:0]                     s4_line_valid;
  logic [WAYS-1:0]                     s4_candidates;
  logic                                s4_touch_valid;
  logic [SET_BITS-1:0]                 s4_touch_set;
  logic [2:0]                          s4_touch_way;
  logic [2:0]                          victim_way;
  logic                                victim_valid;

  // retire window
  logic [2:0]                          retire_valid;
  logic [2:0][MSHR_ID_BITS-1:0]        retire_id;

  // s2: compare each lookup with the entries
  for (genvar p = 0; p < 3; p++) begin : g_match
    // a probe merges only into a unique request
    l1d_mshr_match #(
      .WAYS        (WAYS),
      .UNIQUE_ONLY (p == 2)
    ) u_match (
      .line            (lookup_line_s2[p]),
      .entry_valid     (entry_valid),
      .entry_open      (entry_open),
      .entry_reserving (entry_reserving),
      .entry_unique    (entry_unique),
      .entry_upgrade   (entry_upgrade),
      .entry_line      (entry_line),
      .entry_way       (entry_way),
      .newest_valid    (s4_valid),
      .newest_id       (s4_id),
      .newest_line     (s4_line),
      .newest_unique   (s4_unique),
      .recent_valid    (recent_valid),
      .recent_set      (recent_set),
      .recent_way      (recent_way),
      .way_disable     (way_disable),
      .wb_valid        (wb_valid),
      .wb_line         (wb_line),
      .match_open      (match_open[p]),
      .match_closed    (match_closed[p]),
      .match_mergeable (match_mergeable[p]),
      .match_id        (match_id[p]),
      .reserved        (reserved[p]),
      .candidates      (candidates[p]),
      .room_now        (room_now[p]),
      .room_after_one  (room_after_one[p]),
      .wb_match        (wb_match[p])
    );

    for (genvar q = 0; q < 3; q++) begin : g_ahead
      assign same_line_ahead[p][q] = lookup_line_s2[p] == lookup_line_s3[q];
      assign same_set_ahead[p][q] = lookup_line_s2[p][SET_BITS-1:0] == lookup_line_s3[q][SET_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    s3_match_open <= match_open & lookup_valid_s2;
    s3_match_closed <= match_closed & lookup_valid_s2;
    s3_match_mergeable <= match_mergeable & lookup_valid_s2;
    s3_match_id <= match_id;
    s3_reserved <= reserved;
    s3_candidates <= candidates;
    s3_room_now <= room_now;
    s3_room_after_one <= room_after_one;
    s3_wb_match <= wb_match;
    s3_same_line_ahead <= same_line_ahead;
    s3_same_set_ahead <= same_set_ahead;
    s3_same_probe_load0 <= lookup_line_s2[2] == lookup_line_s2[0];
    s3_same_probe_load1 <= lookup_line_s2[2] == lookup_line_s2[1];
    s3_same_load0_load1 <= lookup_line_s2[0] == lookup_line_s2[1];
    s3_store_pending <= load_store_pending_s2;
  end

  // s3: a victim is reserved from its allocation; the last two choices are not yet in the s2 compares
  assign victim_bit = WAYS'(1) << victim_way;
  assign last_bit = WAYS'(1) << last_way;

  for (genvar p = 0; p < 3; p++) begin : g_reserved
    logic [SET_BITS-1:0] set_s3;

    assign set_s3 = lookup_line_s3[p][SET_BITS-1:0];
    assign reserved_now[p] = s3_reserved[p] | ((last_valid & (last_set == set_s3)) ? last_bit : '0) | ((s4_valid & ~s4_upgrade & (s4_line[SET_BITS-1:0] == set_s3)) ? victim_bit : '0);
  end

  // s3: merge with an entry or the one allocated a cycle ago
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      bypass_line[p] = previous_valid & |(s3_same_line_ahead[p] & previous_port);
      bypass_set[p] = previous_valid & |(s3_same_set_ahead[p] & previous_port);
      matched[p] = s3_match_open[p] | s3_match_closed[p] | bypass_line[p];
      matched_id[p] = bypass_line[p] ? previous_id : s3_match_id[p];
      room[p] = bypass_set[p] ? s3_room_after_one[p] : s3_room_now[p];
    end
  end

  assign free_available = ~&entry_busy;

  always_comb begin
    free_id = '0;
    for (int e = MSHRS - 1; e >= 0; e--) begin
      if (!entry_busy[e]) begin
        free_id = MSHR_ID_BITS'(e);
      end
    end
  end

  // probe: write permission, or allocate a unique request
  // terms from registers are formed first so that the way outputs, which arrive late, pass few gates
  assign probe_valid = lookup_valid_s3[2];
  assign probe_unique_match = s3_match_mergeable[2] | (bypass_line[2] & previous_unique);
  assign probe_early_absent = probe_valid & ~matched[2] & free_available & ~s3_wb_match[2] & room[2];
  assign probe_early_upgrade = probe_valid & ~matched[2] & free_available;
  assign probe_early_merge = probe_valid & probe_unique_match;

  // an uncorrectable tag anywhere in the set may hide the line, so the lookup ends in an error and takes nothing
  assign probe_hit_any = |pc_hit;
  assign probe_bad = |pc_tag_bad;
  assign probe_hit_or_bad = |(pc_hit | pc_tag_bad);
  assign probe_error = probe_valid & probe_bad;
  assign probe_writable = ~pc_state_any[0] & (pc_state_any[1] ^ pc_state_any[2]);
  assign probe_reserved_hit = |(pc_hit & reserved_now[2]);
  assign probe_upgrade = probe_hit_any & ~probe_writable;
  assign probe_permission = probe_valid & probe_hit_any & probe_writable & ~probe_reserved_hit & ~probe_bad;
  assign probe_alloc = (probe_early_absent & ~probe_hit_or_bad) | (probe_early_upgrade & probe_upgrade & ~probe_reserved_hit & ~probe_bad);
  assign probe_merge = probe_early_merge & ~probe_reserved_hit & ~(probe_hit_any & probe_writable) & ~probe_bad;
  assign probe_miss = probe_alloc | probe_merge;
  assign probe_replay = probe_valid & ~probe_permission & ~probe_miss & ~probe_bad;

  // loads: hit, merge, join this cycle's allocation, or allocate
  assign load_hit_vector[0] = ld0_hit;
  assign load_hit_vector[1] = ld1_hit;
  assign load_busy_vector[0] = ld0_busy;
  assign load_busy_vector[1] = ld1_busy;
  assign load_bad_vector[0] = ld0_tag_bad;
  assign load_bad_vector[1] = ld1_tag_bad;
  assign load_valid = lookup_valid_s3[1:0];

  // a load that matches in no way cannot hit a reserved one
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      load_early_merge[l] = load_valid[l] & ~s3_store_pending[l] & (s3_match_mergeable[l] | bypass_line[l]);
      load_early_new[l] = load_valid[l] & ~s3_store_pending[l] & ~matched[l] & ~s3_wb_match[l];
      load_early_alloc[l] = load_early_new[l] & room[l] & free_available;
      load_hit_any[l] = |load_hit_vector[l];
      load_bad[l] = |load_bad_vector[l];
      load_error[l] = load_valid[l] & load_bad[l];
      load_matched_any[l] = |(load_hit_vector[l] | load_busy_vector[l] | load_bad_vector[l]);
      load_blocked[l] = s3_store_pending[l] | |load_busy_vector[l] | |((load_hit_vector[l] | load_busy_vector[l]) & reserved_now[l]);
      load_hit_ok[l] = load_valid[l] & load_hit_any[l] & ~load_blocked[l] & ~load_bad[l];
      load_merge[l] = load_early_merge[l] & ~load_matched_any[l];
      load_want_new[l] = load_early_new[l] & ~load_matched_any[l];
      load_want_alloc[l] = load_early_alloc[l] & ~load_matched_any[l];
    end
  end

  assign load_join[0] = load_want_new[0] & probe_alloc & s3_same_probe_load0;
  assign load_alloc[0] = load_want_alloc[0] & ~probe_alloc;
  assign load_join[1] = load_want_new[1] & ((probe_alloc & s3_same_probe_load1) | (load_alloc[0] & s3_same_load0_load1));
  assign load_alloc[1] = load_want_alloc[1] & ~probe_alloc & ~load_want_alloc[0];
  assign load_miss = load_merge | load_join | load_alloc;

  for (genvar l = 0; l < 2; l++) begin : g_load_way
    logic [WAYS-1:0] hit;
    logic [2:0]      way;

    assign hit = load_hit_vector[l];

    always_comb begin
      way = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (hit[w]) begin
          way = 3'(w);
        end
      end
    end

    assign load_way[l] = way;
  end

  // one allocation a cycle, probe first
  assign alloc_now = probe_alloc | load_want_alloc[0] | load_want_alloc[1];
  assign alloc_port_now = {probe_alloc, load_alloc[1], load_alloc[0]};


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      s4_valid <= 1'b0;
      s4_touch_valid <= 1'b0;
      load_resp_valid <= '0;
      load_resp_hit <= '0;
      load_resp_replay <= '0;
      pr_resp_valid <= 1'b0;
      pr_resp_hit <= 1'b0;
      pr_resp_miss <= 1'b0;
      pr_resp_replay <= 1'b0;
      pr_resp_error <= 1'b0;
      pr_resp_mshr <= '0;
    end else begin
      previous_valid <= alloc_now;
      s4_valid <= alloc_now;
      s4_touch_valid <= |load_hit_ok;
      load_resp_valid <= load_valid;
      load_resp_hit <= load_hit_ok | load_error;
      load_resp_replay <= load_valid & ~load_hit_ok & ~load_miss & ~load_error;
      pr_resp_valid <= probe_valid;
      pr_resp_hit <= probe_permission;
      pr_resp_miss <= probe_miss;
      pr_resp_replay <= probe_replay;
      pr_resp_error <= probe_error;
      pr_resp_mshr <= probe_miss ? (matched[2] ? matched_id[2] : free_id) : '0;
    end
  end

  always_ff @(posedge clk) begin
    previous_port <= alloc_port_now;
    previous_id <= free_id;
    previous_unique <= probe_alloc;
    s4_id <= free_id;
    s4_port <= alloc_port_now;
    s4_port_line <= lookup_line_s3;
    s4_port_line_valid <= {pc_line_valid, ld1_line_valid, ld0_line_valid};
    s4_port_candidates <= s3_candidates;
    s4_unique <= probe_alloc;
    s4_upgrade <= probe_alloc & probe_upgrade;
    s4_held_dirty <= probe_alloc & probe_upgrade & (pc_state_any == STATE_O);
    s4_upgrade_hit <= pc_hit;
    s4_touch_set <= load_hit_ok[0] ? lookup_line_s3[0][SET_BITS-1:0] : lookup_line_s3[1][SET_BITS-1:0];
    s4_touch_way <= load_hit_ok[0] ? load_way[0] : load_way[1];
    load_hit_way <= load_way;
    for (int l = 0; l < 2; l++) begin
      load_resp_mshr[l] <= load_miss[l] ? (matched[l] ? matched_id[l] : free_id) : '0;
    end
  end

  // s4: the allocating port's line, then its victim way, reserved from here on
  always_comb begin
    s4_line = '0;
    s4_line_valid = '0;
    s4_candidates = '0;
    for (int p = 0; p < 3; p++) begin
      if (s4_port[p]) begin
        s4_line = s4_line | s4_port_line[p];
        s4_line_valid = s4_line_valid | s4_port_line_valid[p];
        s4_candidates = s4_candidates | s4_port_candidates[p];
      end
    end
  end

  l1d_victim_select #(
    .WAYS (WAYS)
  ) u_victim (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_set       ({lookup_line_s3[2][SET_BITS-1:0], lookup_line_s3[1][SET_BITS-1:0], lookup_line_s3[0][SET_BITS-1:0]}),
    .choose_valid   (s4_valid),
    .choose_port    (s4_port),
    .choose_set     (s4_line[SET_BITS-1:0]),
    .choose_upgrade (s4_upgrade),
    .upgrade_hit    (s4_upgrade_hit),
    .line_valid     (s4_line_valid),
    .candidates     (s4_candidates),
    .victim_way     (victim_way),
    .victim_valid   (victim_valid),
    .last_valid     (last_valid),
    .last_set       (last_set),
    .last_way       (last_way),
    .touch_valid    (s4_touch_valid),
    .touch_set      (s4_touch_set),
    .touch_way      (s4_touch_way)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_id <= s4_id;
    alloc_line <= s4_line;
    alloc_unique <= s4_unique;
    alloc_upgrade <= s4_upgrade;
    alloc_held_dirty <= s4_held_dirty;
    alloc_way <= victim_way;
    alloc_victim_valid <= victim_valid;
  end

  // entry state: allocated in s3, line, kind and way written in s4
  always_comb begin
    for (int e = 0; e < MSHRS; e++) begin
      s4_mask[e] = s4_valid & (s4_id == MSHR_ID_BITS'(e));
      close_mask[e] = w2_booked & (w2_booked_id == MSHR_ID_BITS'(e));
      written_mask[e] = w2_valid & (w2_id == MSHR_ID_BITS'(e));
      retire_mask[e] = retire_valid[2] & (retire_id[2] == MSHR_ID_BITS'(e));
    end
  end

  assign entry_busy = entry_valid | s4_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_open <= '0;
      entry_reserving <= '0;
      entry_unique <= '0;
      entry_upgrade <= '0;
      entry_held_dirty <= '0;
      entry_way <= '0;
    end else begin
      entry_valid <= (entry_valid & ~retire_mask) | s4_mask;
      entry_open <= (entry_open & ~close_mask) | s4_mask;
      entry_reserving <= (entry_reserving & ~written_mask) | s4_mask;
      if (s4_valid) begin
        entry_way[s4_id] <= victim_way;
        entry_unique[s4_id] <= s4_unique;
        entry_upgrade[s4_id] <= s4_upgrade;
        entry_held_dirty[s4_id] <= s4_held_dirty;
      end
    end
  end

  for (genvar e = 0; e < MSHRS; e++) begin : g_entry_line
    logic                      line_clk;
    logic [LINE_ADDR_BITS-1:0] line_q;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (s4_mask[e]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q <= s4_line;
    end

    assign entry_line[e] = line_q;
    assign entry_set[e] = line_q[SET_BITS-1:0];
  end

  // a refill's tag is written: merges stop, the entry retires three cycles later with a wake-up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= '0;
      ld_wake_valid <= 1'b0;
      ld_wake_mshr <= '0;
    end else begin
      retire_valid <= {retire_valid[1:0], w2_valid};
      ld_wake_valid <= retire_valid[2];
      ld_wake_mshr <= retire_valid[2] ? retire_id[2] : '0;
    end
  end

  always_ff @(posedge clk) begin
    retire_id <= {retire_id[1:0], w2_id};
  end

  // refilled ways stay out of victim choice for a while
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_count <= '0;
      recent_pointer <= '0;
    end else begin
      for (int r = 0; r < RECENT_REFILL_ENTRIES; r++) begin
        if (recent_count[r] != '0) begin
          recent_count[r] <= recent_count[r] - 5'd1;
        end
      end
      // the MSHR's own entry covers the tag write's cycle T, and the count covers an s2 in
      // T+1 to T+RECENT_REFILL_CYCLES-1, so the exclusion spans RECENT_REFILL_CYCLES cycles
      if (w2_valid) begin
        recent_count[recent_pointer] <= 5'(RECENT_REFILL_CYCLES - 1);
        recent_pointer <= recent_pointer + 3'd1;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < RECENT_REFILL_ENTRIES; r++) begin
      recent_valid[r] = recent_count[r] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (w2_valid) begin
      recent_set[recent_pointer] <= entry_set[w2_id];
      recent_way[recent_pointer] <= entry_way[w2_id];
    end
  end

  // lookups for the slot scheduler and the store unit
  assign evict_set = entry_set[evict_lookup_id];
  assign evict_way = entry_way[evict_lookup_id];
  assign refill_way = entry_way[refill_lookup_id];
  assign refill_no_data = entry_upgrade[refill_lookup_id] & entry_held_dirty[refill_lookup_id];

  always_comb begin
    store_reserved = '0;
    for (int w = 0; w < WAYS; w++) begin
      for (int e = 0; e < MSHRS; e++) begin
        if (entry_valid[e] & entry_reserving[e] & ~entry_upgrade[e] & (entry_set[e] == store_check_set) & (entry_way[e] == 3'(w))) begin
          store_reserved[w] = 1'b1;
        end
      end
    end
  end

endmodule
