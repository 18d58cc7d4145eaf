module l1d_slot_sched
  import l1d_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            ready_enable,

  output logic                            ld0_ready,
  output logic                            ld1_ready,
  output logic                            pr_ready,

  // requests from the miss engine
  input  logic                            refill_request,
  input  logic [MSHR_ID_BITS-1:0]         refill_request_id,
  input  logic                            evict_request,
  input  logic [MSHR_ID_BITS-1:0]         evict_request_id,
  input  logic                            victim_read_request,

  // grants, each for the slot after next
  output logic                            refill_grant,
  output logic                            refill_grant_inject,
  output logic                            victim_read_grant,
  output logic                            tag_write_grant,
  output logic                            evict_read_next,
  output logic [SET_BITS-1:0]             evict_set_next,
  output logic [2:0]                      evict_way_next,

  // directory lookups
  output logic [MSHR_ID_BITS-1:0]         refill_lookup_id,
  input  logic [2:0]                      refill_way,
  input  logic                            refill_no_data,
  output logic [MSHR_ID_BITS-1:0]         evict_lookup_id,
  input  logic [SET_BITS-1:0]             evict_set,
  input  logic [2:0]                      evict_way,

  // refill tag write: booked now, and in its slot
  output logic                            w2_booked,
  output logic [MSHR_ID_BITS-1:0]         w2_booked_id,
  output logic                            w2_valid,
  output logic [MSHR_ID_BITS-1:0]         w2_id,

  // store unit
  input  logic                            store_head_valid,
  input  logic                            store_head_noop,
  input  logic [1:0]                      store_head_bank,
  output logic                            store_issue,
  input  logic                            store_modify_need,
  input  logic [WAYS-1:0]                 store_write_ways_2,
  input  logic [WAYS-1:0]                 store_write_ways_3,
  input  logic [3:0]                      store_inflight_valid,
  input  logic [3:0][SET_BITS-1:0]        store_inflight_set,
  input  logic [3:0][2:0]                 store_inflight_way,
  input  logic                            store_write_now,
  output logic                            store_inject,

  input  logic                            inject_data_arm,
  output logic                            inject_data_used
);

  localparam int TAG_QUEUE = 4;

  // reservations by distance: entry d stands for the slot d cycles after this one; way_busy is the slot at distance 2
  logic [8:2]                   probe_busy;
  logic [8:2]                   probe_modify;
  logic [7:2][3:0]              store_bank_busy;
  logic [WAYS-1:0]              way_busy;
  logic [WAYS-1:0]              way_booked;

  logic                         refill_mask;
  logic                         evict_mask;
  logic                         victim_mask;
  logic                         modify_release;
  logic                         probe_slot_free;
  logic [WAYS-1:0]              refill_way_bit;
  logic [WAYS-1:0]              evict_way_bit;
  logic                         refill_ok;
  logic                         victim_ok;
  logic                         tag_ok;
  logic                         evict_conflict;
  logic                         evict_ok;
  logic [1:0]                   store_wait;
  logic                         store_starving;
  logic                         store_ok;
  logic                         probe_slot_used;
  logic                         refill_inject;
  logic                         inject_consumed;
  logic [3:0]                   store_bank;

  // refill tag writes wait here, in refill order, from the cycle after their W0 booking
  logic                                     tag_delay_valid;
  logic [MSHR_ID_BITS-1:0]                  tag_delay_id;
  logic [TAG_QUEUE-1:0][MSHR_ID_BITS-1:0]   tag_queue_id;
  logic [2:0]                               tag_count;
  logic                                     tag_push;
  logic                                     tag_queue_full;
  logic [1:0]                               w2_pipe_valid;
  logic [1:0][MSHR_ID_BITS-1:0]             w2_pipe_id;

  assign refill_lookup_id = refill_request_id;
  assign evict_lookup_id = evict_request_id;
  assign refill_way_bit = WAYS'(1) << refill_way;
  assign evict_way_bit = WAYS'(1) << evict_way;

  // a store's E to M slot is given back when the store will not write an E line
  assign modify_release = probe_modify[2] & ~store_modify_need;
  assign probe_slot_free = ~probe_busy[2] | modify_release;

  // a store that has waited three cycles for a read slot goes before new refill, victim, tag and eviction slots
  assign store_starving = store_wait == 2'd3;

  // probe copy at distance 2: refill tag write, eviction read, store read, else a probe
  assign tag_ok = (tag_count != 3'd0) & probe_slot_free & ~store_starving;

  always_comb begin
    evict_conflict = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (store_inflight_valid[i] & (store_inflight_set[i] == evict_set) & (store_inflight_way[i] == evict_way)) begin
        evict_conflict = 1'b1;
      end
    end
  end

  assign evict_ok = evict_request & ~evict_mask & probe_slot_free & ~tag_ok & ~evict_conflict & ~store_starving;

  // W0 and W1 at distances 2 and 3, in one way; a victim read the same in another; neither meets a store write in its way
  assign refill_ok = refill_request & ~refill_mask & ~tag_queue_full & ~store_starving & ~|((way_busy | store_write_ways_2 | store_write_ways_3) & refill_way_bit);
  assign victim_ok = victim_read_request & ~victim_mask & ~store_starving & ~|((way_busy | store_write_ways_2 | store_write_ways_3 | (refill_ok ? refill_way_bit : '0)) & evict_way_bit);
  assign way_booked = (refill_ok ? refill_way_bit : '0) | (victim_ok ? evict_way_bit : '0);

  // a store reads its bank in every way at distance 2, so no refill write or victim read may be in that slot;
  // it writes its bank at 8 and may write E to M at 9
  assign store_bank = 4'd1 << store_head_bank;
  assign store_ok = store_head_valid & ~store_head_noop & probe_slot_free & ~tag_ok & ~evict_ok & ~|way_booked & ~|way_busy & ((store_bank_busy[2] & store_bank) == 4'd0);
  assign store_issue = store_ok | (store_head_valid & store_head_noop);

  assign probe_slot_used = (probe_busy[2] & ~modify_release) | tag_ok | evict_ok | store_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_busy <= '0;
      probe_modify <= '0;
      store_bank_busy <= '0;
      way_busy <= '0;
      refill_mask <= 1'b0;
      evict_mask <= 1'b0;
      victim_mask <= 1'b0;
      ld0_ready <= 1'b0;
      ld1_ready <= 1'b0;
      pr_ready <= 1'b0;
      store_wait <= '0;
    end else begin
      for (int d = 2; d < 8; d++) begin
        probe_busy[d] <= probe_busy[d + 1];
        probe_modify[d] <= probe_modify[d + 1];
      end
      probe_busy[8] <= store_ok;
      probe_modify[8] <= store_ok;
      for (int d = 2; d < 7; d++) begin
        store_bank_busy[d] <= store_bank_busy[d + 1];
      end
      store_bank_busy[7] <= store_ok ? store_bank : 4'd0;
      way_busy <= way_booked;
      refill_mask <= refill_ok;
      evict_mask <= evict_ok;
      victim_mask <= victim_ok;
      ld0_ready <= ready_enable & ~tag_ok;
      ld1_ready <= ready_enable & ~tag_ok;
      pr_ready <= ready_enable & ~probe_slot_used;
      if (store_head_valid & ~store_head_noop & ~store_ok) begin
        store_wait <= store_starving ? store_wait : store_wait + 2'd1;
      end else begin
        store_wait <= '0;
      end
    end
  end

  // grants travel to the miss engine and the probe copy driver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_grant <= 1'b0;
      refill_grant_inject <= 1'b0;
      victim_read_grant <= 1'b0;
      tag_write_grant <= 1'b0;
      evict_read_next <= 1'b0;
    end else begin
      refill_grant <= refill_ok;
      refill_grant_inject <= refill_inject;
      victim_read_grant <= victim_ok;
      tag_write_grant <= tag_ok;
      evict_read_next <= evict_ok;
    end
  end

  always_ff @(posedge clk) begin
    evict_set_next <= evict_set;
    evict_way_next <= evict_way;
  end

  // refill tag writes in order, never before W1
  assign tag_push = tag_delay_valid;
  assign tag_queue_full = tag_count >= 3'(TAG_QUEUE - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_delay_valid <= '0;
      tag_count <= '0;
      w2_pipe_valid <= '0;
    end else begin
      tag_delay_valid <= refill_ok;
      tag_count <= tag_count + 3'(tag_push) - 3'(tag_ok);
      w2_pipe_valid <= {w2_pipe_valid[0], tag_ok};
    end
  end

  always_ff @(posedge clk) begin
    tag_delay_id <= refill_request_id;
    if (tag_ok) begin
      for (int i = 0; i < TAG_QUEUE - 1; i++) begin
        tag_queue_id[i] <= tag_queue_id[i + 1];
      end
    end
    if (tag_push) begin
      tag_queue_id[tag_count - 3'(tag_ok)] <= tag_delay_id;
    end
    w2_pipe_id <= {w2_pipe_id[0], tag_queue_id[0]};
  end

  assign w2_booked = tag_ok;
  assign w2_booked_id = tag_queue_id[0];
  assign w2_valid = w2_pipe_valid[1];
  assign w2_id = w2_pipe_id[1];

  // an armed data flip goes to exactly one refill or store write
  assign refill_inject = refill_ok & inject_data_arm & ~inject_consumed & ~refill_no_data;
  assign store_inject = store_write_now & inject_data_arm & ~inject_consumed & ~refill_inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_consumed <= 1'b0;
      inject_data_used <= 1'b0;
    end else begin
      inject_consumed <= inject_data_arm & (inject_consumed | refill_inject | store_inject);
      inject_data_used <= refill_inject | store_inject;
    end
  end

endmodule
