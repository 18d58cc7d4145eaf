module l1d_lookup_front
  import l1d_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // load ports (ready comes from the slot scheduler)
  input  logic                                 ld0_valid,
  input  logic                                 ld0_ready,
  input  logic [11:0]                          ld0_idx,
  input  logic [TAG_BITS-1:0]                  ld0_ptag,
  input  logic                                 ld0_kill_s1,
  input  logic                                 ld0_kill_s2,
  input  logic                                 ld1_valid,
  input  logic                                 ld1_ready,
  input  logic [11:0]                          ld1_idx,
  input  logic [TAG_BITS-1:0]                  ld1_ptag,
  input  logic                                 ld1_kill_s1,
  input  logic                                 ld1_kill_s2,

  // probe port
  input  logic                                 pr_valid,
  input  logic                                 pr_ready,
  input  logic [11:0]                          pr_idx,
  input  logic [TAG_BITS-1:0]                  pr_ptag,
  input  logic                                 pr_kill_s1,
  input  logic                                 pr_kill_s2,

  // other users of the probe copy in the next cycle
  input  logic                                 evict_read_next,
  input  logic [SET_BITS-1:0]                  evict_set_next,
  input  logic [2:0]                           evict_way_next,
  input  logic                                 store_read_next,
  input  logic [SET_BITS-1:0]                  store_set_next,
  input  logic [TAG_BITS-1:0]                  store_tag_s1,

  // lookup broadcast to the ways
  output logic                                 lk0_valid,
  output logic [8:0]                           lk0_idx,
  output logic [TAG_BITS-1:0]                  lk0_ptag,
  output logic                                 lk1_valid,
  output logic [8:0]                           lk1_idx,
  output logic [TAG_BITS-1:0]                  lk1_ptag,
  output logic                                 pc_valid,
  output logic [SET_BITS-1:0]                  pc_set,
  output logic [WAYS-1:0]                      pc_victim,
  output logic [TAG_BITS-1:0]                  pc_ptag,

  // lookup pipeline (0 load port 0, 1 load port 1, 2 probe)
  output logic [1:0]                           load_valid_s1,
  output logic [1:0][8:0]                      load_idx_s1,
  output logic [2:0]                           lookup_valid_s2,
  output logic [2:0][LINE_ADDR_BITS-1:0]       lookup_line_s2,
  output logic [2:0]                           lookup_valid_s3,
  output logic [2:0][LINE_ADDR_BITS-1:0]       lookup_line_s3,
  output logic [1:0][2:0]                      load_word_s3,
  output logic                                 probe_user_s3,
  output logic                                 store_user_s3,
  output logic [SET_BITS-1:0]                  probe_copy_set_s3
);

  logic [2:0]                     valid_s1;
  logic [2:0][11:0]               idx_s1;
  logic [2:0]                     valid_s2;
  logic [2:0][11:0]               idx_s2;
  logic [2:0][TAG_BITS-1:0]       ptag_s2;
  logic [2:0]                     valid_s3;
  logic [2:0][11:0]               idx_s3;
  logic [2:0][TAG_BITS-1:0]       ptag_s3;
  logic [2:0]                     kill_s1;
  logic [2:0]                     kill_s2;
  logic [2:0][TAG_BITS-1:0]       ptag_in;
  logic                           probe_accept;
  logic                           probe_user_s1;
  logic                           store_user_s1;
  logic                           probe_user_s2;
  logic                           store_user_s2;
  logic [TAG_BITS-1:0]            probe_copy_ptag;
  logic [SET_BITS-1:0]            probe_copy_set_s2;

  assign kill_s1 = {pr_kill_s1, ld1_kill_s1, ld0_kill_s1};
  assign kill_s2 = {pr_kill_s2, ld1_kill_s2, ld0_kill_s2};
  assign ptag_in = {pr_ptag, ld1_ptag, ld0_ptag};
  assign probe_accept = pr_valid & pr_ready;

  // s0 to s1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1 <= '0;
    end else begin
      valid_s1 <= {probe_accept, ld1_valid & ld1_ready, ld0_valid & ld0_ready};
    end
  end

  always_ff @(posedge clk) begin
    idx_s1 <= {pr_idx, ld1_idx, ld0_idx};
  end

  // s1 to s3, kills take effect here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s2 <= '0;
      valid_s3 <= '0;
    end else begin
      valid_s2 <= valid_s1 & ~kill_s1;
      valid_s3 <= valid_s2 & ~kill_s2;
    end
  end

  always_ff @(posedge clk) begin
    idx_s2 <= idx_s1;
    ptag_s2 <= ptag_in;
    idx_s3 <= idx_s2;
    ptag_s3 <= ptag_s2;
  end

  // load lookups
  assign lk0_valid = valid_s1[0];
  assign lk0_idx = idx_s1[0][11:3];
  assign lk0_ptag = ptag_s2[0];
  assign lk1_valid = valid_s1[1];
  assign lk1_idx = idx_s1[1][11:3];
  assign lk1_ptag = ptag_s2[1];

  // probe copy: one user a cycle, chosen by the slot scheduler
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_valid <= 1'b0;
      pc_victim <= '0;
      probe_user_s1 <= 1'b0;
      store_user_s1 <= 1'b0;
      probe_user_s2 <= 1'b0;
      store_user_s2 <= 1'b0;
      probe_user_s3 <= 1'b0;
      store_user_s3 <= 1'b0;
    end else begin
      pc_valid <= probe_accept | store_read_next | evict_read_next;
      pc_victim <= '0;
      if (evict_read_next) begin
        pc_victim <= WAYS'(1) << evict_way_next;
      end
      probe_user_s1 <= probe_accept;
      store_user_s1 <= store_read_next;
      probe_user_s2 <= probe_user_s1;
      store_user_s2 <= store_user_s1;
      probe_user_s3 <= probe_user_s2;
      store_user_s3 <= store_user_s2;
    end
  end

  always_ff @(posedge clk) begin
    if (store_read_next) begin
      pc_set <= store_set_next;
    end else if (evict_read_next) begin
      pc_set <= evict_set_next;
    end else begin
      pc_set <= pr_idx[11:6];
    end
  end

  // the eviction read compares against zero; its hits are ignored
  always_comb begin
    probe_copy_ptag = '0;
    if (probe_user_s1) begin
      probe_copy_ptag = pr_ptag;
    end else if (store_user_s1) begin
      probe_copy_ptag = store_tag_s1;
    end
  end

  always_ff @(posedge clk) begin
    pc_ptag <= probe_copy_ptag;
    probe_copy_set_s2 <= pc_set;
    probe_copy_set_s3 <= probe_copy_set_s2;
  end

  // pipeline towards the directory and the responses
  assign load_valid_s1 = valid_s1[1:0];
  assign load_idx_s1[0] = idx_s1[0][11:3];
  assign load_idx_s1[1] = idx_s1[1][11:3];

  for (genvar p = 0; p < 3; p++) begin : g_line
    assign lookup_line_s2[p] = {ptag_s2[p], idx_s2[p][11:6]};
    assign lookup_line_s3[p] = {ptag_s3[p], idx_s3[p][11:6]};
  end

  assign lookup_valid_s2 = valid_s2;
  assign lookup_valid_s3 = valid_s3;
  assign load_word_s3[0] = idx_s3[0][5:3];
  assign load_word_s3[1] = idx_s3[1][5:3];

endmodule
