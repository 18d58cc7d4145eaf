module l1d_store_driver
  import l1d_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        sc_valid,
  input  logic        sc_ready,
  output logic [47:3] sc_paddr,
  output logic [63:0] sc_data,
  output logic [7:0]  sc_mask,
  input  logic        sc_resp_valid,
  input  logic        sc_resp_replay,
  input  logic        sc_resp_error
);

  localparam int STORE_WAITING = 0;
  localparam int STORE_SENT = 1;

  // stores in program order, oldest unwritten first
  store_op_t program_q[$];
  int sent_q[$];
  int next_seq = 0;
  int send_seq = 0;
  logic presenting = 1'b0;
  store_op_t current;

  // replay handling
  logic blocked = 1'b0;
  int block_seq = 0;
  logic reprobe_active = 1'b0;
  int reprobe_id = 0;

  // results by sequence number: 1 written, 2 aborted, 3 refused for an uncorrectable tag
  int result [int];
  int result_accept [int];

  // knobs
  int gap_percent = 0;
  logic hold = 1'b0;
  int max_age = 20000;

  // counters
  int accepted_count = 0;
  int written_count = 0;
  int replay_count = 0;
  int error_count = 0;
  int reprobe_count = 0;

  logic [63:0] rng = 64'h2;

  function automatic void seed(logic [63:0] value);
    rng = mix64(value ^ 64'h5157) | 64'h1;
  endfunction

  function automatic logic [31:0] random32();
    rng = random_step(rng);
    return rng[63:32] ^ rng[31:0];
  endfunction

  function automatic int push(waddr_t waddr, logic [63:0] data, logic [7:0] mask);
    store_op_t op;
    op = '0;
    op.seq = next_seq;
    op.waddr = waddr;
    op.data = data;
    op.mask = mask;
    op.state = STORE_WAITING;
    op.start_cycle = l1d_tb.cycle;
    next_seq++;
    program_q.push_back(op);
    return op.seq;
  endfunction

  function automatic logic done(int seq);
    return result.exists(seq);
  endfunction

  task automatic wait_done(int seq);
    while (!done(seq))
      @(posedge clk);
  endtask

  function automatic logic idle();
    return program_q.size() == 0 && sent_q.size() == 0 && !presenting;
  endfunction

  function automatic int outstanding();
    return program_q.size();
  endfunction

  function automatic int position(int seq);
    if (program_q.size() == 0)
      return -1;
    return seq - program_q[0].seq;
  endfunction

  always @(posedge clk) begin
    int cycle;
    int seq;
    int pos;
    int kind;
    cycle = l1d_tb.cycle;

    if (!rst_n) begin
      foreach (program_q[i]) result[program_q[i].seq] = 2;
      program_q.delete();
      sent_q.delete();
      presenting = 1'b0;
      blocked = 1'b0;
      reprobe_active = 1'b0;
      send_seq = next_seq;
      sc_valid <= 1'b0;
    end
    else begin
      // acceptance of this cycle
      if (presenting && sc_ready) begin
        sent_q.push_back(current.seq);
        pos = position(current.seq);
        program_q[pos].state = STORE_SENT;
        send_seq = current.seq + 1;
        presenting = 1'b0;
        accepted_count++;
        if (!result_accept.exists(current.seq))
          result_accept[current.seq] = cycle;
      end

      // response of this cycle
      if (sc_resp_valid && sent_q.size() > 0) begin
        seq = sent_q.pop_front();
        pos = position(seq);
        if (!sc_resp_replay) begin
          if (pos != 0)
            l1d_tb.fail($sformatf("store %0d to %h written while store %0d to %h, older, is not", seq,
                                  program_q[pos].waddr, program_q[0].seq, program_q[0].waddr));
          result[seq] = 1;
          program_q.delete(pos);
          written_count++;
        end
        else if (sc_resp_error && pos == 0) begin
          // the core drops a store refused for an uncorrectable tag; younger ones come back as replays
          result[seq] = 3;
          program_q.delete(pos);
          error_count++;
        end
        else begin
          program_q[pos].state = STORE_WAITING;
          replay_count++;
          if (!blocked || seq < block_seq) begin
            blocked = 1'b1;
            block_seq = seq;
            send_seq = seq;
          end
        end
      end

      // after a replay the line is probed again until it hits, then the stores are sent again in order
      if (blocked) begin
        presenting = 1'b0;
        if (reprobe_active) begin
          kind = l1d_tb.prober.kind_of(reprobe_id);
          if (kind == KIND_HIT || kind == KIND_ERROR) begin
            reprobe_active = 1'b0;
            blocked = 1'b0;
          end
          else if (kind != KIND_NONE) begin
            reprobe_active = 1'b0;
          end
        end
        else if (sent_q.size() == 0) begin
          pos = position(block_seq);
          reprobe_id = l1d_tb.prober.push(program_q[pos].waddr, 1'b1, 1'b0, 1'b0);
          reprobe_active = 1'b1;
          reprobe_count++;
        end
      end

      // a store not taken may be withdrawn for a cycle
      if (presenting && gap_percent > 0 && (random32() % 100) < gap_percent)
        presenting = 1'b0;

      // next store
      pos = position(send_seq);
      if (!presenting && !blocked && !hold && pos >= 0 && pos < program_q.size()
          && (random32() % 100) >= gap_percent) begin
        current = program_q[pos];
        presenting = 1'b1;
      end

      sc_valid <= presenting;
      sc_paddr <= presenting ? current.waddr : 45'(random32());
      sc_data <= presenting ? current.data : {random32(), random32()};
      sc_mask <= presenting ? current.mask : 8'(random32());

      if (cycle % 256 == 0 && program_q.size() > 0 && cycle - program_q[0].start_cycle > max_age)
        l1d_tb.fail($sformatf("store %0d to %h not written after %0d cycles", program_q[0].seq, program_q[0].waddr,
                              max_age));
    end
  end

endmodule
