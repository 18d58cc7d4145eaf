module l1d_way
  import l1d_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       scan_en,
  input  logic [WAY_SCAN_CHAINS-1:0] scan_in,
  output logic [WAY_SCAN_CHAINS-1:0] scan_out,

  // load lookup, port 0
  input  logic                       lk0_valid,
  input  logic [8:0]                 lk0_idx,
  input  logic [TAG_BITS-1:0]        lk0_ptag,
  output logic                       lk0_hit,
  output logic                       lk0_busy,
  output logic                       lk0_line_valid,
  output logic [71:0]                lk0_data,
  output logic [1:0]                 lk0_tag_err,

  // load lookup, port 1
  input  logic                       lk1_valid,
  input  logic [8:0]                 lk1_idx,
  input  logic [TAG_BITS-1:0]        lk1_ptag,
  output logic                       lk1_hit,
  output logic                       lk1_busy,
  output logic                       lk1_line_valid,
  output logic [71:0]                lk1_data,
  output logic [1:0]                 lk1_tag_err,

  // probe tag copy: probe lookup, store lookup, victim read
  input  logic                       pc_valid,
  input  logic [SET_BITS-1:0]        pc_set,
  input  logic                       pc_victim,
  input  logic [TAG_BITS-1:0]        pc_ptag,
  output logic                       pc_hit,
  output logic                       pc_line_valid,
  output logic [2:0]                 pc_state,
  output logic [TAG_BITS-1:0]        pc_tag,
  output logic [1:0]                 pc_tag_err,

  // store read
  input  logic                       sr_valid,
  input  logic [8:0]                 sr_idx,
  output logic [63:0]                sr_data,
  output logic [15:0]                sr_check,

  // store write
  input  logic                       sw_en,
  input  logic [8:0]                 sw_idx,
  input  logic [63:0]                sw_data,
  input  logic [15:0]                sw_check,

  // refill write
  input  logic                       rw_en,
  input  logic                       rw_beat,
  input  logic [SET_BITS-1:0]        rw_set,
  input  logic [BEAT_BITS-1:0]       rw_data,
  input  logic [31:0]                rw_check,

  // victim read
  input  logic                       vr_en,
  input  logic                       vr_half,
  input  logic [SET_BITS-1:0]        vr_set,
  output logic [BEAT_BITS-1:0]       vr_data,
  output logic [31:0]                vr_check,

  // tag write
  input  logic                       tw_en,
  input  logic                       tw_load,
  input  logic                       tw_probe,
  input  logic [SET_BITS-1:0]        tw_set,
  input  logic [TAG_BITS-1:0]        tw_tag,
  input  logic                       tw_valid,
  input  logic [2:0]                 tw_state,
  input  logic [6:0]                 tw_check_load,
  input  logic [6:0]                 tw_check_probe
);

  // The reset is registered at the pin, so that its fan-out to every flop of
  // the way has a cycle of its own. The way therefore enters and leaves reset
  // one cycle after the top.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic         lk0_valid_s2;
  logic         lk0_grant_s2;
  logic [1:0]   lk0_bank_s2;
  logic         lk0_upper_s2;
  logic         lk1_valid_s2;
  logic         lk1_grant_s2;
  logic [1:0]   lk1_bank_s2;
  logic         lk1_upper_s2;
  logic         pc_valid_s2;
  logic         pc_victim_s2;
  logic         pc_victim_s3;
  logic         sr_valid_s2;
  logic         sr_valid_s3;
  logic [1:0]   sr_bank_s2;
  logic         vr_valid_s2;
  logic         vr_valid_s3;
  logic         vr_half_s2;

  logic [3:0]   lk0_grant;
  logic [3:0]   lk1_grant;
  logic [255:0] bank_data;
  logic [63:0]  bank_check;

  // beat 0 check bytes, written to the check macros with beat 1
  logic         beat0_load;
  logic         beat0_clk;
  logic [31:0]  beat0_check;

  assign beat0_load = (rw_en & ~rw_beat) | ~reset_n;

  l1d_clock_gate u_gate_beat0 (
    .clk         (clk),
    .enable      (beat0_load),
    .test_enable (scan_en),
    .gated_clk   (beat0_clk)
  );

  always_ff @(posedge beat0_clk) begin
    if (!reset_n) begin
      beat0_check <= '0;
    end
    else begin
      beat0_check <= rw_check;
    end
  end

  // data banks and check macros
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    l1d_way_bank #(
      .BANK (2'(b))
    ) u_bank (
      .clk       (clk),
      .rw_en     (rw_en),
      .rw_beat   (rw_beat),
      .rw_set    (rw_set),
      .rw_data   (rw_data[64*b +: 64]),
      .rw_check  ({rw_check[8*b +: 8], beat0_check[8*b +: 8]}),
      .vr_en     (vr_en),
      .vr_half   (vr_half),
      .vr_set    (vr_set),
      .sw_en     (sw_en),
      .sw_idx    (sw_idx),
      .sw_data   (sw_data),
      .sw_check  (sw_check),
      .sr_valid  (sr_valid),
      .sr_idx    (sr_idx),
      .lk0_valid (lk0_valid),
      .lk0_idx   (lk0_idx),
      .lk1_valid (lk1_valid),
      .lk1_idx   (lk1_idx),
      .lk0_grant (lk0_grant[b]),
      .lk1_grant (lk1_grant[b]),
      .rdata     (bank_data[64*b +: 64]),
      .rcheck    (bank_check[16*b +: 16])
    );
  end

  // tag copies
  logic                load_tag_write;
  logic                probe_tag_write;
  logic [TAG_BITS-1:0] lk0_tag;
  logic [2:0]          lk0_meta;
  logic                lk0_tag_match;
  logic                lk0_corrected;
  logic                lk0_uncorrectable;
  logic [TAG_BITS-1:0] lk1_tag;
  logic [2:0]          lk1_meta;
  logic                lk1_tag_match;
  logic                lk1_corrected;
  logic                lk1_uncorrectable;
  logic [TAG_BITS-1:0] pc_read_tag;
  logic [2:0]          pc_read_state;
  logic                pc_tag_match;
  logic                pc_corrected;
  logic                pc_uncorrectable;

  assign load_tag_write = tw_en & tw_load;
  assign probe_tag_write = tw_en & tw_probe;

  l1d_way_tag #(
    .PROBE (1'b0)
  ) u_tag_lk0 (
    .clk           (clk),
    .read          (lk0_valid),
    .read_set      (lk0_idx[8:3]),
    .write         (load_tag_write),
    .write_set     (tw_set),
    .write_tag     (tw_tag),
    .write_meta    ({tw_valid, 2'b00}),
    .write_check   (tw_check_load),
    .ptag          (lk0_ptag),
    .tag           (lk0_tag),
    .meta          (lk0_meta),
    .match         (lk0_tag_match),
    .corrected     (lk0_corrected),
    .uncorrectable (lk0_uncorrectable)
  );

  l1d_way_tag #(
    .PROBE (1'b0)
  ) u_tag_lk1 (
    .clk           (clk),
    .read          (lk1_valid),
    .read_set      (lk1_idx[8:3]),
    .write         (load_tag_write),
    .write_set     (tw_set),
    .write_tag     (tw_tag),
    .write_meta    ({tw_valid, 2'b00}),
    .write_check   (tw_check_load),
    .ptag          (lk1_ptag),
    .tag           (lk1_tag),
    .meta          (lk1_meta),
    .match         (lk1_tag_match),
    .corrected     (lk1_corrected),
    .uncorrectable (lk1_uncorrectable)
  );

  l1d_way_tag #(
    .PROBE (1'b1)
  ) u_tag_pc (
    .clk           (clk),
    .read          (pc_valid | pc_victim),
    .read_set      (pc_set),
    .write         (probe_tag_write),
    .write_set     (tw_set),
    .write_tag     (tw_tag),
    .write_meta    (tw_state),
    .write_check   (tw_check_probe),
    .ptag          (pc_ptag),
    .tag           (pc_read_tag),
    .meta          (pc_read_state),
    .match         (pc_tag_match),
    .corrected     (pc_corrected),
    .uncorrectable (pc_uncorrectable)
  );

  // s2 request state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lk0_valid_s2 <= 1'b0;
      lk0_grant_s2 <= 1'b0;
      lk0_bank_s2 <= '0;
      lk0_upper_s2 <= 1'b0;
      lk1_valid_s2 <= 1'b0;
      lk1_grant_s2 <= 1'b0;
      lk1_bank_s2 <= '0;
      lk1_upper_s2 <= 1'b0;
      pc_valid_s2 <= 1'b0;
      pc_victim_s2 <= 1'b0;
      pc_victim_s3 <= 1'b0;
      sr_valid_s2 <= 1'b0;
      sr_valid_s3 <= 1'b0;
      sr_bank_s2 <= '0;
      vr_valid_s2 <= 1'b0;
      vr_valid_s3 <= 1'b0;
      vr_half_s2 <= 1'b0;
    end
    else begin
      lk0_valid_s2 <= lk0_valid;
      lk0_grant_s2 <= |lk0_grant;
      lk0_bank_s2 <= lk0_idx[1:0];
      lk0_upper_s2 <= lk0_idx[2];
      lk1_valid_s2 <= lk1_valid;
      lk1_grant_s2 <= |lk1_grant;
      lk1_bank_s2 <= lk1_idx[1:0];
      lk1_upper_s2 <= lk1_idx[2];
      pc_valid_s2 <= pc_valid;
      pc_victim_s2 <= pc_victim;
      pc_victim_s3 <= pc_victim_s2;
      sr_valid_s2 <= sr_valid;
      sr_valid_s3 <= sr_valid_s2;
      sr_bank_s2 <= sr_idx[1:0];
      vr_valid_s2 <= vr_en;
      vr_valid_s3 <= vr_valid_s2;
      vr_half_s2 <= vr_half;
    end
  end

  // load port results
  logic        lk0_match;
  logic        lk0_hit_next;
  logic [63:0] lk0_word;
  logic [15:0] lk0_entry;
  logic [7:0]  lk0_check;
  logic        lk0_data_load;
  logic        lk0_data_clk;
  logic        lk1_match;
  logic        lk1_hit_next;
  logic [63:0] lk1_word;
  logic [15:0] lk1_entry;
  logic [7:0]  lk1_check;
  logic        lk1_data_load;
  logic        lk1_data_clk;

  assign lk0_match = lk0_valid_s2 & lk0_meta[2] & lk0_tag_match;
  assign lk0_hit_next = lk0_match & lk0_grant_s2;
  assign lk0_word = bank_data[64*lk0_bank_s2 +: 64];
  assign lk0_entry = bank_check[16*lk0_bank_s2 +: 16];
  assign lk0_check = lk0_upper_s2 ? lk0_entry[15:8] : lk0_entry[7:0];

  assign lk1_match = lk1_valid_s2 & lk1_meta[2] & lk1_tag_match;
  assign lk1_hit_next = lk1_match & lk1_grant_s2;
  assign lk1_word = bank_data[64*lk1_bank_s2 +: 64];
  assign lk1_entry = bank_check[16*lk1_bank_s2 +: 16];
  assign lk1_check = lk1_upper_s2 ? lk1_entry[15:8] : lk1_entry[7:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lk0_hit <= 1'b0;
      lk0_busy <= 1'b0;
      lk0_line_valid <= 1'b0;
      lk0_tag_err <= '0;
      lk1_hit <= 1'b0;
      lk1_busy <= 1'b0;
      lk1_line_valid <= 1'b0;
      lk1_tag_err <= '0;
    end
    else begin
      lk0_hit <= lk0_hit_next;
      lk0_busy <= lk0_match & ~lk0_grant_s2;
      lk0_line_valid <= lk0_valid_s2 & lk0_meta[2];
      lk0_tag_err <= {lk0_uncorrectable, lk0_corrected} & {2{lk0_valid_s2}};
      lk1_hit <= lk1_hit_next;
      lk1_busy <= lk1_match & ~lk1_grant_s2;
      lk1_line_valid <= lk1_valid_s2 & lk1_meta[2];
      lk1_tag_err <= {lk1_uncorrectable, lk1_corrected} & {2{lk1_valid_s2}};
    end
  end

  // load data loads on a lookup and clears the cycle after a hit
  assign lk0_data_load = lk0_valid_s2 | lk0_hit | ~reset_n;
  assign lk1_data_load = lk1_valid_s2 | lk1_hit | ~reset_n;

  l1d_clock_gate u_gate_lk0_data (
    .clk         (clk),
    .enable      (lk0_data_load),
    .test_enable (scan_en),
    .gated_clk   (lk0_data_clk)
  );

  l1d_clock_gate u_gate_lk1_data (
    .clk         (clk),
    .enable      (lk1_data_load),
    .test_enable (scan_en),
    .gated_clk   (lk1_data_clk)
  );

  always_ff @(posedge lk0_data_clk) begin
    if (!reset_n) begin
      lk0_data <= '0;
    end
    else begin
      lk0_data <= lk0_hit_next ? {lk0_check, lk0_word} : '0;
    end
  end

  always_ff @(posedge lk1_data_clk) begin
    if (!reset_n) begin
      lk1_data <= '0;
    end
    else begin
      lk1_data <= lk1_hit_next ? {lk1_check, lk1_word} : '0;
    end
  end

  // probe copy results
  logic pc_lookup_s2;
  logic pc_present;
  logic pc_hit_next;
  logic pc_tag_load;
  logic pc_tag_clk;

  assign pc_lookup_s2 = pc_valid_s2 | pc_victim_s2;
  assign pc_present = pc_read_state != STATE_I;
  assign pc_hit_next = pc_valid_s2 & pc_tag_match & pc_present;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pc_hit <= 1'b0;
      pc_line_valid <= 1'b0;
      pc_state <= STATE_I;
      pc_tag_err <= '0;
    end
    else begin
      pc_hit <= pc_hit_next;
      pc_line_valid <= pc_lookup_s2 & pc_present;
      pc_state <= (pc_hit_next | pc_victim_s2) ? pc_read_state : STATE_I;
      pc_tag_err <= {pc_uncorrectable, pc_corrected} & {2{pc_lookup_s2}};
    end
  end

  assign pc_tag_load = pc_victim_s2 | pc_victim_s3 | ~reset_n;

  l1d_clock_gate u_gate_pc_tag (
    .clk         (clk),
    .enable      (pc_tag_load),
    .test_enable (scan_en),
    .gated_clk   (pc_tag_clk)
  );

  always_ff @(posedge pc_tag_clk) begin
    if (!reset_n) begin
      pc_tag <= '0;
    end
    else begin
      pc_tag <= pc_victim_s2 ? pc_read_tag : '0;
    end
  end

  // store read, returned only from the way that the probe copy hits
  logic        sr_hit;
  logic        sr_load;
  logic        sr_clk;

  assign sr_hit = sr_valid_s2 & pc_hit_next;
  assign sr_load = sr_valid_s2 | sr_valid_s3 | ~reset_n;

  l1d_clock_gate u_gate_sr (
    .clk         (clk),
    .enable      (sr_load),
    .test_enable (scan_en),
    .gated_clk   (sr_clk)
  );

  always_ff @(posedge sr_clk) begin
    if (!reset_n) begin
      sr_data <= '0;
      sr_check <= '0;
    end
    else begin
      sr_data <= sr_hit ? bank_data[64*sr_bank_s2 +: 64] : '0;
      sr_check <= sr_hit ? bank_check[16*sr_bank_s2 +: 16] : '0;
    end
  end

  // victim read, one half line
  logic        vr_load;
  logic        vr_clk;
  logic [31:0] vr_bytes;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      vr_bytes[8*b +: 8] = vr_half_s2 ? bank_check[16*b+8 +: 8] : bank_check[16*b +: 8];
    end
  end

  assign vr_load = vr_valid_s2 | vr_valid_s3 | ~reset_n;

  l1d_clock_gate u_gate_vr (
    .clk         (clk),
    .enable      (vr_load),
    .test_enable (scan_en),
    .gated_clk   (vr_clk)
  );

  always_ff @(posedge vr_clk) begin
    if (!reset_n) begin
      vr_data <= '0;
      vr_check <= '0;
    end
    else begin
      vr_data <= vr_valid_s2 ? bank_data : '0;
      vr_check <= vr_valid_s2 ? vr_bytes : '0;
    end
  end

  // chains are stitched at scan insertion
  logic [WAY_SCAN_CHAINS-1:0] unused_scan_in;
  logic [2*TAG_BITS+3:0]      unused_load_tag;

  assign scan_out = '0;
  assign unused_scan_in = scan_in;
  assign unused_load_tag = {lk0_tag, lk0_meta[1:0], lk1_tag, lk1_meta[1:0]};

endmodule
