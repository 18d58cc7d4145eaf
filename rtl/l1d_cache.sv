module l1d_cache
  import l1d_pkg::*;
#(
  parameter int WAYS = 8,
  parameter int SCAN_CHAINS = WAYS / 2 * WAY_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + 1
) (
  // core clock and reset
  input  logic                      clk,
  input  logic                      rst_n,

  // fabric clock and reset
  input  logic                      hclk,
  input  logic                      hresetn,

  // load port 0
  input  logic                      ld0_valid,
  output logic                      ld0_ready,
  input  logic [11:0]               ld0_idx,
  input  logic [TAG_BITS-1:0]       ld0_ptag,
  input  logic                      ld0_kill_s1,
  input  logic                      ld0_kill_s2,
  output logic                      ld0_resp_valid,
  output logic                      ld0_resp_hit,
  output logic                      ld0_resp_replay,
  output logic                      ld0_resp_error,
  output logic [MSHR_ID_BITS-1:0]   ld0_resp_mshr,
  output logic [63:0]               ld0_resp_data,

  // load port 1
  input  logic                      ld1_valid,
  output logic                      ld1_ready,
  input  logic [11:0]               ld1_idx,
  input  logic [TAG_BITS-1:0]       ld1_ptag,
  input  logic                      ld1_kill_s1,
  input  logic                      ld1_kill_s2,
  output logic                      ld1_resp_valid,
  output logic                      ld1_resp_hit,
  output logic                      ld1_resp_replay,
  output logic                      ld1_resp_error,
  output logic [MSHR_ID_BITS-1:0]   ld1_resp_mshr,
  output logic [63:0]               ld1_resp_data,

  // refill wake-up
  output logic                      ld_wake_valid,
  output logic [MSHR_ID_BITS-1:0]   ld_wake_mshr,

  // store-address probe
  input  logic                      pr_valid,
  output logic                      pr_ready,
  input  logic [11:0]               pr_idx,
  input  logic [TAG_BITS-1:0]       pr_ptag,
  input  logic                      pr_kill_s1,
  input  logic                      pr_kill_s2,
  output logic                      pr_resp_valid,
  output logic                      pr_resp_hit,
  output logic                      pr_resp_miss,
  output logic                      pr_resp_replay,
  output logic                      pr_resp_error,
  output logic [MSHR_ID_BITS-1:0]   pr_resp_mshr,

  // store commit
  input  logic                      sc_valid,
  output logic                      sc_ready,
  input  logic [47:3]               sc_paddr,
  input  logic [63:0]               sc_data,
  input  logic [7:0]                sc_mask,
  output logic                      sc_resp_valid,
  output logic                      sc_resp_replay,
  output logic                      sc_resp_error,

  // L2 line requests
  output logic                      l2_req_valid,
  input  logic                      l2_req_ready,
  output logic [LINE_ADDR_BITS-1:0] l2_req_addr,
  output logic                      l2_req_unique,
  output logic [MSHR_ID_BITS-1:0]   l2_req_id,

  // L2 refill beats
  input  logic                      l2_rf_valid,
  input  logic [MSHR_ID_BITS-1:0]   l2_rf_id,
  input  logic                      l2_rf_beat,
  input  logic [BEAT_BITS-1:0]      l2_rf_data,
  input  logic [3:0]                l2_rf_poison,
  input  logic [1:0]                l2_rf_grant,
  output logic                      l2_rf_credit,

  // L2 victim beats
  output logic                      l2_wb_valid,
  output logic [LINE_ADDR_BITS-1:0] l2_wb_addr,
  output logic                      l2_wb_beat,
  output logic [BEAT_BITS-1:0]      l2_wb_data,
  output logic [3:0]                l2_wb_poison,
  input  logic                      l2_wb_credit,

  output logic                      l2_link_up,

  // AHB-Lite slave, fabric clock
  input  logic                      ahb_hsel,
  input  logic [11:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,

  // scan
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  localparam int WAY_CHAINS = WAYS / 2 * WAY_SCAN_CHAINS;
  localparam int TOP_CHAINS = SCAN_CHAINS - WAY_CHAINS;

  // reset, configuration and registers
  logic                                   core_rst_n;
  logic                                   cfg_valid;
  logic [7:0]                             cfg_way_disable;
  logic [7:0]                             inject_data_mask;
  logic                                   inject_data_arm;
  logic                                   inject_data_used;
  logic [6:0]                             inject_tag_mask;
  logic                                   inject_tag_arm;
  logic                                   inject_tag_used;
  logic                                   inject_tag_keep_load;
  logic                                   inject_tag_keep_probe;
  logic                                   ecc_event;
  logic                                   ecc_uncorrectable;
  logic [1:0]                             ecc_source;
  logic [8:0]                             ecc_set_word;
  logic [2:0]                             ecc_way;
  logic [7:0]                             ecc_syndrome;
  logic                                   ecc_victim_lost;
  logic                                   sweep_done;
  logic                                   ready_enable;

  // way inputs
  logic                                   lk0_valid;
  logic [8:0]                             lk0_idx;
  logic [TAG_BITS-1:0]                    lk0_ptag;
  logic                                   lk1_valid;
  logic [8:0]                             lk1_idx;
  logic [TAG_BITS-1:0]                    lk1_ptag;
  logic                                   pc_valid;
  logic [SET_BITS-1:0]                    pc_set;
  logic [WAYS-1:0]                        pc_victim;
  logic [TAG_BITS-1:0]                    pc_ptag;
  logic [WAYS-1:0]                        sr_valid;
  logic [8:0]                             sr_idx;
  logic [WAYS-1:0]                        sw_en;
  logic [8:0]                             sw_idx;
  logic [63:0]                            sw_data;
  logic [15:0]                            sw_check;
  logic [WAYS-1:0]                        rw_en;
  logic                                   rw_beat;
  logic [SET_BITS-1:0]                    rw_set;
  logic [BEAT_BITS-1:0]                   rw_data;
  logic [31:0]                            rw_check;
  logic [WAYS-1:0]                        vr_en;
  logic                                   vr_half;
  logic [SET_BITS-1:0]                    vr_set;
  logic [WAYS-1:0]                        tw_en;
  logic                                   tw_load;
  logic                                   tw_probe;
  logic [SET_BITS-1:0]                    tw_set;
  logic [TAG_BITS-1:0]                    tw_tag;
  logic                                   tw_valid;
  logic [2:0]                             tw_state;
  logic [6:0]                             tw_check_load;
  logic [6:0]                             tw_check_probe;

  // way outputs
  logic [WAYS-1:0]                        way_lk0_hit;
  logic [WAYS-1:0]                        way_lk0_busy;
  logic [WAYS-1:0]                        way_lk0_line_valid;
  logic [WAYS-1:0][71:0]                  way_lk0_data;
  logic [WAYS-1:0]                        way_lk1_hit;
  logic [WAYS-1:0]                        way_lk1_busy;
  logic [WAYS-1:0]                        way_lk1_line_valid;
  logic [WAYS-1:0][71:0]                  way_lk1_data;
  logic [2:0][WAYS-1:0][1:0]              way_tag_err;
  logic [WAYS-1:0]                        way_pc_hit;
  logic [WAYS-1:0]                        way_pc_line_valid;
  logic [WAYS-1:0][2:0]                   way_pc_state;
  logic [WAYS-1:0][TAG_BITS-1:0]          way_pc_tag;
  logic [WAYS-1:0][1:0]                   way_pc_tag_err;
  logic [WAYS-1:0][63:0]                  way_sr_data;
  logic [WAYS-1:0][15:0]                  way_sr_check;
  logic [WAYS-1:0][BEAT_BITS-1:0]         way_vr_data;
  logic [WAYS-1:0][31:0]                  way_vr_check;

  // channel
  logic [71:0]                            lk0_data_any;
  logic [71:0]                            lk1_data_any;
  logic [2:0]                             pc_state_any;
  logic [63:0]                            sr_data_any;
  logic [15:0]                            sr_check_any;
  logic [TAG_BITS-1:0]                    pc_tag_any;
  logic [BEAT_BITS-1:0]                   vr_data_any;
  logic [31:0]                            vr_check_any;

  // lookup pipeline
  logic [1:0]                             load_valid_s1;
  logic [1:0][8:0]                        load_idx_s1;
  logic [2:0]                             lookup_valid_s2;
  logic [2:0][LINE_ADDR_BITS-1:0]         lookup_line_s2;
  logic [2:0]                             lookup_valid_s3;
  logic [2:0][LINE_ADDR_BITS-1:0]         lookup_line_s3;
  logic [1:0][2:0]                        load_word_s3;
  logic                                   probe_user_s3;
  logic                                   store_user_s3;
  logic [SET_BITS-1:0]                    probe_copy_set_s3;
  logic [1:0]                             load_store_pending_s2;
  logic [1:0]                             load_resp_valid;
  logic [1:0]                             load_resp_hit;
  logic [1:0]                             load_resp_replay;
  logic [1:0][MSHR_ID_BITS-1:0]           load_resp_mshr;
  logic [1:0][2:0]                        load_hit_way;

  // slot scheduler
  logic                                   refill_request;
  logic [MSHR_ID_BITS-1:0]                refill_request_id;
  logic                                   refill_grant;
  logic                                   refill_grant_inject;
  logic                                   tag_write_grant_slot;
  logic [2:0]                             refill_lookup_way;
  logic                                   w2_booked;
  logic [MSHR_ID_BITS-1:0]                w2_booked_id;
  logic [WAYS-1:0]                        store_write_ways_2;
  logic [WAYS-1:0]                        store_write_ways_3;
  logic [2:0][WAYS-1:0]                   tag_bad;
  logic [1:0]                             load_tag_error;
  logic                                   evict_request;
  logic [MSHR_ID_BITS-1:0]                evict_request_id;
  logic                                   victim_read_request;
  logic                                   victim_read_grant;
  logic                                   evict_read_next;
  logic [SET_BITS-1:0]                    evict_set_next;
  logic [2:0]                             evict_way_next;
  logic [MSHR_ID_BITS-1:0]                refill_lookup_id;
  logic                                   refill_no_data;
  logic [MSHR_ID_BITS-1:0]                evict_lookup_id;
  logic [SET_BITS-1:0]                    evict_lookup_set;
  logic [2:0]                             evict_lookup_way;
  logic                                   w2_valid;
  logic [MSHR_ID_BITS-1:0]                w2_id;

  // store unit
  logic                                   store_head_valid;
  logic                                   store_head_noop;
  logic [1:0]                             store_head_bank;
  logic                                   store_issue;
  logic                                   store_modify_need;
  logic                                   store_write_now;
  logic                                   store_inject;
  logic [3:0]                             store_inflight_valid;
  logic [3:0][SET_BITS-1:0]               store_inflight_set;
  logic [3:0][2:0]                        store_inflight_way;
  logic                                   store_read_next;
  logic [SET_BITS-1:0]                    store_read_set_next;
  logic [TAG_BITS-1:0]                    store_read_tag_s1;
  logic [SET_BITS-1:0]                    store_check_set;
  logic [WAYS-1:0]                        store_reserved;
  logic                                   modify_valid;
  logic [SET_BITS-1:0]                    modify_set;
  logic [2:0]                             modify_way;
  logic [TAG_BITS-1:0]                    modify_tag;
  logic [6:0]                             modify_check;

  // directory to miss engine
  logic                                   alloc_valid;
  logic [MSHR_ID_BITS-1:0]                alloc_id;
  logic [LINE_ADDR_BITS-1:0]              alloc_line;
  logic                                   alloc_unique;
  logic                                   alloc_upgrade;
  logic                                   alloc_held_dirty;
  logic [2:0]                             alloc_way;
  logic                                   alloc_victim_valid;

  // miss engine, refill and writeback buffers
  logic [MSHRS-1:0]                       evict_done;
  logic [MSHRS-1:0][SET_BITS-1:0]         entry_set;
  logic [MSHRS-1:0][2:0]                  entry_way;
  logic [MSHRS-1:0]                       entry_no_data;
  logic                                   tag_write_valid;
  logic [MSHR_ID_BITS-1:0]                tag_write_id;
  logic [1:0]                             tag_write_grant;
  logic [WRITEBACK_LINES-1:0]             wb_line_idle;
  logic                                   wb_reserve_valid;
  logic                                   wb_reserve_line;
  logic                                   wb_address_valid;
  logic                                   wb_address_line;
  logic [LINE_ADDR_BITS-1:0]              wb_address;
  logic                                   wb_release_valid;
  logic                                   wb_release_line;
  logic                                   wb_capture_valid;
  logic                                   wb_capture_line;
  logic                                   wb_capture_half;
  logic [2:0]                             wb_capture_way;
  logic [WRITEBACK_LINES-1:0]             wb_valid;
  logic [WRITEBACK_LINES-1:0][LINE_ADDR_BITS-1:0] wb_line;

  // error events
  logic [3:0]                             data_error_valid;
  logic [3:0]                             data_error_uncorrectable;
  logic [3:0][8:0]                        data_error_set_word;
  logic [3:0][2:0]                        data_error_way;
  logic [3:0][7:0]                        data_error_syndrome;
  logic [2:0][SET_BITS-1:0]               tag_error_set;
  logic                                   evict_error_valid;
  logic                                   evict_error_uncorrectable;
  logic [8:0]                             evict_error_set_word;
  logic [2:0]                             evict_error_way;
  logic                                   evict_victim_lost;

  logic [TOP_CHAINS-1:0]                  unused_scan_in;
  logic [WAYS-1:0][WAY_SCAN_CHAINS-1:0]   way_scan_in;
  logic [WAYS-1:0][WAY_SCAN_CHAINS-1:0]   way_scan_out;

  // fabric side, reset synchronizers
  l1d_ctrl #(
    .WAYS (WAYS)
  ) u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_mode         (scan_mode),
    .core_rst_n        (core_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .cfg_valid         (cfg_valid),
    .cfg_way_disable   (cfg_way_disable),
    .inject_data_mask  (inject_data_mask),
    .inject_data_arm   (inject_data_arm),
    .inject_tag_mask   (inject_tag_mask),
    .inject_tag_arm    (inject_tag_arm),
    .inject_tag_keep_load  (inject_tag_keep_load),
    .inject_tag_keep_probe (inject_tag_keep_probe),
    .inject_data_used  (inject_data_used),
    .inject_tag_used   (inject_tag_used),
    .ecc_event         (ecc_event),
    .ecc_uncorrectable (ecc_uncorrectable),
    .ecc_source        (ecc_source),
    .ecc_set_word      (ecc_set_word),
    .ecc_way           (ecc_way),
    .ecc_syndrome      (ecc_syndrome),
    .ecc_victim_lost   (ecc_victim_lost),
    .sweep_done        (sweep_done)
  );

  assign ready_enable = sweep_done & cfg_valid;

  // way partitions
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    l1d_way u_way (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .scan_in        (way_scan_in[w]),
      .scan_out       (way_scan_out[w]),
      .lk0_valid      (lk0_valid),
      .lk0_idx        (lk0_idx),
      .lk0_ptag       (lk0_ptag),
      .lk0_hit        (way_lk0_hit[w]),
      .lk0_busy       (way_lk0_busy[w]),
      .lk0_line_valid (way_lk0_line_valid[w]),
      .lk0_data       (way_lk0_data[w]),
      .lk0_tag_err    (way_tag_err[0][w]),
      .lk1_valid      (lk1_valid),
      .lk1_idx        (lk1_idx),
      .lk1_ptag       (lk1_ptag),
      .lk1_hit        (way_lk1_hit[w]),
      .lk1_busy       (way_lk1_busy[w]),
      .lk1_line_valid (way_lk1_line_valid[w]),
      .lk1_data       (way_lk1_data[w]),
      .lk1_tag_err    (way_tag_err[1][w]),
      .pc_valid       (pc_valid),
      .pc_set         (pc_set),
      .pc_victim      (pc_victim[w]),
      .pc_ptag        (pc_ptag),
      .pc_hit         (way_pc_hit[w]),
      .pc_line_valid  (way_pc_line_valid[w]),
      .pc_state       (way_pc_state[w]),
      .pc_tag         (way_pc_tag[w]),
      .pc_tag_err     (way_pc_tag_err[w]),
      .sr_valid       (sr_valid[w]),
      .sr_idx         (sr_idx),
      .sr_data        (way_sr_data[w]),
      .sr_check       (way_sr_check[w]),
      .sw_en          (sw_en[w]),
      .sw_idx         (sw_idx),
      .sw_data        (sw_data),
      .sw_check       (sw_check),
      .rw_en          (rw_en[w]),
      .rw_beat        (rw_beat),
      .rw_set         (rw_set),
      .rw_data        (rw_data),
      .rw_check       (rw_check),
      .vr_en          (vr_en[w]),
      .vr_half        (vr_half),
      .vr_set         (vr_set),
      .vr_data        (way_vr_data[w]),
      .vr_check       (way_vr_check[w]),
      .tw_en          (tw_en[w]),
      .tw_load        (tw_load),
      .tw_probe       (tw_probe),
      .tw_set         (tw_set),
      .tw_tag         (tw_tag),
      .tw_valid       (tw_valid),
      .tw_state       (tw_state),
      .tw_check_load  (tw_check_load),
      .tw_check_probe (tw_check_probe)
    );
  end

  // way chains joined across the channel: way w of the lower row, then way w + WAYS/2 above it
  for (genvar w = 0; w < WAYS / 2; w++) begin : g_way_chain
    assign way_scan_in[w] = scan_in[WAY_SCAN_CHAINS*w +: WAY_SCAN_CHAINS];
    assign way_scan_in[w + WAYS/2] = way_scan_out[w];
    assign scan_out[WAY_SCAN_CHAINS*w +: WAY_SCAN_CHAINS] = way_scan_out[w + WAYS/2];
  end

  // the top's own chains are stitched at scan insertion
  assign scan_out[SCAN_CHAINS-1:WAY_CHAINS] = '0;
  assign unused_scan_in = scan_in[SCAN_CHAINS-1:WAY_CHAINS];

  // the register keeps eight disable bits whatever the number of ways
  if (WAYS < 8) begin : g_fewer_ways
    logic [7:WAYS] unused_way_disable;

    assign unused_way_disable = cfg_way_disable[7:WAYS];
  end

  // OR of the ways' outputs, placed in the channel
  l1d_channel_reduce #(
    .WAYS (WAYS)
  ) u_channel (
    .lk0_data     (way_lk0_data),
    .lk1_data     (way_lk1_data),
    .pc_state     (way_pc_state),
    .pc_tag       (way_pc_tag),
    .sr_data      (way_sr_data),
    .sr_check     (way_sr_check),
    .vr_data      (way_vr_data),
    .vr_check     (way_vr_check),
    .lk0_data_any (lk0_data_any),
    .lk1_data_any (lk1_data_any),
    .pc_state_any (pc_state_any),
    .sr_data_any  (sr_data_any),
    .sr_check_any (sr_check_any),
    .pc_tag_any   (pc_tag_any),
    .vr_data_any  (vr_data_any),
    .vr_check_any (vr_check_any)
  );

  // west column: port registers and lookup broadcast
  l1d_lookup_front #(
    .WAYS (WAYS)
  ) u_front (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ld0_valid         (ld0_valid),
    .ld0_ready         (ld0_ready),
    .ld0_idx           (ld0_idx),
    .ld0_ptag          (ld0_ptag),
    .ld0_kill_s1       (ld0_kill_s1),
    .ld0_kill_s2       (ld0_kill_s2),
    .ld1_valid         (ld1_valid),
    .ld1_ready         (ld1_ready),
    .ld1_idx           (ld1_idx),
    .ld1_ptag          (ld1_ptag),
    .ld1_kill_s1       (ld1_kill_s1),
    .ld1_kill_s2       (ld1_kill_s2),
    .pr_valid          (pr_valid),
    .pr_ready          (pr_ready),
    .pr_idx            (pr_idx),
    .pr_ptag           (pr_ptag),
    .pr_kill_s1        (pr_kill_s1),
    .pr_kill_s2        (pr_kill_s2),
    .evict_read_next   (evict_read_next),
    .evict_set_next    (evict_set_next),
    .evict_way_next    (evict_way_next),
    .store_read_next   (store_read_next),
    .store_set_next    (store_read_set_next),
    .store_tag_s1      (store_read_tag_s1),
    .lk0_valid         (lk0_valid),
    .lk0_idx           (lk0_idx),
    .lk0_ptag          (lk0_ptag),
    .lk1_valid         (lk1_valid),
    .lk1_idx           (lk1_idx),
    .lk1_ptag          (lk1_ptag),
    .pc_valid          (pc_valid),
    .pc_set            (pc_set),
    .pc_victim         (pc_victim),
    .pc_ptag           (pc_ptag),
    .load_valid_s1     (load_valid_s1),
    .load_idx_s1       (load_idx_s1),
    .lookup_valid_s2   (lookup_valid_s2),
    .lookup_line_s2    (lookup_line_s2),
    .lookup_valid_s3   (lookup_valid_s3),
    .lookup_line_s3    (lookup_line_s3),
    .load_word_s3      (load_word_s3),
    .probe_user_s3     (probe_user_s3),
    .store_user_s3     (store_user_s3),
    .probe_copy_set_s3 (probe_copy_set_s3)
  );

  // west column: slot scheduler and readies
  l1d_slot_sched #(
    .WAYS (WAYS)
  ) u_sched (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .ready_enable         (ready_enable),
    .ld0_ready            (ld0_ready),
    .ld1_ready            (ld1_ready),
    .pr_ready             (pr_ready),
    .refill_request       (refill_request),
    .refill_request_id    (refill_request_id),
    .evict_request        (evict_request),
    .evict_request_id     (evict_request_id),
    .victim_read_request  (victim_read_request),
    .refill_grant         (refill_grant),
    .refill_grant_inject  (refill_grant_inject),
    .victim_read_grant    (victim_read_grant),
    .tag_write_grant      (tag_write_grant_slot),
    .evict_read_next      (evict_read_next),
    .evict_set_next       (evict_set_next),
    .evict_way_next       (evict_way_next),
    .refill_lookup_id     (refill_lookup_id),
    .refill_way           (refill_lookup_way),
    .refill_no_data       (refill_no_data),
    .evict_lookup_id      (evict_lookup_id),
    .evict_set            (evict_lookup_set),
    .evict_way            (evict_lookup_way),
    .w2_booked            (w2_booked),
    .w2_booked_id         (w2_booked_id),
    .w2_valid             (w2_valid),
    .w2_id                (w2_id),
    .store_head_valid     (store_head_valid),
    .store_head_noop      (store_head_noop),
    .store_head_bank      (store_head_bank),
    .store_issue          (store_issue),
    .store_modify_need    (store_modify_need),
    .store_write_ways_2   (store_write_ways_2),
    .store_write_ways_3   (store_write_ways_3),
    .store_inflight_valid (store_inflight_valid),
    .store_inflight_set   (store_inflight_set),
    .store_inflight_way   (store_inflight_way),
    .store_write_now      (store_write_now),
    .store_inject         (store_inject),
    .inject_data_arm      (inject_data_arm),
    .inject_data_used     (inject_data_used)
  );

  // west column: MSHR directory, merge and allocation, victim choice, wake-up
  l1d_mshr_dir #(
    .WAYS (WAYS)
  ) u_dir (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .lookup_valid_s2       (lookup_valid_s2),
    .lookup_line_s2        (lookup_line_s2),
    .lookup_valid_s3       (lookup_valid_s3),
    .lookup_line_s3        (lookup_line_s3),
    .load_store_pending_s2 (load_store_pending_s2),
    .ld0_hit               (way_lk0_hit),
    .ld0_busy              (way_lk0_busy),
    .ld0_line_valid        (way_lk0_line_valid),
    .ld1_hit               (way_lk1_hit),
    .ld1_busy              (way_lk1_busy),
    .ld1_line_valid        (way_lk1_line_valid),
    .pc_hit                (way_pc_hit),
    .pc_line_valid         (way_pc_line_valid),
    .pc_state_any          (pc_state_any),
    .ld0_tag_bad           (tag_bad[0]),
    .ld1_tag_bad           (tag_bad[1]),
    .pc_tag_bad            (tag_bad[2]),
    .load_resp_valid       (load_resp_valid),
    .load_resp_hit         (load_resp_hit),
    .load_resp_replay      (load_resp_replay),
    .load_resp_mshr        (load_resp_mshr),
    .load_hit_way          (load_hit_way),
    .pr_resp_valid         (pr_resp_valid),
    .pr_resp_hit           (pr_resp_hit),
    .pr_resp_miss          (pr_resp_miss),
    .pr_resp_replay        (pr_resp_replay),
    .pr_resp_error         (pr_resp_error),
    .pr_resp_mshr          (pr_resp_mshr),
    .alloc_valid           (alloc_valid),
    .alloc_id              (alloc_id),
    .alloc_line            (alloc_line),
    .alloc_unique          (alloc_unique),
    .alloc_upgrade         (alloc_upgrade),
    .alloc_held_dirty      (alloc_held_dirty),
    .alloc_way             (alloc_way),
    .alloc_victim_valid    (alloc_victim_valid),
    .w2_booked             (w2_booked),
    .w2_booked_id          (w2_booked_id),
    .w2_valid              (w2_valid),
    .w2_id                 (w2_id),
    .ld_wake_valid         (ld_wake_valid),
    .ld_wake_mshr          (ld_wake_mshr),
    .evict_lookup_id       (evict_lookup_id),
    .evict_set             (evict_lookup_set),
    .evict_way             (evict_lookup_way),
    .refill_lookup_id      (refill_lookup_id),
    .refill_way            (refill_lookup_way),
    .refill_no_data        (refill_no_data),
    .store_check_set       (store_check_set),
    .store_reserved        (store_reserved),
    .way_disable           (cfg_way_disable[WAYS-1:0]),
    .wb_valid              (wb_valid),
    .wb_line               (wb_line)
  );

  // west column: load responses
  l1d_load_resp u_load0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .data_any          (lk0_data_any),
    .set_word_s3       ({lookup_line_s3[0][SET_BITS-1:0], load_word_s3[0]}),
    .tag_error_s3      (load_tag_error[0]),
    .valid_s4          (load_resp_valid[0]),
    .hit_s4            (load_resp_hit[0]),
    .replay_s4         (load_resp_replay[0]),
    .mshr_s4           (load_resp_mshr[0]),
    .way_s4            (load_hit_way[0]),
    .resp_valid        (ld0_resp_valid),
    .resp_hit          (ld0_resp_hit),
    .resp_replay       (ld0_resp_replay),
    .resp_error        (ld0_resp_error),
    .resp_mshr         (ld0_resp_mshr),
    .resp_data         (ld0_resp_data),
    .ecc_valid         (data_error_valid[0]),
    .ecc_uncorrectable (data_error_uncorrectable[0]),
    .ecc_set_word      (data_error_set_word[0]),
    .ecc_way           (data_error_way[0]),
    .ecc_syndrome      (data_error_syndrome[0])
  );

  l1d_load_resp u_load1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .data_any          (lk1_data_any),
    .set_word_s3       ({lookup_line_s3[1][SET_BITS-1:0], load_word_s3[1]}),
    .tag_error_s3      (load_tag_error[1]),
    .valid_s4          (load_resp_valid[1]),
    .hit_s4            (load_resp_hit[1]),
    .replay_s4         (load_resp_replay[1]),
    .mshr_s4           (load_resp_mshr[1]),
    .way_s4            (load_hit_way[1]),
    .resp_valid        (ld1_resp_valid),
    .resp_hit          (ld1_resp_hit),
    .resp_replay       (ld1_resp_replay),
    .resp_error        (ld1_resp_error),
    .resp_mshr         (ld1_resp_mshr),
    .resp_data         (ld1_resp_data),
    .ecc_valid         (data_error_valid[1]),
    .ecc_uncorrectable (data_error_uncorrectable[1]),
    .ecc_set_word      (data_error_set_word[1]),
    .ecc_way           (data_error_way[1]),
    .ecc_syndrome      (data_error_syndrome[1])
  );

  // west column: store commits
  l1d_store_unit #(
    .WAYS (WAYS)
  ) u_store (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ready_enable      (ready_enable),
    .sc_valid          (sc_valid),
    .sc_ready          (sc_ready),
    .sc_paddr          (sc_paddr),
    .sc_data           (sc_data),
    .sc_mask           (sc_mask),
    .sc_resp_valid     (sc_resp_valid),
    .sc_resp_replay    (sc_resp_replay),
    .sc_resp_error     (sc_resp_error),
    .head_valid        (store_head_valid),
    .head_noop         (store_head_noop),
    .head_bank         (store_head_bank),
    .issue             (store_issue),
    .modify_need       (store_modify_need),
    .write_ways_2      (store_write_ways_2),
    .write_ways_3      (store_write_ways_3),
    .write_now         (store_write_now),
    .inject            (store_inject),
    .inject_mask       (inject_data_mask),
    .inflight_valid    (store_inflight_valid),
    .inflight_set      (store_inflight_set),
    .inflight_way      (store_inflight_way),
    .read_next         (store_read_next),
    .read_set_next     (store_read_set_next),
    .read_tag_s1       (store_read_tag_s1),
    .sr_valid          (sr_valid),
    .sr_idx            (sr_idx),
    .sw_en             (sw_en),
    .sw_idx            (sw_idx),
    .sw_data           (sw_data),
    .sw_check          (sw_check),
    .pc_hit            (way_pc_hit),
    .pc_tag_bad        (tag_bad[2]),
    .pc_state_any      (pc_state_any),
    .sr_data_any       (sr_data_any),
    .sr_check_any      (sr_check_any),
    .check_set         (store_check_set),
    .check_reserved    (store_reserved),
    .modify_valid      (modify_valid),
    .modify_set        (modify_set),
    .modify_way        (modify_way),
    .modify_tag        (modify_tag),
    .modify_check      (modify_check),
    .load_valid_s1     (load_valid_s1),
    .load_idx_s1       (load_idx_s1),
    .load_pending_s2   (load_store_pending_s2),
    .ecc_valid         (data_error_valid[2]),
    .ecc_uncorrectable (data_error_uncorrectable[2]),
    .ecc_set_word      (data_error_set_word[2]),
    .ecc_way           (data_error_way[2]),
    .ecc_syndrome      (data_error_syndrome[2])
  );

  // west column: one ECC event a cycle towards the record; an uncorrectable tag in any way ends the lookup in an error.
  // The probe copy's flags go to the directory and the store unit unmasked, because each of them takes only its own
  // user's cycle.
  assign way_tag_err[2] = (probe_user_s3 | store_user_s3) ? way_pc_tag_err : '0;

  for (genvar w = 0; w < WAYS; w++) begin : g_tag_bad
    assign tag_bad[0][w] = way_tag_err[0][w][1];
    assign tag_bad[1][w] = way_tag_err[1][w][1];
    assign tag_bad[2][w] = way_pc_tag_err[w][1];
  end

  assign load_tag_error[0] = |tag_bad[0];
  assign load_tag_error[1] = |tag_bad[1];
  assign tag_error_set[0] = lookup_line_s3[0][SET_BITS-1:0];
  assign tag_error_set[1] = lookup_line_s3[1][SET_BITS-1:0];
  assign tag_error_set[2] = probe_copy_set_s3;

  l1d_ecc_report #(
    .WAYS (WAYS)
  ) u_ecc (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .data_valid          (data_error_valid),
    .data_uncorrectable  (data_error_uncorrectable),
    .data_set_word       (data_error_set_word),
    .data_way            (data_error_way),
    .data_syndrome       (data_error_syndrome),
    .tag_error           (way_tag_err),
    .tag_set             (tag_error_set),
    .evict_valid         (evict_error_valid),
    .evict_uncorrectable (evict_error_uncorrectable),
    .evict_set_word      (evict_error_set_word),
    .evict_way           (evict_error_way),
    .evict_lost          (evict_victim_lost),
    .ecc_event           (ecc_event),
    .ecc_uncorrectable   (ecc_uncorrectable),
    .ecc_source          (ecc_source),
    .ecc_set_word        (ecc_set_word),
    .ecc_way             (ecc_way),
    .ecc_syndrome        (ecc_syndrome),
    .ecc_victim_lost     (ecc_victim_lost)
  );

  // east column: MSHR engine, evictions, L2 requests, tag writes
  l1d_miss_engine #(
    .WAYS (WAYS)
  ) u_miss (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cfg_valid           (cfg_valid),
    .alloc_valid         (alloc_valid),
    .alloc_id            (alloc_id),
    .alloc_line          (alloc_line),
    .alloc_unique        (alloc_unique),
    .alloc_upgrade       (alloc_upgrade),
    .alloc_held_dirty    (alloc_held_dirty),
    .alloc_way           (alloc_way),
    .alloc_victim_valid  (alloc_victim_valid),
    .l2_req_valid        (l2_req_valid),
    .l2_req_ready        (l2_req_ready),
    .l2_req_addr         (l2_req_addr),
    .l2_req_unique       (l2_req_unique),
    .l2_req_id           (l2_req_id),
    .evict_request       (evict_request),
    .evict_request_id    (evict_request_id),
    .evict_grant         (evict_read_next),
    .victim_read_request (victim_read_request),
    .victim_read_grant   (victim_read_grant),
    .vr_en               (vr_en),
    .vr_half             (vr_half),
    .vr_set              (vr_set),
    .pc_tag_any          (pc_tag_any),
    .pc_state            (way_pc_state),
    .pc_tag_err          (way_pc_tag_err),
    .wb_line_idle        (wb_line_idle),
    .wb_reserve_valid    (wb_reserve_valid),
    .wb_reserve_line     (wb_reserve_line),
    .wb_address_valid    (wb_address_valid),
    .wb_address_line     (wb_address_line),
    .wb_address          (wb_address),
    .wb_release_valid    (wb_release_valid),
    .wb_release_line     (wb_release_line),
    .wb_capture_valid    (wb_capture_valid),
    .wb_capture_line     (wb_capture_line),
    .wb_capture_half     (wb_capture_half),
    .wb_capture_way      (wb_capture_way),
    .wb_valid            (wb_valid),
    .wb_line             (wb_line),
    .evict_done          (evict_done),
    .entry_set           (entry_set),
    .entry_way           (entry_way),
    .entry_no_data       (entry_no_data),
    .tag_write_valid     (tag_write_valid),
    .tag_write_id        (tag_write_id),
    .tag_write_grant     (tag_write_grant),
    .tag_slot_grant      (tag_write_grant_slot),
    .modify_valid        (modify_valid),
    .modify_set          (modify_set),
    .modify_way          (modify_way),
    .modify_tag          (modify_tag),
    .modify_check        (modify_check),
    .tw_en               (tw_en),
    .tw_load             (tw_load),
    .tw_probe            (tw_probe),
    .tw_set              (tw_set),
    .tw_tag              (tw_tag),
    .tw_valid            (tw_valid),
    .tw_state            (tw_state),
    .tw_check_load       (tw_check_load),
    .tw_check_probe      (tw_check_probe),
    .inject_tag_arm      (inject_tag_arm),
    .inject_tag_mask     (inject_tag_mask),
    .inject_tag_keep_load  (inject_tag_keep_load),
    .inject_tag_keep_probe (inject_tag_keep_probe),
    .inject_tag_used     (inject_tag_used),
    .sweep_done          (sweep_done),
    .l2_link_up          (l2_link_up),
    .ecc_valid           (evict_error_valid),
    .ecc_uncorrectable   (evict_error_uncorrectable),
    .ecc_set_word        (evict_error_set_word),
    .ecc_way             (evict_error_way),
    .ecc_victim_lost     (evict_victim_lost)
  );

  // east column: refill buffer, beat encoders, refill writes
  l1d_refill_buffer #(
    .WAYS (WAYS)
  ) u_refill (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .l2_link_up          (l2_link_up),
    .l2_rf_valid         (l2_rf_valid),
    .l2_rf_id            (l2_rf_id),
    .l2_rf_beat          (l2_rf_beat),
    .l2_rf_data          (l2_rf_data),
    .l2_rf_poison        (l2_rf_poison),
    .l2_rf_grant         (l2_rf_grant),
    .l2_rf_credit        (l2_rf_credit),
    .refill_request      (refill_request),
    .refill_request_id   (refill_request_id),
    .refill_grant        (refill_grant),
    .refill_grant_inject (refill_grant_inject),
    .inject_data_mask    (inject_data_mask),
    .evict_done          (evict_done),
    .entry_set           (entry_set),
    .entry_way           (entry_way),
    .entry_no_data       (entry_no_data),
    .rw_en               (rw_en),
    .rw_beat             (rw_beat),
    .rw_set              (rw_set),
    .rw_data             (rw_data),
    .rw_check            (rw_check),
    .tag_write_valid     (tag_write_valid),
    .tag_write_id        (tag_write_id),
    .tag_write_grant     (tag_write_grant)
  );

  // east column: writeback buffer, victim check, writeback channel
  l1d_writeback_buffer u_writeback (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .line_idle         (wb_line_idle),
    .reserve_valid     (wb_reserve_valid),
    .reserve_line      (wb_reserve_line),
    .address_valid     (wb_address_valid),
    .address_line      (wb_address_line),
    .address           (wb_address),
    .release_valid     (wb_release_valid),
    .release_line      (wb_release_line),
    .capture_valid     (wb_capture_valid),
    .capture_line      (wb_capture_line),
    .capture_half      (wb_capture_half),
    .capture_way       (wb_capture_way),
    .vr_data_any       (vr_data_any),
    .vr_check_any      (vr_check_any),
    .wb_valid          (wb_valid),
    .wb_line           (wb_line),
    .l2_wb_valid       (l2_wb_valid),
    .l2_wb_addr        (l2_wb_addr),
    .l2_wb_beat        (l2_wb_beat),
    .l2_wb_data        (l2_wb_data),
    .l2_wb_poison      (l2_wb_poison),
    .l2_wb_credit      (l2_wb_credit),
    .l2_link_up        (l2_link_up),
    .ecc_valid         (data_error_valid[3]),
    .ecc_uncorrectable (data_error_uncorrectable[3]),
    .ecc_set_word      (data_error_set_word[3]),
    .ecc_way           (data_error_way[3]),
    .ecc_syndrome      (data_error_syndrome[3])
  );

endmodule
