module l1d_miss_engine
  import l1d_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 cfg_valid,

  // new entries from the directory
  input  logic                                 alloc_valid,
  input  logic [MSHR_ID_BITS-1:0]              alloc_id,
  input  logic [LINE_ADDR_BITS-1:0]            alloc_line,
  input  logic                                 alloc_unique,
  input  logic                                 alloc_upgrade,
  input  logic                                 alloc_held_dirty,
  input  logic [2:0]                           alloc_way,
  input  logic                                 alloc_victim_valid,

  // L2 requests
  output logic                                 l2_req_valid,
  input  logic                                 l2_req_ready,
  output logic [LINE_ADDR_BITS-1:0]            l2_req_addr,
  output logic                                 l2_req_unique,
  output logic [MSHR_ID_BITS-1:0]              l2_req_id,

  // eviction: probe copy read and victim read slots
  output logic                                 evict_request,
  output logic [MSHR_ID_BITS-1:0]              evict_request_id,
  input  logic                                 evict_grant,
  output logic                                 victim_read_request,
  input  logic                                 victim_read_grant,
  output logic [WAYS-1:0]                      vr_en,
  output logic                                 vr_half,
  output logic [SET_BITS-1:0]                  vr_set,
  input  logic [TAG_BITS-1:0]                  pc_tag_any,
  input  logic [WAYS-1:0][2:0]                 pc_state,
  input  logic [WAYS-1:0][1:0]                 pc_tag_err,

  // writeback buffer
  input  logic [WRITEBACK_LINES-1:0]           wb_line_idle,
  output logic                                 wb_reserve_valid,
  output logic                                 wb_reserve_line,
  output logic                                 wb_address_valid,
  output logic                                 wb_address_line,
  output logic [LINE_ADDR_BITS-1:0]            wb_address,
  output logic                                 wb_release_valid,
  output logic                                 wb_release_line,
  output logic                                 wb_capture_valid,
  output logic                                 wb_capture_line,
  output logic                                 wb_capture_half,
  output logic [2:0]                           wb_capture_way,
  input  logic [WRITEBACK_LINES-1:0]           wb_valid,
  input  logic [WRITEBACK_LINES-1:0][LINE_ADDR_BITS-1:0] wb_line,

  // entries towards the refill buffer
  output logic [MSHRS-1:0]                     evict_done,
  output logic [MSHRS-1:0][SET_BITS-1:0]       entry_set,
  output logic [MSHRS-1:0][2:0]                entry_way,
  output logic [MSHRS-1:0]                     entry_no_data,
  input  logic                                 tag_write_valid,
  input  logic [MSHR_ID_BITS-1:0]              tag_write_id,
  input  logic [1:0]                           tag_write_grant,
  input  logic                                 tag_slot_grant,

  // E to M write of a store
  input  logic                                 modify_valid,
  input  logic [SET_BITS-1:0]                  modify_set,
  input  logic [2:0]                           modify_way,
  input  logic [TAG_BITS-1:0]                  modify_tag,
  input  logic [6:0]                           modify_check,

  // tag write to the ways
  output logic [WAYS-1:0]                      tw_en,
  output logic                                 tw_load,
  output logic                                 tw_probe,
  output logic [SET_BITS-1:0]                  tw_set,
  output logic [TAG_BITS-1:0]                  tw_tag,
  output logic                                 tw_valid,
  output logic [2:0]                           tw_state,
  output logic [6:0]                           tw_check_load,
  output logic [6:0]                           tw_check_probe,

  input  logic                                 inject_tag_arm,
  input  logic [6:0]                           inject_tag_mask,
  input  logic                                 inject_tag_keep_load,
  input  logic                                 inject_tag_keep_probe,
  output logic                                 inject_tag_used,

  output logic                                 sweep_done,
  output logic                                 l2_link_up,

  output logic                                 ecc_valid,
  output logic                                 ecc_uncorrectable,
  output logic [8:0]                           ecc_set_word,
  output logic [2:0]                           ecc_way,
  output logic                                 ecc_victim_lost
);

  typedef enum logic [2:0] {
    EVICT_IDLE,
    EVICT_TAG_REQUEST,
    EVICT_TAG_WAIT,
    EVICT_TAG_CHECK,
    EVICT_DATA_REQUEST,
    EVICT_DATA_WAIT
  } evict_state_t;

  // new entry, registered where it arrives
  logic                                record_valid;
  logic [MSHR_ID_BITS-1:0]             record_id;
  logic [LINE_ADDR_BITS-1:0]           record_line;
  logic                                record_unique;
  logic                                record_upgrade;
  logic                                record_held_dirty;
  logic [2:0]                          record_way;
  logic                                record_victim_valid;
  logic                                record_evict;

  // entries
  logic [MSHRS-1:0][LINE_ADDR_BITS-1:0] entry_line;
  logic [MSHRS-1:0]                    entry_unique;
  logic [MSHRS-1:0]                    entry_upgrade;
  logic [MSHRS-1:0]                    entry_held_dirty;
  logic [MSHRS-1:0]                    request_pending;

  // evictions in allocation order
  logic [MSHRS-1:0][MSHR_ID_BITS-1:0]  evict_queue;
  logic [MSHR_ID_BITS-1:0]             evict_head;
  logic [MSHR_ID_BITS-1:0]             evict_tail;
  logic [MSHR_ID_BITS:0]               evict_count;
  logic                                evict_start;
  evict_state_t                        evict_state;
  logic [MSHR_ID_BITS-1:0]             evict_id;
  logic                                evict_line;
  logic [2:0]                          evict_timer;
  logic                                free_line;
  logic [TAG_BITS-1:0]                 victim_tag;
  logic [2:0]                          victim_state;
  logic [1:0]                          victim_tag_err;
  logic                                victim_dirty;
  logic [SET_BITS-1:0]                 evict_set;
  logic [2:0]                          evict_way;

  // L2 request
  logic                                request_found;
  logic [MSHR_ID_BITS-1:0]             request_pick;
  logic                                request_held;
  logic                                request_load;
  logic                                request_send;

  // tag writes; refill tag writes wait for their slot in refill order
  localparam int SWEEP_BITS = 7;
  localparam int TAG_QUEUE = 4;

  logic [TAG_QUEUE-1:0][MSHR_ID_BITS-1:0] tag_queue_id;
  logic [TAG_QUEUE-1:0][1:0]              tag_queue_grant;
  logic [2:0]                             tag_count;
  logic [MSHR_ID_BITS-1:0]                refill_tag_id;
  logic [1:0]                             refill_tag_grant;

  logic [SWEEP_BITS-1:0]               sweep_count;
  logic                                sweep_active;
  logic [LINE_ADDR_BITS-1:0]           write_line;
  logic [TAG_BITS-1:0]                 write_tag;
  logic [2:0]                          write_state;
  logic [2:0]                          write_way;
  logic [SET_BITS-1:0]                 write_set;
  logic [6:0]                          probe_check;
  logic [6:0]                          load_check;
  logic [6:0]                          tag_flip;
  logic [6:0]                          load_flip;
  logic [6:0]                          probe_flip;
  logic                                tag_inject;
  logic                                tag_inject_consumed;

  // register the directory's record where it arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_id <= alloc_id;
    record_line <= alloc_line;
    record_unique <= alloc_unique;
    record_upgrade <= alloc_upgrade;
    record_held_dirty <= alloc_held_dirty;
    record_way <= alloc_way;
    record_victim_valid <= alloc_victim_valid;
  end

  assign record_evict = record_victim_valid & ~record_upgrade;

  for (genvar e = 0; e < MSHRS; e++) begin : g_entry
    logic                      line_clk;
    logic [LINE_ADDR_BITS-1:0] line_q;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_valid & (record_id == MSHR_ID_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q <= record_line;
    end

    assign entry_line[e] = line_q;
    assign entry_set[e] = line_q[SET_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_way <= '0;
      entry_unique <= '0;
      entry_upgrade <= '0;
      entry_held_dirty <= '0;
    end else if (record_valid) begin
      entry_way[record_id] <= record_way;
      entry_unique[record_id] <= record_unique;
      entry_upgrade[record_id] <= record_upgrade;
      entry_held_dirty[record_id] <= record_held_dirty;
    end
  end

  assign entry_no_data = entry_upgrade & entry_held_dirty;

  // one eviction at a time: writeback line, probe copy read, then both halves if dirty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_head <= '0;
      evict_tail <= '0;
      evict_count <= '0;
    end else begin
      if (record_valid & record_evict) begin
        evict_tail <= evict_tail + MSHR_ID_BITS'(1);
      end
      if (evict_start) begin
        evict_head <= evict_head + MSHR_ID_BITS'(1);
      end
      evict_count <= evict_count + (MSHR_ID_BITS + 1)'(record_valid & record_evict) - (MSHR_ID_BITS + 1)'(evict_start);
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid & record_evict) begin
      evict_queue[evict_tail] <= record_id;
    end
  end

  assign free_line = ~wb_line_idle[0];
  assign evict_start = (evict_state == EVICT_IDLE) & (evict_count != '0) & |wb_line_idle;
  assign evict_set = entry_set[evict_id];
  assign evict_way = entry_way[evict_id];
  assign victim_dirty = ((victim_state == STATE_M) | (victim_state == STATE_O)) & ~victim_tag_err[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_state <= EVICT_IDLE;
      evict_timer <= '0;
      evict_done <= '0;
      vr_en <= '0;
    end else begin
      evict_timer <= evict_timer + 3'd1;
      vr_en <= '0;
      if (record_valid) begin
        evict_done[record_id] <= ~record_evict;
      end
      case (evict_state)
        EVICT_IDLE: begin
          if (evict_start) begin
            evict_state <= EVICT_TAG_REQUEST;
          end
        end
        EVICT_TAG_REQUEST: begin
          if (evict_grant) begin
            evict_state <= EVICT_TAG_WAIT;
            evict_timer <= '0;
          end
        end
        EVICT_TAG_WAIT: begin
          if (evict_timer == 3'd2) begin
            evict_state <= EVICT_TAG_CHECK;
          end
        end
        EVICT_TAG_CHECK: begin
          if (victim_dirty) begin
            evict_state <= EVICT_DATA_REQUEST;
          end else begin
            evict_state <= EVICT_IDLE;
            evict_done[evict_id] <= 1'b1;
          end
        end
        EVICT_DATA_REQUEST: begin
          if (victim_read_grant) begin
            evict_state <= EVICT_DATA_WAIT;
            evict_timer <= '0;
            vr_en <= WAYS'(1) << evict_way;
          end
        end
        EVICT_DATA_WAIT: begin
          if (evict_timer == 3'd0) begin
            vr_en <= WAYS'(1) << evict_way;
          end
          if (evict_timer == 3'd3) begin
            evict_state <= EVICT_IDLE;
            evict_done[evict_id] <= 1'b1;
          end
        end
        default: begin
          evict_state <= EVICT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (evict_start) begin
      evict_id <= evict_queue[evict_head];
      evict_line <= free_line;
    end
    if ((evict_state == EVICT_TAG_WAIT) & (evict_timer == 3'd2)) begin
      victim_tag <= pc_tag_any;
      victim_state <= pc_state[evict_way];
      victim_tag_err <= pc_tag_err[evict_way];
    end
    vr_half <= (evict_state == EVICT_DATA_WAIT);
    vr_set <= evict_set;
  end

  assign evict_request = evict_state == EVICT_TAG_REQUEST;
  assign evict_request_id = evict_id;
  assign victim_read_request = evict_state == EVICT_DATA_REQUEST;

  assign wb_reserve_valid = evict_start;
  assign wb_reserve_line = free_line;
  assign wb_address_valid = (evict_state == EVICT_TAG_CHECK) & victim_dirty;
  assign wb_address_line = evict_line;
  assign wb_address = {victim_tag, evict_set};
  assign wb_release_valid = (evict_state == EVICT_TAG_CHECK) & ~victim_dirty;
  assign wb_release_line = evict_line;
  assign wb_capture_valid = (evict_state == EVICT_DATA_WAIT) & ((evict_timer == 3'd2) | (evict_timer == 3'd3));
  assign wb_capture_line = evict_line;
  assign wb_capture_half = evict_timer == 3'd3;
  assign wb_capture_way = evict_way;

  // tag errors seen by the eviction read; an uncorrectable one loses the victim
  assign ecc_valid = (evict_state == EVICT_TAG_CHECK) & |victim_tag_err;
  assign ecc_uncorrectable = victim_tag_err[1];
  assign ecc_set_word = {evict_set, 3'd0};
  assign ecc_way = evict_way;
  assign ecc_victim_lost = (evict_state == EVICT_TAG_CHECK) & victim_tag_err[1];

  // L2 requests, lowest entry first; a line still in the writeback buffer waits
  always_comb begin
    request_found = |request_pending;
    request_pick = '0;
    for (int e = MSHRS - 1; e >= 0; e--) begin
      if (request_pending[e]) begin
        request_pick = MSHR_ID_BITS'(e);
      end
    end
  end

  always_comb begin
    request_held = 1'b0;
    for (int i = 0; i < WRITEBACK_LINES; i++) begin
      if (wb_valid[i] & (wb_line[i] == entry_line[request_pick])) begin
        request_held = 1'b1;
      end
    end
  end

  assign request_load = ~l2_req_valid | l2_req_ready;
  assign request_send = request_found & ~request_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      request_pending <= '0;
    end else begin
      if (request_load) begin
        l2_req_valid <= request_send;
        if (request_send) begin
          request_pending[request_pick] <= 1'b0;
        end
      end
      if (record_valid) begin
        request_pending[record_id] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_addr <= '0;
      l2_req_unique <= 1'b0;
      l2_req_id <= '0;
    end else if (request_load) begin
      l2_req_addr <= request_send ? entry_line[request_pick] : '0;
      l2_req_unique <= request_send & entry_unique[request_pick];
      l2_req_id <= request_send ? request_pick : '0;
    end
  end

  // tag writes: sweep after reset, then refill W2 and store E to M, never in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      sweep_done <= 1'b0;
      l2_link_up <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_count <= sweep_count + SWEEP_BITS'(1);
      end
      sweep_done <= sweep_count == SWEEP_BITS'(SWEEP_CYCLES);
      l2_link_up <= sweep_done & cfg_valid;
    end
  end

  assign sweep_active = sweep_count != SWEEP_BITS'(SWEEP_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_count <= '0;
    end else begin
      tag_count <= tag_count + 3'(tag_write_valid) - 3'(tag_slot_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_slot_grant) begin
      for (int i = 0; i < TAG_QUEUE - 1; i++) begin
        tag_queue_id[i] <= tag_queue_id[i + 1];
        tag_queue_grant[i] <= tag_queue_grant[i + 1];
      end
    end
    if (tag_write_valid) begin
      tag_queue_id[tag_count - 3'(tag_slot_grant)] <= tag_write_id;
      tag_queue_grant[tag_count - 3'(tag_slot_grant)] <= tag_write_grant;
    end
  end

  assign refill_tag_id = tag_queue_id[0];
  assign refill_tag_grant = tag_queue_grant[0];
  assign write_way = entry_way[refill_tag_id];
  assign write_set = write_line[SET_BITS-1:0];
  assign write_line = entry_line[refill_tag_id];
  assign write_tag = write_line[LINE_ADDR_BITS-1:SET_BITS];

  // a line held in O keeps its dirty data and becomes M whatever the grant
  always_comb begin
    if (entry_no_data[refill_tag_id]) begin
      write_state = STATE_M;
    end else begin
      case (refill_tag_grant)
        GRANT_S: write_state = STATE_S;
        GRANT_E: write_state = STATE_E;
        GRANT_O: write_state = STATE_O;
        GRANT_M: write_state = STATE_M;
      endcase
    end
  end

  l1d_tag_ecc_enc u_probe_encode (
    .payload (sweep_active ? {TAG_BITS'(0), 3'(STATE_I)} : {write_tag, write_state}),
    .check   (probe_check)
  );

  l1d_tag_ecc_enc u_load_encode (
    .payload (sweep_active ? 39'd0 : {write_tag, 1'b1, 2'b00}),
    .check   (load_check)
  );

  assign tag_inject = tag_slot_grant & inject_tag_arm & ~tag_inject_consumed;
  assign tag_flip = tag_inject ? inject_tag_mask : 7'd0;
  assign load_flip = inject_tag_keep_load ? 7'd0 : tag_flip;
  assign probe_flip = inject_tag_keep_probe ? 7'd0 : tag_flip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_en <= '0;
      tag_inject_consumed <= 1'b0;
      inject_tag_used <= 1'b0;
    end else begin
      tw_en <= '0;
      if (sweep_active) begin
        tw_en <= '1;
      end else if (tag_slot_grant) begin
        tw_en <= WAYS'(1) << write_way;
      end else if (modify_valid) begin
        tw_en <= WAYS'(1) << modify_way;
      end
      tag_inject_consumed <= inject_tag_arm & (tag_inject_consumed | tag_inject);
      inject_tag_used <= tag_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      tw_load <= 1'b1;
      tw_probe <= 1'b1;
      tw_set <= sweep_count[SET_BITS-1:0];
      tw_tag <= '0;
      tw_valid <= 1'b0;
      tw_state <= STATE_I;
      tw_check_load <= load_check;
      tw_check_probe <= probe_check;
    end else if (tag_slot_grant) begin
      tw_load <= 1'b1;
      tw_probe <= 1'b1;
      tw_set <= write_set;
      tw_tag <= write_tag;
      tw_valid <= 1'b1;
      tw_state <= write_state;
      tw_check_load <= load_check ^ load_flip;
      tw_check_probe <= probe_check ^ probe_flip;
    end else begin
      tw_load <= 1'b0;
      tw_probe <= 1'b1;
      tw_set <= modify_set;
      tw_tag <= modify_tag;
      tw_valid <= 1'b1;
      tw_state <= STATE_M;
      tw_check_load <= load_check;
      tw_check_probe <= modify_check;
    end
  end

endmodule
