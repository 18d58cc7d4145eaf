module l1d_store_unit
  import l1d_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ready_enable,

  // store commit port
  input  logic                        sc_valid,
  output logic                        sc_ready,
  input  logic [47:3]                 sc_paddr,
  input  logic [63:0]                 sc_data,
  input  logic [7:0]                  sc_mask,
  output logic                        sc_resp_valid,
  output logic                        sc_resp_replay,
  output logic                        sc_resp_error,

  // slot scheduler
  output logic                        head_valid,
  output logic                        head_noop,
  output logic [1:0]                  head_bank,
  input  logic                        issue,
  output logic                        modify_need,
  output logic [WAYS-1:0]             write_ways_2,
  output logic [WAYS-1:0]             write_ways_3,
  output logic                        write_now,
  input  logic                        inject,
  input  logic [7:0]                  inject_mask,
  output logic [3:0]                  inflight_valid,
  output logic [3:0][SET_BITS-1:0]    inflight_set,
  output logic [3:0][2:0]             inflight_way,

  // probe copy read through the lookup front
  output logic                        read_next,
  output logic [SET_BITS-1:0]         read_set_next,
  output logic [TAG_BITS-1:0]         read_tag_s1,

  // store read and write at the ways
  output logic [WAYS-1:0]             sr_valid,
  output logic [8:0]                  sr_idx,
  output logic [WAYS-1:0]             sw_en,
  output logic [8:0]                  sw_idx,
  output logic [63:0]                 sw_data,
  output logic [15:0]                 sw_check,

  // way outputs of the store read
  input  logic [WAYS-1:0]             pc_hit,
  input  logic [WAYS-1:0]             pc_tag_bad,
  input  logic [2:0]                  pc_state_any,
  input  logic [63:0]                 sr_data_any,
  input  logic [15:0]                 sr_check_any,

  // reserved ways of the set being checked
  output logic [SET_BITS-1:0]         check_set,
  input  logic [WAYS-1:0]             check_reserved,

  // E to M write of the probe copy, in the cycle after next
  output logic                        modify_valid,
  output logic [SET_BITS-1:0]         modify_set,
  output logic [2:0]                  modify_way,
  output logic [TAG_BITS-1:0]         modify_tag,
  output logic [6:0]                  modify_check,

  // loads that must not pass an unwritten store
  input  logic [1:0]                  load_valid_s1,
  input  logic [1:0][8:0]             load_idx_s1,
  output logic [1:0]                  load_pending_s2,

  // error seen by a partial store
  output logic                        ecc_valid,
  output logic                        ecc_uncorrectable,
  output logic [8:0]                  ecc_set_word,
  output logic [2:0]                  ecc_way,
  output logic [7:0]                  ecc_syndrome
);

  // pipeline: A waits, B reads (s1), C compares in the ways (s2), D takes the way outputs,
  // E checks the word as read, M merges and encodes, P holds the write, F writes and answers
  localparam int A = 0;
  localparam int B = 1;
  localparam int C = 2;
  localparam int E = 4;
  localparam int M = 5;
  localparam int P = 6;
  localparam int SOURCES = 5;

  // queue, head first; a store offered to an empty queue may go straight on
  logic [1:0]                 queue_valid;
  logic [1:0]                 queue_doomed;
  logic [1:0][TAG_BITS-1:0]   queue_tag;
  logic [1:0][SET_BITS-1:0]   queue_set;
  logic [1:0][2:0]            queue_word;
  logic [1:0][63:0]           queue_data;
  logic [1:0][7:0]            queue_mask;
  logic                       accept;
  logic                       new_doomed;
  logic [1:0]                 count;
  logic [1:0]                 count_next;
  logic [TAG_BITS-1:0]        head_tag;
  logic [SET_BITS-1:0]        head_set;
  logic [2:0]                 head_word;
  logic [63:0]                head_data;
  logic [7:0]                 head_mask;
  logic                       bypass;

  logic [P:A]                 stage_valid;
  logic [P:A]                 stage_noop;
  logic [P:A]                 stage_doomed;
  logic [P:A][TAG_BITS-1:0]   stage_tag;
  logic [P:A][SET_BITS-1:0]   stage_set;
  logic [P:A][2:0]            stage_word;
  logic [P:A][63:0]           stage_data;
  logic [P:A][7:0]            stage_mask;

  // D
  logic [2:0]                 d_way;
  logic [WAYS-1:0]            d_reserved;

  // E: the word as read
  logic [WAYS-1:0]            e_hit_vector;
  logic [2:0]                 e_way;
  logic [2:0]                 e_state;
  logic [63:0]                e_old_data;
  logic [15:0]                e_old_entry;
  logic [WAYS-1:0]            e_reserved;
  logic                       e_tag_bad;
  logic                       e_write;
  logic [SET_BITS-1:0]        e_set;
  logic [2:0]                 e_word;
  logic [63:0]                e_corrected_data;
  logic [7:0]                 e_syndrome;
  logic                       e_corrected;
  logic                       e_uncorrectable;
  logic [SOURCES:1]           e_same_entry;
  logic [SOURCES:1]           e_same_word;

  // M: forward, merge, encode
  logic                       m_allowed;
  logic                       m_write;
  logic                       m_replay;
  logic                       m_tag_bad;
  logic                       m_error;
  logic                       m_modify;
  logic [2:0]                 m_way;
  logic [TAG_BITS-1:0]        m_tag;
  logic [SET_BITS-1:0]        m_set;
  logic [2:0]                 m_word;
  logic [63:0]                m_data;
  logic [7:0]                 m_mask;
  logic [63:0]                m_read_data;
  logic [15:0]                m_read_entry;
  logic [7:0]                 m_syndrome;
  logic                       m_corrected;
  logic                       m_uncorrectable;
  logic [SOURCES:1]           m_same_entry;
  logic [SOURCES:1]           m_same_word;
  logic [SOURCES:1]           entry_match;
  logic [SOURCES:1]           word_match;
  logic                       forwarded;
  logic [15:0]                entry_source;
  logic [63:0]                word_source;
  logic                       word_poisoned;
  logic [7:0]                 word_flip;
  logic [63:0]                forward_error;
  logic [7:0]                 forward_syndrome;
  logic                       forward_corrected;
  logic                       forward_uncorrectable;
  logic [63:0]                old_word;
  logic                       full;
  logic                       poison;
  logic [63:0]                merged;
  logic [7:0]                 merged_check;
  logic [7:0]                 write_flip;
  logic [7:0]                 new_check;
  logic [15:0]                new_entry;
  logic [6:0]                 modified_check;
  logic                       doom_now;

  // P and F
  logic                       p_write;
  logic                       p_replay;
  logic                       p_error;
  logic                       p_modify;
  logic [6:0]                 p_modify_check;
  logic                       f_valid;
  logic                       f_replay;

  // writes that a younger store's read may have missed: P, F and the three before
  logic [SOURCES:1]                    source_valid;
  logic [SOURCES:1][SET_BITS-1:0]      source_set;
  logic [SOURCES:1][2:0]               source_word;
  logic [SOURCES:1][2:0]               source_way;
  logic [SOURCES:1][63:0]              source_data;
  logic [SOURCES:1][15:0]              source_entry;
  logic [SOURCES:1][7:0]               source_flip;

  // a store accepted while an older store's replay is decided and not yet past the pins is replayed too
  assign doom_now = m_replay;
  assign new_doomed = doom_now | |(queue_valid & queue_doomed) | |(stage_valid[E:A] & stage_doomed[E:A]) | (stage_valid[P] & p_replay) | (f_valid & f_replay);

  assign accept = sc_valid & sc_ready;
  assign count = 2'(queue_valid[0]) + 2'(queue_valid[1]);
  assign count_next = count + 2'(accept) - 2'(issue);

  // the head is the oldest queued store, or the store offered now
  assign bypass = ~queue_valid[0];
  assign head_valid = queue_valid[0] | accept;
  assign head_noop = bypass ? new_doomed : queue_doomed[0];
  assign head_tag = bypass ? sc_paddr[47:12] : queue_tag[0];
  assign head_set = bypass ? sc_paddr[11:6] : queue_set[0];
  assign head_word = bypass ? sc_paddr[5:3] : queue_word[0];
  assign head_data = bypass ? sc_data : queue_data[0];
  assign head_mask = bypass ? sc_mask : queue_mask[0];
  assign head_bank = head_word[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_ready <= 1'b0;
      queue_valid <= '0;
      queue_doomed <= '0;
    end else begin
      sc_ready <= ready_enable & (count_next < 2'd2);
      queue_doomed <= queue_doomed | {2{doom_now}};
      if (bypass) begin
        queue_valid[0] <= accept & ~issue;
        queue_doomed[0] <= new_doomed;
      end else if (issue) begin
        queue_valid[0] <= queue_valid[1] | accept;
        queue_valid[1] <= accept & queue_valid[1];
        queue_doomed[0] <= queue_valid[1] ? (queue_doomed[1] | doom_now) : new_doomed;
        queue_doomed[1] <= new_doomed;
      end else if (accept) begin
        queue_valid[1] <= 1'b1;
        queue_doomed[1] <= new_doomed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bypass | (issue & ~queue_valid[1])) begin
      queue_tag[0] <= sc_paddr[47:12];
      queue_set[0] <= sc_paddr[11:6];
      queue_word[0] <= sc_paddr[5:3];
      queue_data[0] <= sc_data;
      queue_mask[0] <= sc_mask;
    end else if (issue) begin
      queue_tag[0] <= queue_tag[1];
      queue_set[0] <= queue_set[1];
      queue_word[0] <= queue_word[1];
      queue_data[0] <= queue_data[1];
      queue_mask[0] <= queue_mask[1];
    end
    if (accept) begin
      queue_tag[1] <= sc_paddr[47:12];
      queue_set[1] <= sc_paddr[11:6];
      queue_word[1] <= sc_paddr[5:3];
      queue_data[1] <= sc_data;
      queue_mask[1] <= sc_mask;
    end
  end

  // the pipeline advances every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_noop <= '0;
      stage_doomed <= '0;
    end else begin
      stage_valid <= {stage_valid[M:A], issue};
      stage_noop <= {stage_noop[M:A], head_noop};
      stage_doomed <= {stage_doomed[M], stage_doomed[E:A] | {(E + 1){doom_now}}, head_noop | doom_now};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag <= {stage_tag[M:A], head_tag};
    stage_set <= {stage_set[M:A], head_set};
    stage_word <= {stage_word[M:A], head_word};
    stage_data <= {stage_data[M:A], head_data};
    stage_mask <= {stage_mask[M:A], head_mask};
  end

  // A drives the probe copy and the store read in every way; B sends the tag
  assign read_next = stage_valid[A] & ~stage_noop[A];
  assign read_set_next = stage_set[A];
  assign read_tag_s1 = stage_tag[B];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sr_valid <= '0;
    end else begin
      sr_valid <= {WAYS{stage_valid[A] & ~stage_noop[A]}};
    end
  end

  always_ff @(posedge clk) begin
    sr_idx <= {stage_set[A], stage_word[A]};
  end

  // the reservation is taken in C, one cycle after the tag read, because a refill tag write in that cycle
  // replaces the line that the read found and ends the reservation before D
  assign check_set = stage_set[C];

  always_ff @(posedge clk) begin
    d_reserved <= check_reserved;
  end

  // D: way outputs
  always_comb begin
    d_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (pc_hit[w]) begin
        d_way = 3'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    e_hit_vector <= pc_hit;
    e_way <= d_way;
    e_state <= pc_state_any;
    e_old_data <= sr_data_any;
    e_old_entry <= sr_check_any;
    e_reserved <= d_reserved;
    e_tag_bad <= |pc_tag_bad;
  end

  // E: permission, reservation and the check of the word as read; an uncorrectable tag in the set stops the store
  assign e_set = stage_set[E];
  assign e_word = stage_word[E];
  assign e_write = stage_valid[E] & ~stage_doomed[E] & ~e_tag_bad & |e_hit_vector & ~e_state[0] & (e_state[1] ^ e_state[2]) & ~|(e_hit_vector & e_reserved);

  l1d_data_ecc_dec u_decode (
    .data          (e_old_data),
    .check         (e_word[2] ? e_old_entry[15:8] : e_old_entry[7:0]),
    .data_out      (e_corrected_data),
    .syndrome      (e_syndrome),
    .corrected     (e_corrected),
    .uncorrectable (e_uncorrectable)
  );

  // in M the writes the read did not see are the store now in M and the next four sources
  always_comb begin
    e_same_entry[1] = (m_set == e_set) & (m_word[1:0] == e_word[1:0]);
    e_same_word[1] = e_same_entry[1] & (m_word[2] == e_word[2]);
    for (int k = 2; k <= SOURCES; k++) begin
      e_same_entry[k] = (source_set[k - 1] == e_set) & (source_word[k - 1] | 3'b100) == (e_word | 3'b100);
      e_same_word[k] = (source_set[k - 1] == e_set) & (source_word[k - 1] == e_word);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_allowed <= 1'b0;
    end else begin
      m_allowed <= e_write;
    end
  end

  always_ff @(posedge clk) begin
    m_modify <= e_state == STATE_E;
    m_tag_bad <= e_tag_bad;
    m_way <= e_way;
    m_read_data <= e_corrected_data;
    m_read_entry <= e_old_entry;
    m_syndrome <= e_syndrome;
    m_corrected <= e_corrected;
    m_uncorrectable <= e_uncorrectable;
    m_same_entry <= e_same_entry;
    m_same_word <= e_same_word;
  end

  // M: a replay decided in M of the store ahead also stops this one
  assign m_tag = stage_tag[M];
  assign m_set = stage_set[M];
  assign m_word = stage_word[M];
  assign m_data = stage_data[M];
  assign m_mask = stage_mask[M];
  assign m_write = m_allowed & ~stage_doomed[M];
  assign m_replay = stage_valid[M] & ~m_write;
  assign m_error = m_replay & ~stage_doomed[M] & m_tag_bad;
  assign write_now = m_write;

  // forward from the youngest write the read did not see
  always_comb begin
    for (int k = 1; k <= SOURCES; k++) begin
      entry_match[k] = source_valid[k] & m_same_entry[k] & (source_way[k] == m_way);
      word_match[k] = source_valid[k] & m_same_word[k] & (source_way[k] == m_way);
    end
  end

  always_comb begin
    entry_source = m_read_entry;
    word_source = m_read_data;
    word_flip = '0;
    for (int k = SOURCES; k >= 1; k--) begin
      if (entry_match[k]) begin
        entry_source = source_entry[k];
      end
      if (word_match[k]) begin
        word_source = source_data[k];
        word_flip = source_flip[k];
      end
    end
  end

  assign forwarded = |word_match;

  // A forwarded word is checked as a read of it would be, since its check byte may carry poison or an
  // injected flip. The word is its source's clean merge and the check byte its source's code of it with
  // the flips applied, so the syndrome is the flips alone: decoding a zero word against them gives the
  // error pattern without the check trees on this path.
  l1d_data_ecc_dec u_forward_decode (
    .data          (64'h0),
    .check         (word_flip),
    .data_out      (forward_error),
    .syndrome      (forward_syndrome),
    .corrected     (forward_corrected),
    .uncorrectable (forward_uncorrectable)
  );

  assign old_word = forwarded ? word_source ^ forward_error : m_read_data;
  assign word_poisoned = forwarded ? forward_uncorrectable : m_uncorrectable;

  // merge and encode; a partial store into a bad word keeps it poisoned
  assign full = m_mask == 8'hff;
  assign poison = ~full & word_poisoned;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      merged[8*k +: 8] = m_mask[k] ? m_data[8*k +: 8] : old_word[8*k +: 8];
    end
  end

  l1d_data_ecc_enc u_encode (
    .data  (merged),
    .check (merged_check)
  );

  assign write_flip = (poison ? POISON_FLIP : 8'h00) ^ (inject ? inject_mask : 8'h00);
  assign new_check = merged_check ^ write_flip;
  assign new_entry = m_word[2] ? {new_check, entry_source[7:0]} : {entry_source[15:8], new_check};

  l1d_tag_ecc_enc u_modify_encode (
    .payload ({m_tag, 3'(STATE_M)}),
    .check   (modified_check)
  );

  // P and F: the merged word moves through the sources, F writes it and answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_write <= 1'b0;
      p_replay <= 1'b0;
      p_error <= 1'b0;
      source_valid <= '0;
      sw_en <= '0;
      sc_resp_valid <= 1'b0;
      sc_resp_replay <= 1'b0;
      sc_resp_error <= 1'b0;
      f_valid <= 1'b0;
      f_replay <= 1'b0;
      modify_valid <= 1'b0;
    end else begin
      p_write <= m_write;
      p_replay <= m_replay;
      p_error <= m_error;
      source_valid <= {source_valid[SOURCES-1:1], m_write};
      sw_en <= p_write ? (WAYS'(1) << source_way[1]) : '0;
      sc_resp_valid <= stage_valid[P];
      sc_resp_replay <= p_replay;
      sc_resp_error <= p_error;
      f_valid <= stage_valid[P];
      f_replay <= p_replay;
      modify_valid <= modify_need;
    end
  end

  always_ff @(posedge clk) begin
    p_modify <= m_modify;
    p_modify_check <= modified_check;
    source_set <= {source_set[SOURCES-1:1], m_set};
    source_word <= {source_word[SOURCES-1:1], m_word};
    source_way <= {source_way[SOURCES-1:1], m_way};
    source_data <= {source_data[SOURCES-1:1], merged};
    source_entry <= {source_entry[SOURCES-1:1], new_entry};
    source_flip <= {source_flip[SOURCES-1:1], write_flip};
    sw_idx <= {source_set[1], source_word[1]};
    sw_data <= source_data[1];
    sw_check <= source_entry[1];
    modify_set <= stage_set[P];
    modify_way <= source_way[1];
    modify_tag <= stage_tag[P];
    modify_check <= p_modify_check;
  end

  assign modify_need = p_write & p_modify;

  // ways written two and three cycles from now
  assign write_ways_2 = m_write ? (WAYS'(1) << m_way) : '0;
  assign write_ways_3 = e_write ? (WAYS'(1) << e_way) : '0;

  // stores in E, M, P and F that passed their reservation check and will write their way; a store that checks
  // later finds the way of any eviction reserved, since the reservation is made cycles before the eviction asks
  assign inflight_valid = {source_valid[2], source_valid[1], m_write, e_write};
  assign inflight_set = {source_set[2], source_set[1], m_set, e_set};
  assign inflight_way = {source_way[2], source_way[1], m_way, e_way};

  // a load whose word has an accepted store not yet written is replayed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending_s2 <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        load_pending_s2[l] <= 1'b0;
        for (int q = 0; q < 2; q++) begin
          if (queue_valid[q] & ({queue_set[q], queue_word[q]} == load_idx_s1[l])) begin
            load_pending_s2[l] <= load_valid_s1[l];
          end
        end
        for (int i = A; i <= P; i++) begin
          if (stage_valid[i] & ({stage_set[i], stage_word[i]} == load_idx_s1[l])) begin
            load_pending_s2[l] <= load_valid_s1[l];
          end
        end
        if (f_valid & ({source_set[2], source_word[2]} == load_idx_s1[l])) begin
          load_pending_s2[l] <= load_valid_s1[l];
        end
      end
    end
  end

  // errors of the old word, as read or as forwarded
  assign ecc_valid = m_write & ~full & (forwarded ? (forward_corrected | forward_uncorrectable) : (m_corrected | m_uncorrectable));
  assign ecc_uncorrectable = word_poisoned;
  assign ecc_set_word = {m_set, m_word};
  assign ecc_way = m_way;
  assign ecc_syndrome = forwarded ? forward_syndrome : m_syndrome;

endmodule
