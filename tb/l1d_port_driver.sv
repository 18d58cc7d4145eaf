module l1d_port_driver
  import l1d_tb_pkg::*;
#(
  parameter string NAME = "ld0"
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        valid,
  input  logic        ready,
  output logic [11:0] idx,
  output logic [35:0] ptag,
  output logic        kill_s1,
  output logic        kill_s2,
  input  logic        resp_valid,
  input  logic        resp_hit,
  input  logic        resp_miss,
  input  logic        resp_replay,
  input  logic        resp_error,
  input  logic [3:0]  resp_mshr,
  input  logic [63:0] resp_data,
  input  logic        wake_valid,
  input  logic [3:0]  wake_mshr
);

  // operation queues
  port_op_t pending[$];
  port_op_t waiting[$];
  port_op_t inflight[$];
  port_op_t stage1_op;
  port_op_t stage2_op;
  port_op_t current;
  logic stage1_valid = 1'b0;
  logic stage2_valid = 1'b0;
  logic presenting = 1'b0;

  // results by operation id
  int result_kind [int];
  logic [63:0] result_data [int];
  logic result_error [int];
  int result_mshr [int];
  int result_cycle [int];
  int result_accept [int];
  int next_id = 1;

  // knobs
  int gap_percent = 0;
  int change_percent = 0;
  logic hold = 1'b0;
  logic spurious_kill = 1'b0;
  int max_age = 20000;

  // counters
  int accepted_count = 0;
  int hit_count = 0;
  int miss_count = 0;
  int replay_count = 0;
  int error_count = 0;
  int killed_count = 0;
  int first_ready_cycle = -1;
  logic ready_seen = 1'b0;

  logic [63:0] rng = 64'h1;

  function automatic void seed(logic [63:0] value);
    rng = mix64(value) | 64'h1;
  endfunction

  function automatic logic [31:0] random32();
    rng = random_step(rng);
    return rng[63:32] ^ rng[31:0];
  endfunction

  function automatic int push(waddr_t waddr, logic until_done, logic kill_first, logic kill_second);
    port_op_t op;
    op = '0;
    op.id = next_id;
    op.waddr = waddr;
    op.kill_s1 = kill_first;
    op.kill_s2 = kill_second;
    op.until_done = until_done;
    op.start_cycle = l1d_tb.cycle;
    op.resp_cycle = -1;
    next_id++;
    result_kind[op.id] = KIND_NONE;
    pending.push_back(op);
    return op.id;
  endfunction

  function automatic logic idle();
    return pending.size() == 0 && waiting.size() == 0 && inflight.size() == 0 && !presenting && !stage1_valid
           && !stage2_valid;
  endfunction

  function automatic int outstanding();
    return pending.size() + waiting.size() + inflight.size() + int'(presenting) + int'(stage1_valid)
           + int'(stage2_valid);
  endfunction

  function automatic int kind_of(int id);
    if (!result_kind.exists(id))
      return KIND_NONE;
    return result_kind[id];
  endfunction

  task automatic wait_done(int id);
    while (kind_of(id) == KIND_NONE)
      @(posedge clk);
  endtask

  function automatic void finish_op(port_op_t op, int kind, int cycle);
    result_kind[op.id] = kind;
    result_data[op.id] = resp_data;
    result_error[op.id] = resp_error;
    result_mshr[op.id] = int'(resp_mshr);
    result_cycle[op.id] = cycle;
  endfunction

  function automatic void abort_all();
    foreach (pending[i]) result_kind[pending[i].id] = KIND_ABORTED;
    foreach (waiting[i]) result_kind[waiting[i].id] = KIND_ABORTED;
    foreach (inflight[i]) result_kind[inflight[i].id] = KIND_ABORTED;
    if (presenting)
      result_kind[current.id] = KIND_ABORTED;
    if (stage1_valid)
      result_kind[stage1_op.id] = KIND_ABORTED;
    if (stage2_valid)
      result_kind[stage2_op.id] = KIND_ABORTED;
    pending.delete();
    waiting.delete();
    inflight.delete();
    presenting = 1'b0;
    stage1_valid = 1'b0;
    stage2_valid = 1'b0;
  endfunction

  function automatic void check_age(int cycle);
    foreach (pending[i])
      if (cycle - pending[i].start_cycle > max_age)
        l1d_tb.fail($sformatf("%s: request to %h not done after %0d cycles (%0d attempts)", NAME,
                              pending[i].waddr, max_age, pending[i].attempts));
    foreach (waiting[i])
      if (cycle - waiting[i].start_cycle > max_age)
        l1d_tb.fail($sformatf("%s: request to %h still waits for the wake-up of MSHR %0d", NAME,
                              waiting[i].waddr, waiting[i].mshr));
  endfunction

  always @(posedge clk) begin
    int cycle;
    int kind;
    port_op_t op;
    port_op_t moved[$];
    cycle = l1d_tb.cycle;

    if (!rst_n) begin
      ready_seen = 1'b0;
      abort_all();
      valid <= 1'b0;
      kill_s1 <= 1'b0;
      kill_s2 <= 1'b0;
      idx <= '0;
      ptag <= '0;
    end
    else begin
      // response of this cycle
      if (resp_valid && inflight.size() > 0) begin
        op = inflight.pop_front();
        op.attempts++;
        if (resp_hit)
          kind = KIND_HIT;
        else if (resp_replay)
          kind = KIND_REPLAY;
        else if (resp_miss)
          kind = KIND_MISS;
        else if (resp_error)
          kind = KIND_ERROR;
        else
          kind = KIND_REPLAY;
        case (kind)
          KIND_HIT: hit_count++;
          KIND_MISS: miss_count++;
          KIND_ERROR: error_count++;
          default: replay_count++;
        endcase
        // a probe that meets an uncorrectable tag is not sent again
        if (!op.until_done || kind == KIND_HIT || kind == KIND_ERROR) begin
          finish_op(op, kind, cycle);
        end
        else if (kind == KIND_MISS) begin
          op.mshr = int'(resp_mshr);
          op.resp_cycle = cycle;
          waiting.push_back(op);
        end
        else begin
          op.kill_s1 = 1'b0;
          op.kill_s2 = 1'b0;
          pending.push_back(op);
        end
      end

      // wake-up of this cycle
      if (wake_valid) begin
        moved.delete();
        foreach (waiting[i])
          if (waiting[i].mshr == int'(wake_mshr))
            moved.push_back(waiting[i]);
        for (int i = waiting.size() - 1; i >= 0; i--)
          if (waiting[i].mshr == int'(wake_mshr))
            waiting.delete(i);
        foreach (moved[i]) begin
          op = moved[i];
          op.kill_s1 = 1'b0;
          op.kill_s2 = 1'b0;
          pending.push_back(op);
        end
      end

      // s2 and s1 of this cycle
      if (stage2_valid) begin
        if (stage2_op.kill_s2) begin
          killed_count++;
          result_kind[stage2_op.id] = KIND_KILLED;
        end
        else begin
          inflight.push_back(stage2_op);
        end
      end
      stage2_valid = stage1_valid && !stage1_op.kill_s1;
      stage2_op = stage1_op;
      if (stage1_valid && stage1_op.kill_s1) begin
        killed_count++;
        result_kind[stage1_op.id] = KIND_KILLED;
      end

      if (ready && !ready_seen) begin
        ready_seen = 1'b1;
        first_ready_cycle = cycle;
      end

      // acceptance of this cycle
      stage1_valid = presenting && ready;
      if (stage1_valid) begin
        stage1_op = current;
        presenting = 1'b0;
        accepted_count++;
        result_accept[current.id] = cycle;
      end

      // a request not taken may be withdrawn or exchanged
      if (presenting && change_percent > 0 && (random32() % 100) < change_percent) begin
        pending.push_back(current);
        presenting = 1'b0;
      end

      // next request
      if (!presenting && !hold && pending.size() > 0 && (random32() % 100) >= gap_percent) begin
        current = pending.pop_front();
        presenting = 1'b1;
      end

      valid <= presenting;
      idx <= presenting ? idx_of(current.waddr) : 12'(random32());
      ptag <= stage1_valid ? ptag_of(stage1_op.waddr) : {4'(random32()), random32()};
      kill_s1 <= stage1_valid ? stage1_op.kill_s1 : spurious_kill && (random32() % 4 == 0);
      kill_s2 <= stage2_valid ? stage2_op.kill_s2 : spurious_kill && (random32() % 4 == 0);

      if (cycle % 256 == 0)
        check_age(cycle);
    end
  end

endmodule
