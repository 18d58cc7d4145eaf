module l1d_traffic
  import l1d_tb_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  // knobs
  logic enable = 1'b0;
  int load_percent = 60;
  int probe_percent = 20;
  int store_percent = 20;
  int kill_percent = 0;
  int partial_percent = 50;
  int queue_depth = 3;

  // address pool: sets x tags lines
  int set_count = 4;
  int set_base = 0;
  int tag_count = 12;
  logic [35:0] tags [64];

  logic [63:0] rng = 64'h4;

  int loads_issued = 0;
  int probes_issued = 0;
  int stores_issued = 0;

  function automatic void seed(logic [63:0] value);
    rng = mix64(value ^ 64'h7AFF1C) | 64'h1;
    for (int t = 0; t < 64; t++)
      tags[t] = 36'(mix64(value ^ 64'(t) ^ 64'hC0DE));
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

  function automatic line_t random_line();
    return make_line(tags[random_below(tag_count)], (set_base + random_below(set_count)) % 64);
  endfunction

  function automatic waddr_t random_word();
    return word_addr(random_line(), random_below(8));
  endfunction

  function automatic logic [7:0] random_mask();
    logic [7:0] mask;
    if (random_below(100) >= partial_percent)
      return 8'hff;
    mask = 8'(random32());
    if (mask == 8'h00 || mask == 8'hff)
      mask = 8'h01 << random_below(8);
    return mask;
  endfunction

  always @(posedge clk) begin
    waddr_t waddr;
    logic kill_first;
    logic kill_second;
    if (rst_n && enable) begin
      if (l1d_tb.ld0.outstanding() < queue_depth && random_below(100) < load_percent) begin
        kill_first = random_below(100) < kill_percent;
        kill_second = random_below(100) < kill_percent;
        void'(l1d_tb.ld0.push(random_word(), 1'b1, kill_first, kill_second));
        loads_issued++;
      end
      if (l1d_tb.ld1.outstanding() < queue_depth && random_below(100) < load_percent) begin
        kill_first = random_below(100) < kill_percent;
        kill_second = random_below(100) < kill_percent;
        void'(l1d_tb.ld1.push(random_word(), 1'b1, kill_first, kill_second));
        loads_issued++;
      end
      if (l1d_tb.prober.outstanding() < queue_depth && random_below(100) < probe_percent) begin
        kill_first = random_below(100) < kill_percent;
        kill_second = random_below(100) < kill_percent;
        void'(l1d_tb.prober.push(random_word(), 1'b1, kill_first, kill_second));
        probes_issued++;
      end
      if (l1d_tb.storer.outstanding() < queue_depth && random_below(100) < store_percent) begin
        waddr = random_word();
        void'(l1d_tb.prober.push(waddr, 1'b1, 1'b0, 1'b0));
        void'(l1d_tb.storer.push(waddr, {random32(), random32()}, random_mask()));
        stores_issued++;
      end
    end
  end

endmodule
