module l1d_l2_model
  import l1d_tb_pkg::*;
  import l1d_pkg::REFILL_CREDITS;
  import l1d_pkg::WRITEBACK_CREDITS;
  import l1d_pkg::GRANT_S;
  import l1d_pkg::GRANT_E;
  import l1d_pkg::GRANT_O;
  import l1d_pkg::GRANT_M;
(
  input  logic         clk,
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [41:0]  l2_req_addr,
  input  logic         l2_req_unique,
  input  logic [3:0]   l2_req_id,
  output logic         l2_rf_valid,
  output logic [3:0]   l2_rf_id,
  output logic         l2_rf_beat,
  output logic [255:0] l2_rf_data,
  output logic [3:0]   l2_rf_poison,
  output logic [1:0]   l2_rf_grant,
  input  logic         l2_rf_credit,
  input  logic         l2_wb_valid,
  input  logic [41:0]  l2_wb_addr,
  input  logic         l2_wb_beat,
  input  logic [255:0] l2_wb_data,
  input  logic [3:0]   l2_wb_poison,
  output logic         l2_wb_credit,
  input  logic         l2_link_up
);

  typedef struct packed {
    int id;
    line_t line;
    logic unique_request;
    int arrive_cycle;
    int ready_cycle;
  } request_t;

  // memory of line values
  logic [511:0] memory [line_t];
  logic [7:0] memory_poison [line_t];
  logic [63:0] salt = 64'h0;

  // what the cache has been handed, by line
  int view [line_t];
  int previous_view [line_t];
  int view_cycle [line_t];

  // requests and the line being sent
  request_t requests[$];
  logic busy_line [line_t];
  logic sending = 1'b0;
  request_t sending_request;
  logic [1:0] sending_grant;
  logic [511:0] sending_data;
  logic [7:0] sending_poison;

  // credits
  int refill_credits = REFILL_CREDITS;
  int cache_wb_credits = WRITEBACK_CREDITS;
  int credit_due[$];
  logic writeback_open [line_t];
  logic link_was_up = 1'b0;
  logic link_fault_seen = 1'b0;
  logic request_waiting = 1'b0;
  line_t waiting_addr;
  logic waiting_unique;
  logic [3:0] waiting_id;
  logic writeback_in_progress = 1'b0;
  line_t writeback_line;

  // credit return bound: both credits of a line within four cycles of its beat 1
  logic strict_credits = 1'b0;
  int credits_returned = 0;
  int credit_deadline[$];
  int credit_required[$];

  // knobs
  int latency_min = 2;
  int latency_max = 2;
  int beat_gap_percent = 0;
  int ready_percent = 100;
  logic hold_all = 1'b0;
  logic hold_line [line_t];
  logic random_order = 1'b0;
  logic wb_hold = 1'b0;
  int wb_delay_max = 0;
  int grant_weight [4] = '{40, 30, 15, 15};
  int unique_m_percent = 30;
  int force_grant [line_t];
  int poison_per_mille = 0;
  logic noise_while_down = 1'b0;
  logic mark_next_uncorrectable = 1'b0;

  // statistics
  int beats_sent = 0;
  int lines_sent = 0;
  int lines_sent_total = 0;
  int first_beat_cycle = -1;
  int last_beat_cycle = -1;
  int requests_received = 0;
  int request_count [line_t];
  int writeback_count [line_t];
  int writeback_beat_cycle [line_t][2];
  int writeback_lines = 0;

  logic [63:0] rng = 64'h3;

  function automatic void seed(logic [63:0] value);
    rng = mix64(value ^ 64'hA2) | 64'h1;
    salt = mix64(value ^ 64'h77);
  endfunction

  function automatic logic [31:0] random32();
    rng = random_step(rng);
    return rng[63:32] ^ rng[31:0];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  // memory
  function automatic void touch(line_t line);
    logic [511:0] value;
    logic [7:0] poison;
    if (memory.exists(line))
      return;
    poison = '0;
    for (int w = 0; w < 8; w++) begin
      value[64*w +: 64] = mix64({19'(0), line, 3'(w)} ^ salt);
      if (poison_per_mille > 0 && random_below(1000) < poison_per_mille)
        poison[w] = 1'b1;
    end
    memory[line] = value;
    memory_poison[line] = poison;
  endfunction

  function automatic logic [63:0] word_value(line_t line, int word);
    touch(line);
    return memory[line][64*word +: 64];
  endfunction

  function automatic void poison_word(line_t line, int word, logic poisoned);
    touch(line);
    memory_poison[line][word] = poisoned;
  endfunction

  // view of the cache's copy
  function automatic int view_of(line_t line);
    if (!view.exists(line))
      return VIEW_NONE;
    return view[line];
  endfunction

  function automatic void set_view(line_t line, int value);
    previous_view[line] = view_of(line);
    view_cycle[line] = l1d_tb.cycle;
    view[line] = value;
  endfunction

  // true when the cache held write permission at some time since the given cycle
  function automatic logic had_permission(line_t line, int since);
    int current_view;
    current_view = view_of(line);
    if (current_view == VIEW_E || current_view == VIEW_M)
      return 1'b1;
    if (view_cycle.exists(line) && view_cycle[line] >= since
        && (previous_view[line] == VIEW_E || previous_view[line] == VIEW_M))
      return 1'b1;
    return 1'b0;
  endfunction

  // a victim lost to an uncorrectable tag leaves the cache without a writeback
  function automatic void lose_line(line_t line);
    set_view(line, VIEW_NONE);
    l1d_tb.model.lose_line(line);
  endfunction

  function automatic void note_store(line_t line);
    if (view_of(line) == VIEW_E)
      set_view(line, VIEW_M);
  endfunction

  function automatic logic idle();
    return requests.size() == 0 && !sending;
  endfunction

  // every credit is home once traffic has stopped
  function automatic void check_idle();
    if (refill_credits != REFILL_CREDITS)
      l1d_tb.fail($sformatf("L2: %0d refill credits at rest, expected %0d", refill_credits, REFILL_CREDITS));
    if (cache_wb_credits != WRITEBACK_CREDITS || credit_due.size() != 0)
      l1d_tb.fail($sformatf("L2: the cache holds %0d writeback credits at rest, expected %0d", cache_wb_credits,
                            WRITEBACK_CREDITS));
    if (writeback_open.size() != 0)
      l1d_tb.fail("L2: a writeback stopped after beat 0");
  endfunction

  function automatic int count_requests(line_t line);
    if (!request_count.exists(line))
      return 0;
    return request_count[line];
  endfunction

  function automatic int count_writebacks(line_t line);
    if (!writeback_count.exists(line))
      return 0;
    return writeback_count[line];
  endfunction

  function automatic void reset_statistics();
    beats_sent = 0;
    lines_sent = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
  endfunction

  function automatic logic [1:0] choose_grant(request_t request);
    int pick;
    int total;
    logic [1:0] grant;
    if (force_grant.exists(request.line)) begin
      grant = 2'(force_grant[request.line]);
    end
    else if (request.unique_request) begin
      grant = random_below(100) < unique_m_percent ? GRANT_M : GRANT_E;
    end
    else begin
      total = grant_weight[0] + grant_weight[1] + grant_weight[2] + grant_weight[3];
      pick = random_below(total);
      grant = GRANT_S;
      for (int g = 0; g < 4; g++) begin
        if (pick < grant_weight[g]) begin
          grant = 2'(g);
          break;
        end
        pick -= grant_weight[g];
      end
    end
    if (request.unique_request && (grant == GRANT_S || grant == GRANT_O))
      grant = GRANT_E;
    return grant;
  endfunction

  function automatic int view_of_grant(logic [1:0] grant);
    case (grant)
      GRANT_S: return VIEW_S;
      GRANT_E: return VIEW_E;
      GRANT_O: return VIEW_O;
      default: return VIEW_M;
    endcase
  endfunction

  // a line handed out as O or M leaves this copy stale; the scramble makes a lost writeback visible
  function automatic void start_line(request_t request);
    int old_view;
    logic keep_own;
    touch(request.line);
    old_view = view_of(request.line);
    sending_request = request;
    sending_grant = choose_grant(request);
    sending_data = memory[request.line];
    sending_poison = memory_poison[request.line];
    keep_own = request.unique_request && old_view == VIEW_O;
    l1d_tb.model.refill_line(request.line, sending_data, sending_poison, keep_own);
    if (mark_next_uncorrectable) begin
      l1d_tb.model.expect_uncorrectable(word_addr(request.line, 0));
      mark_next_uncorrectable = 1'b0;
    end
    if (keep_own)
      set_view(request.line, VIEW_M);
    else
      set_view(request.line, view_of_grant(sending_grant));
    if (!keep_own && (sending_grant == GRANT_O || sending_grant == GRANT_M))
      for (int w = 0; w < 8; w++)
        memory[request.line][64*w +: 64] = ~mix64(memory[request.line][64*w +: 64]);
    sending = 1'b1;
  endfunction

  function automatic void forget_all();
    requests.delete();
    busy_line.delete();
    writeback_open.delete();
    credit_due.delete();
    view.delete();
    sending = 1'b0;
    refill_credits = REFILL_CREDITS;
    cache_wb_credits = WRITEBACK_CREDITS;
    request_waiting = 1'b0;
    writeback_in_progress = 1'b0;
    credit_deadline.delete();
    credit_required.delete();
  endfunction

  function automatic void receive_request(int cycle);
    request_t request;
    int current_view;
    line_t line;
    line = l2_req_addr;
    current_view = view_of(line);
    requests_received++;
    if (!request_count.exists(line))
      request_count[line] = 0;
    request_count[line]++;
    if (busy_line.exists(line))
      l1d_tb.fail($sformatf("L2: second request for line %h while one is outstanding", line));
    if (writeback_open.exists(line))
      l1d_tb.fail($sformatf("L2: request for line %h before its writeback has completed", line));
    if (current_view == VIEW_M)
      l1d_tb.fail($sformatf("L2: request (unique %0b) for line %h that the cache holds modified", l2_req_unique,
                            line));
    if (current_view == VIEW_O && !l2_req_unique)
      l1d_tb.fail($sformatf("L2: shared request for line %h that the cache owns (O)", line));
    foreach (requests[i])
      if (requests[i].id == int'(l2_req_id))
        l1d_tb.fail($sformatf("L2: request id %0d reused while outstanding", l2_req_id));
    if (sending && sending_request.id == int'(l2_req_id))
      l1d_tb.fail($sformatf("L2: request id %0d reused while its refill is being sent", l2_req_id));
    request.id = int'(l2_req_id);
    request.line = line;
    request.unique_request = l2_req_unique;
    request.arrive_cycle = cycle;
    request.ready_cycle = cycle + latency_min + random_below(latency_max - latency_min + 1);
    busy_line[line] = 1'b1;
    requests.push_back(request);
  endfunction

  function automatic void receive_writeback(int cycle);
    line_t line;
    int current_view;
    line = l2_wb_addr;
    current_view = view_of(line);
    if (l1d_tb.model.trace)
      $display("%0d l2 writeback beat %0b line %h poison %b", cycle, l2_wb_beat, line, l2_wb_poison);
    if (cache_wb_credits <= 0)
      l1d_tb.fail($sformatf("L2: writeback beat for line %h without a credit", line));
    else
      cache_wb_credits--;
    if (!l2_wb_beat) begin
      if (writeback_in_progress)
        l1d_tb.fail($sformatf("L2: beat 0 of line %h between the beats of line %h", line, writeback_line));
      writeback_in_progress = 1'b1;
      writeback_line = line;
      if (writeback_open.exists(line))
        l1d_tb.fail($sformatf("L2: second beat 0 for line %h", line));
      if (!(current_view == VIEW_M || current_view == VIEW_O
            || (current_view == VIEW_E && l1d_tb.model.store_pending_to_line(line))))
        l1d_tb.fail($sformatf("L2: writeback of line %h, which the cache holds clean or not at all (view %0d)",
                              line, current_view));
      writeback_open[line] = 1'b1;
    end
    else if (!writeback_open.exists(line)) begin
      l1d_tb.fail($sformatf("L2: writeback beat 1 for line %h without beat 0", line));
    end
    l1d_tb.model.check_writeback_beat(line, l2_wb_beat, l2_wb_data, l2_wb_poison);
    writeback_beat_cycle[line][l2_wb_beat] = cycle;
    touch(line);
    memory[line][256*l2_wb_beat +: 256] = l2_wb_data;
    memory_poison[line][4*l2_wb_beat +: 4] = l2_wb_poison;
    if (l2_wb_beat) begin
      if (writeback_in_progress && writeback_line != line)
        l1d_tb.fail($sformatf("L2: beat 1 of line %h between the beats of line %h", line, writeback_line));
      writeback_in_progress = 1'b0;
      writeback_open.delete(line);
      set_view(line, VIEW_NONE);
      if (!writeback_count.exists(line))
        writeback_count[line] = 0;
      writeback_count[line]++;
      writeback_lines++;
    end
    credit_due.push_back(cycle + 1 + random_below(wb_delay_max + 1));
  endfunction

  function automatic int pick_request(int cycle);
    int candidates[$];
    foreach (requests[i])
      if (requests[i].ready_cycle <= cycle && !(hold_line.exists(requests[i].line) && hold_line[requests[i].line]))
        candidates.push_back(i);
    if (candidates.size() == 0)
      return -1;
    if (!random_order)
      return candidates[0];
    return candidates[random_below(candidates.size())];
  endfunction

  initial begin
    l2_req_ready = 1'b0;
    l2_rf_valid = 1'b0;
    l2_rf_id = '0;
    l2_rf_beat = 1'b0;
    l2_rf_data = '0;
    l2_rf_poison = '0;
    l2_rf_grant = '0;
    l2_wb_credit = 1'b0;
  end

  always @(posedge clk) begin
    int cycle;
    int pick;
    logic send;
    logic beat;
    logic powered;
    cycle = l1d_tb.cycle;

    // outputs are undefined until the power-up reset has acted, so the link counts as down until then
    powered = cycle >= POWER_UP_CYCLES;

    if (powered && !l2_wb_valid && (l2_wb_addr != 0 || l2_wb_beat || l2_wb_data != 0 || l2_wb_poison != 0))
      l1d_tb.fail_rule("l2_wb idle fields", "l2_wb fields not 0 while l2_wb_valid is low");

    if (!l2_link_up || !powered) begin
      if (link_was_up)
        forget_all();
      link_was_up = 1'b0;
      if (powered && (l2_req_valid || l2_wb_valid || l2_rf_credit) && !link_fault_seen) begin
        l1d_tb.fail($sformatf("L2: request %0b, writeback %0b or credit %0b while l2_link_up is low", l2_req_valid,
                              l2_wb_valid, l2_rf_credit));
        link_fault_seen = 1'b1;
      end
      l2_req_ready <= 1'b0;
      // the cache must ignore beats and credits while the link is down
      l2_rf_valid <= noise_while_down && !l1d_tb.rst_n && random_below(4) == 0;
      l2_rf_id <= 4'(random32());
      l2_rf_beat <= 1'(random32());
      l2_rf_data <= {8{random32()}};
      l2_rf_poison <= 4'(random32());
      l2_rf_grant <= 2'(random32());
      l2_wb_credit <= noise_while_down && !l1d_tb.rst_n && random_below(4) == 0;
    end
    else begin
      if (!link_was_up) begin
        forget_all();
        link_fault_seen = 1'b0;
      end
      link_was_up = 1'b1;

      // a request waits unchanged until it is taken
      if (request_waiting && !(l2_req_valid && l2_req_addr == waiting_addr && l2_req_unique == waiting_unique
                               && l2_req_id == waiting_id))
        l1d_tb.fail($sformatf("L2: request for line %h withdrawn or changed before l2_req_ready", waiting_addr));
      request_waiting = l2_req_valid && !l2_req_ready;
      waiting_addr = l2_req_addr;
      waiting_unique = l2_req_unique;
      waiting_id = l2_req_id;

      // inputs of this cycle
      if (l2_wb_valid)
        receive_writeback(cycle);
      if (l2_wb_credit)
        cache_wb_credits++;
      if (l2_rf_credit) begin
        credits_returned++;
        refill_credits++;
        if (refill_credits > REFILL_CREDITS)
          l1d_tb.fail("L2: more refill credits returned than beats sent");
      end
      if (l2_req_valid && l2_req_ready)
        receive_request(cycle);

      while (credit_deadline.size() > 0 && credits_returned >= credit_required[0]) begin
        void'(credit_deadline.pop_front());
        void'(credit_required.pop_front());
      end
      if (credit_deadline.size() > 0 && cycle >= credit_deadline[0]) begin
        if (strict_credits)
          l1d_tb.fail($sformatf("L2: refill credits of the line whose beat 1 was in cycle %0d not back within 4 cycles",
                                credit_deadline[0] - 4));
        void'(credit_deadline.pop_front());
        void'(credit_required.pop_front());
      end

      // refill beat for the next cycle
      send = 1'b0;
      beat = 1'b0;
      if (refill_credits > 0 && random_below(100) >= beat_gap_percent) begin
        if (sending) begin
          send = 1'b1;
          beat = 1'b1;
        end
        else if (!hold_all) begin
          pick = pick_request(cycle);
          if (pick >= 0) begin
            start_line(requests[pick]);
            requests.delete(pick);
            send = 1'b1;
            beat = 1'b0;
          end
        end
      end
      l2_rf_valid <= send;
      if (send) begin
        refill_credits--;
        beats_sent++;
        if (first_beat_cycle < 0)
          first_beat_cycle = cycle + 1;
        last_beat_cycle = cycle + 1;
        l2_rf_id <= 4'(sending_request.id);
        l2_rf_beat <= beat;
        l2_rf_data <= sending_data[256*beat +: 256];
        l2_rf_poison <= sending_poison[4*beat +: 4];
        l2_rf_grant <= sending_grant;
        if (beat) begin
          credit_deadline.push_back(cycle + 1 + 4);
          credit_required.push_back(credits_returned + REFILL_CREDITS - refill_credits);
          sending = 1'b0;
          lines_sent++;
          lines_sent_total++;
          busy_line.delete(sending_request.line);
        end
      end
      else begin
        l2_rf_id <= 4'(random32());
        l2_rf_beat <= 1'(random32());
        l2_rf_data <= {8{random32()}};
        l2_rf_poison <= 4'(random32());
        l2_rf_grant <= 2'(random32());
      end

      // writeback credit for the next cycle
      if (!wb_hold && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        l2_wb_credit <= 1'b1;
      end
      else begin
        l2_wb_credit <= 1'b0;
      end

      l2_req_ready <= random_below(100) < ready_percent;
    end
  end

endmodule
