`timescale 1ns / 1ps

module l1d_tb;
  import l1d_tb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real core_period_ns = 1.176;
  int cycle = 0;
  int fabric_release_cycle = 1 << 30;
  int max_cycles = 60000;
  int errors = 0;
  string test_name = "random";
  int seed_value = 1;

  // core ports
  logic ld0_valid;
  logic ld0_ready;
  logic [11:0] ld0_idx;
  logic [35:0] ld0_ptag;
  logic ld0_kill_s1;
  logic ld0_kill_s2;
  logic ld0_resp_valid;
  logic ld0_resp_hit;
  logic ld0_resp_replay;
  logic ld0_resp_error;
  logic [3:0] ld0_resp_mshr;
  logic [63:0] ld0_resp_data;
  logic ld1_valid;
  logic ld1_ready;
  logic [11:0] ld1_idx;
  logic [35:0] ld1_ptag;
  logic ld1_kill_s1;
  logic ld1_kill_s2;
  logic ld1_resp_valid;
  logic ld1_resp_hit;
  logic ld1_resp_replay;
  logic ld1_resp_error;
  logic [3:0] ld1_resp_mshr;
  logic [63:0] ld1_resp_data;
  logic ld_wake_valid;
  logic [3:0] ld_wake_mshr;
  logic pr_valid;
  logic pr_ready;
  logic [11:0] pr_idx;
  logic [35:0] pr_ptag;
  logic pr_kill_s1;
  logic pr_kill_s2;
  logic pr_resp_valid;
  logic pr_resp_hit;
  logic pr_resp_miss;
  logic pr_resp_replay;
  logic pr_resp_error;
  logic [3:0] pr_resp_mshr;
  logic sc_valid;
  logic sc_ready;
  logic [47:3] sc_paddr;
  logic [63:0] sc_data;
  logic [7:0] sc_mask;
  logic sc_resp_valid;
  logic sc_resp_replay;
  logic sc_resp_error;

  // L2 ports
  logic l2_req_valid;
  logic l2_req_ready;
  logic [41:0] l2_req_addr;
  logic l2_req_unique;
  logic [3:0] l2_req_id;
  logic l2_rf_valid;
  logic [3:0] l2_rf_id;
  logic l2_rf_beat;
  logic [255:0] l2_rf_data;
  logic [3:0] l2_rf_poison;
  logic [1:0] l2_rf_grant;
  logic l2_rf_credit;
  logic l2_wb_valid;
  logic [41:0] l2_wb_addr;
  logic l2_wb_beat;
  logic [255:0] l2_wb_data;
  logic [3:0] l2_wb_poison;
  logic l2_wb_credit;
  logic l2_link_up;

  // AHB-Lite
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.176;
    forever #(core_period_ns / 2.0) clk = ~clk;
  end

  initial forever #(FABRIC_PERIOD_NS / 2.0) hclk = ~hclk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!hresetn)
      fabric_release_cycle <= cycle + 16;
    if (cycle == max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      finish_run();
    end
  end

  int max_errors = 40;
  int repeats [string];

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // a rule checked every cycle is reported once, and its repeats are counted
  function automatic void fail_rule(string rule, string message);
    if (repeats.exists(rule)) begin
      repeats[rule]++;
      return;
    end
    repeats[rule] = 0;
    fail(message);
  endfunction

  function automatic void finish_run();
    string rule;
    $display("FIGURE load_latency_cycles %0d", model.max_load_latency);
    $display("FIGURE probe_latency_cycles %0d", model.max_probe_latency);
    $display("loads: %0d hits, %0d misses, %0d replays; probes: %0d hits, %0d misses, %0d replays",
             model.load_hits, model.load_misses, model.load_replays, model.probe_hits, model.probe_misses,
             model.probe_replays);
    $display("stores: %0d written, %0d replayed; %0d killed; %0d refill lines; %0d writebacks; %0d cycles",
             model.stores_written, model.stores_replayed, model.killed, l2.lines_sent_total, l2.writeback_lines,
             cycle);
    if (repeats.first(rule) != 0)
      do
        if (repeats[rule] > 0)
          $display("BENCH FAIL: %s seen %0d more times", rule, repeats[rule]);
      while (repeats.next(rule) != 0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  l1d_cache dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ld0_valid       (ld0_valid),
    .ld0_ready       (ld0_ready),
    .ld0_idx         (ld0_idx),
    .ld0_ptag        (ld0_ptag),
    .ld0_kill_s1     (ld0_kill_s1),
    .ld0_kill_s2     (ld0_kill_s2),
    .ld0_resp_valid  (ld0_resp_valid),
    .ld0_resp_hit    (ld0_resp_hit),
    .ld0_resp_replay (ld0_resp_replay),
    .ld0_resp_error  (ld0_resp_error),
    .ld0_resp_mshr   (ld0_resp_mshr),
    .ld0_resp_data   (ld0_resp_data),
    .ld1_valid       (ld1_valid),
    .ld1_ready       (ld1_ready),
    .ld1_idx         (ld1_idx),
    .ld1_ptag        (ld1_ptag),
    .ld1_kill_s1     (ld1_kill_s1),
    .ld1_kill_s2     (ld1_kill_s2),
    .ld1_resp_valid  (ld1_resp_valid),
    .ld1_resp_hit    (ld1_resp_hit),
    .ld1_resp_replay (ld1_resp_replay),
    .ld1_resp_error  (ld1_resp_error),
    .ld1_resp_mshr   (ld1_resp_mshr),
    .ld1_resp_data   (ld1_resp_data),
    .ld_wake_valid   (ld_wake_valid),
    .ld_wake_mshr    (ld_wake_mshr),
    .pr_valid        (pr_valid),
    .pr_ready        (pr_ready),
    .pr_idx          (pr_idx),
    .pr_ptag         (pr_ptag),
    .pr_kill_s1      (pr_kill_s1),
    .pr_kill_s2      (pr_kill_s2),
    .pr_resp_valid   (pr_resp_valid),
    .pr_resp_hit     (pr_resp_hit),
    .pr_resp_miss    (pr_resp_miss),
    .pr_resp_replay  (pr_resp_replay),
    .pr_resp_error   (pr_resp_error),
    .pr_resp_mshr    (pr_resp_mshr),
    .sc_valid        (sc_valid),
    .sc_ready        (sc_ready),
    .sc_paddr        (sc_paddr),
    .sc_data         (sc_data),
    .sc_mask         (sc_mask),
    .sc_resp_valid   (sc_resp_valid),
    .sc_resp_replay  (sc_resp_replay),
    .sc_resp_error   (sc_resp_error),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_addr     (l2_req_addr),
    .l2_req_unique   (l2_req_unique),
    .l2_req_id       (l2_req_id),
    .l2_rf_valid     (l2_rf_valid),
    .l2_rf_id        (l2_rf_id),
    .l2_rf_beat      (l2_rf_beat),
    .l2_rf_data      (l2_rf_data),
    .l2_rf_poison    (l2_rf_poison),
    .l2_rf_grant     (l2_rf_grant),
    .l2_rf_credit    (l2_rf_credit),
    .l2_wb_valid     (l2_wb_valid),
    .l2_wb_addr      (l2_wb_addr),
    .l2_wb_beat      (l2_wb_beat),
    .l2_wb_data      (l2_wb_data),
    .l2_wb_poison    (l2_wb_poison),
    .l2_wb_credit    (l2_wb_credit),
    .l2_link_up      (l2_link_up),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  l1d_port_driver #(.NAME("ld0")) ld0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid       (ld0_valid),
    .ready       (ld0_ready),
    .idx         (ld0_idx),
    .ptag        (ld0_ptag),
    .kill_s1     (ld0_kill_s1),
    .kill_s2     (ld0_kill_s2),
    .resp_valid  (ld0_resp_valid),
    .resp_hit    (ld0_resp_hit),
    .resp_miss   (!ld0_resp_hit && !ld0_resp_replay),
    .resp_replay (ld0_resp_replay),
    .resp_error  (ld0_resp_error),
    .resp_mshr   (ld0_resp_mshr),
    .resp_data   (ld0_resp_data),
    .wake_valid  (ld_wake_valid),
    .wake_mshr   (ld_wake_mshr)
  );

  l1d_port_driver #(.NAME("ld1")) ld1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid       (ld1_valid),
    .ready       (ld1_ready),
    .idx         (ld1_idx),
    .ptag        (ld1_ptag),
    .kill_s1     (ld1_kill_s1),
    .kill_s2     (ld1_kill_s2),
    .resp_valid  (ld1_resp_valid),
    .resp_hit    (ld1_resp_hit),
    .resp_miss   (!ld1_resp_hit && !ld1_resp_replay),
    .resp_replay (ld1_resp_replay),
    .resp_error  (ld1_resp_error),
    .resp_mshr   (ld1_resp_mshr),
    .resp_data   (ld1_resp_data),
    .wake_valid  (ld_wake_valid),
    .wake_mshr   (ld_wake_mshr)
  );

  l1d_port_driver #(.NAME("pr")) prober (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid       (pr_valid),
    .ready       (pr_ready),
    .idx         (pr_idx),
    .ptag        (pr_ptag),
    .kill_s1     (pr_kill_s1),
    .kill_s2     (pr_kill_s2),
    .resp_valid  (pr_resp_valid),
    .resp_hit    (pr_resp_hit),
    .resp_miss   (pr_resp_miss),
    .resp_replay (pr_resp_replay),
    .resp_error  (pr_resp_error),
    .resp_mshr   (pr_resp_mshr),
    .resp_data   (64'h0),
    .wake_valid  (ld_wake_valid),
    .wake_mshr   (ld_wake_mshr)
  );

  l1d_store_driver storer (
    .clk            (clk),
    .rst_n          (rst_n),
    .sc_valid       (sc_valid),
    .sc_ready       (sc_ready),
    .sc_paddr       (sc_paddr),
    .sc_data        (sc_data),
    .sc_mask        (sc_mask),
    .sc_resp_valid  (sc_resp_valid),
    .sc_resp_replay (sc_resp_replay),
    .sc_resp_error  (sc_resp_error)
  );

  l1d_l2_model l2 (
    .clk           (clk),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_req_unique (l2_req_unique),
    .l2_req_id     (l2_req_id),
    .l2_rf_valid   (l2_rf_valid),
    .l2_rf_id      (l2_rf_id),
    .l2_rf_beat    (l2_rf_beat),
    .l2_rf_data    (l2_rf_data),
    .l2_rf_poison  (l2_rf_poison),
    .l2_rf_grant   (l2_rf_grant),
    .l2_rf_credit  (l2_rf_credit),
    .l2_wb_valid   (l2_wb_valid),
    .l2_wb_addr    (l2_wb_addr),
    .l2_wb_beat    (l2_wb_beat),
    .l2_wb_data    (l2_wb_data),
    .l2_wb_poison  (l2_wb_poison),
    .l2_wb_credit  (l2_wb_credit),
    .l2_link_up    (l2_link_up)
  );

  l1d_ahb_master ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  l1d_ref_model model (
    .clk            (clk),
    .rst_n          (rst_n),
    .ld_valid       ({ld1_valid, ld0_valid}),
    .ld_ready       ({ld1_ready, ld0_ready}),
    .ld_idx         ({ld1_idx, ld0_idx}),
    .ld_ptag        ({ld1_ptag, ld0_ptag}),
    .ld_kill_s1     ({ld1_kill_s1, ld0_kill_s1}),
    .ld_kill_s2     ({ld1_kill_s2, ld0_kill_s2}),
    .ld_resp_valid  ({ld1_resp_valid, ld0_resp_valid}),
    .ld_resp_hit    ({ld1_resp_hit, ld0_resp_hit}),
    .ld_resp_replay ({ld1_resp_replay, ld0_resp_replay}),
    .ld_resp_error  ({ld1_resp_error, ld0_resp_error}),
    .ld_resp_mshr   ({ld1_resp_mshr, ld0_resp_mshr}),
    .ld_resp_data   ({ld1_resp_data, ld0_resp_data}),
    .ld_wake_valid  (ld_wake_valid),
    .ld_wake_mshr   (ld_wake_mshr),
    .pr_valid       (pr_valid),
    .pr_ready       (pr_ready),
    .pr_idx         (pr_idx),
    .pr_ptag        (pr_ptag),
    .pr_kill_s1     (pr_kill_s1),
    .pr_kill_s2     (pr_kill_s2),
    .pr_resp_valid  (pr_resp_valid),
    .pr_resp_hit    (pr_resp_hit),
    .pr_resp_miss   (pr_resp_miss),
    .pr_resp_replay (pr_resp_replay),
    .pr_resp_error  (pr_resp_error),
    .pr_resp_mshr   (pr_resp_mshr),
    .sc_valid       (sc_valid),
    .sc_ready       (sc_ready),
    .sc_paddr       (sc_paddr),
    .sc_data        (sc_data),
    .sc_mask        (sc_mask),
    .sc_resp_valid  (sc_resp_valid),
    .sc_resp_replay (sc_resp_replay),
    .sc_resp_error  (sc_resp_error),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_addr    (l2_req_addr),
    .l2_req_unique  (l2_req_unique),
    .l2_req_id      (l2_req_id),
    .l2_rf_valid    (l2_rf_valid),
    .l2_rf_id       (l2_rf_id),
    .l2_rf_beat     (l2_rf_beat),
    .l2_link_up     (l2_link_up)
  );

  l1d_traffic traffic (
    .clk   (clk),
    .rst_n (rst_n)
  );

  l1d_tests tests ();

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    ld0.seed(64'(seed_value) * 3 + 1);
    ld1.seed(64'(seed_value) * 3 + 2);
    prober.seed(64'(seed_value) * 3 + 3);
    storer.seed(64'(seed_value));
    l2.seed(64'(seed_value));
    traffic.seed(64'(seed_value));
    tests.seed(64'(seed_value));
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed_value, core_period_ns);
    tests.run(test_name);
    finish_run();
  end

endmodule
