module l1d_writeback_buffer
  import l1d_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // line handling by the eviction engine
  output logic [WRITEBACK_LINES-1:0]                    line_idle,
  input  logic                                          reserve_valid,
  input  logic                                          reserve_line,
  input  logic                                          address_valid,
  input  logic                                          address_line,
  input  logic [LINE_ADDR_BITS-1:0]                     address,
  input  logic                                          release_valid,
  input  logic                                          release_line,

  // victim halves at the way outputs in this cycle
  input  logic                                          capture_valid,
  input  logic                                          capture_line,
  input  logic                                          capture_half,
  input  logic [2:0]                                    capture_way,
  input  logic [BEAT_BITS-1:0]                          vr_data_any,
  input  logic [31:0]                                   vr_check_any,

  // lines known to lookups and to the request channel
  output logic [WRITEBACK_LINES-1:0]                    wb_valid,
  output logic [WRITEBACK_LINES-1:0][LINE_ADDR_BITS-1:0] wb_line,

  // L2 writeback channel
  output logic                                          l2_wb_valid,
  output logic [LINE_ADDR_BITS-1:0]                     l2_wb_addr,
  output logic                                          l2_wb_beat,
  output logic [BEAT_BITS-1:0]                          l2_wb_data,
  output logic [3:0]                                    l2_wb_poison,
  input  logic                                          l2_wb_credit,
  input  logic                                          l2_link_up,

  output logic                                          ecc_valid,
  output logic                                          ecc_uncorrectable,
  output logic [8:0]                                    ecc_set_word,
  output logic [2:0]                                    ecc_way,
  output logic [7:0]                                    ecc_syndrome
);

  typedef enum logic [2:0] {
    LINE_IDLE,
    LINE_RESERVED,
    LINE_FILLING,
    LINE_FULL,
    LINE_SENDING,
    LINE_LAST
  } line_state_t;

  line_state_t [WRITEBACK_LINES-1:0]               state;
  logic [WRITEBACK_LINES-1:0][LINE_ADDR_BITS-1:0]  line_address;
  logic [WRITEBACK_LINES-1:0][1:0][BEAT_BITS-1:0]  line_data;
  logic [WRITEBACK_LINES-1:0][1:0][3:0]            line_poison;
  logic                                            oldest;

  // victim check, one cycle behind the capture
  logic                          check_valid;
  logic                          check_line;
  logic                          check_half;
  logic [2:0]                    check_way;
  logic [BEAT_BITS-1:0]          check_data;
  logic [31:0]                   check_bits;
  logic [BEAT_BITS-1:0]          corrected_data;
  logic [3:0][7:0]               syndrome;
  logic [3:0]                    corrected;
  logic [3:0]                    uncorrectable;
  logic                          capture_clk;
  logic [1:0]                    first_word;

  // sending
  logic [2:0]                    credits;
  logic                          credit_in;
  logic                          send;
  logic                          send_line;
  logic                          send_beat;
  logic                          send_clk;
  logic [1:0][BEAT_BITS-1:0]     send_halves;
  logic [1:0][3:0]               send_poisons;
  logic [WRITEBACK_LINES-1:0][SET_BITS-1:0] line_set;
  logic [SET_BITS-1:0]           check_set;

  always_comb begin
    for (int i = 0; i < WRITEBACK_LINES; i++) begin
      line_idle[i] = state[i] == LINE_IDLE;
      wb_valid[i] = (state[i] == LINE_FILLING) | (state[i] == LINE_FULL) | (state[i] == LINE_SENDING) | (state[i] == LINE_LAST);
    end
  end

  assign wb_line = line_address;
  assign check_set = line_set[check_line];

  l1d_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    check_line <= capture_line;
    check_half <= capture_half;
    check_way <= capture_way;
    check_data <= vr_data_any;
    check_bits <= vr_check_any;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= capture_valid;
    end
  end

  // correct single errors, poison words with double errors
  for (genvar k = 0; k < 4; k++) begin : g_check
    l1d_data_ecc_dec u_decode (
      .data          (check_data[64*k +: 64]),
      .check         (check_bits[8*k +: 8]),
      .data_out      (corrected_data[64*k +: 64]),
      .syndrome      (syndrome[k]),
      .corrected     (corrected[k]),
      .uncorrectable (uncorrectable[k])
    );
  end

  for (genvar i = 0; i < WRITEBACK_LINES; i++) begin : g_line
    assign line_set[i] = line_address[i][SET_BITS-1:0];

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic                  half_clk;
      logic [BEAT_BITS-1:0]  data_q;
      logic [3:0]            poison_q;

      l1d_clock_gate u_gate (
        .clk         (clk),
        .enable      (check_valid & (check_line == 1'(i)) & (check_half == 1'(h))),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      always_ff @(posedge half_clk) begin
        data_q <= corrected_data;
        poison_q <= uncorrectable;
      end

      assign line_data[i][h] = data_q;
      assign line_poison[i][h] = poison_q;
    end
  end

  // one event a cycle: the first word with an uncorrectable error, else the first corrected one
  always_comb begin
    first_word = '0;
    for (int k = 3; k >= 0; k--) begin
      if (corrected[k]) begin
        first_word = 2'(k);
      end
    end
    for (int k = 3; k >= 0; k--) begin
      if (uncorrectable[k]) begin
        first_word = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_valid <= 1'b0;
    end else begin
      ecc_valid <= check_valid & |(corrected | uncorrectable);
    end
  end

  always_ff @(posedge clk) begin
    ecc_uncorrectable <= |uncorrectable;
    ecc_set_word <= {check_set, check_half, first_word};
    ecc_way <= check_way;
    ecc_syndrome <= syndrome[first_word];
  end

  // beat 1 follows beat 0 of the same line; the oldest full line goes next
  assign send_line = ((state[0] == LINE_SENDING) | (state[1] == LINE_SENDING)) ? (state[1] == LINE_SENDING) : ((state[0] == LINE_FULL) & (state[1] == LINE_FULL) ? oldest : (state[1] == LINE_FULL));
  assign send_beat = state[send_line] == LINE_SENDING;
  assign send = (credits != 3'd0) & ((state[send_line] == LINE_SENDING) | (state[send_line] == LINE_FULL));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {LINE_IDLE, LINE_IDLE};
      oldest <= 1'b0;
      credits <= 3'(WRITEBACK_CREDITS);
      credit_in <= 1'b0;
      l2_wb_valid <= 1'b0;
    end else begin
      credit_in <= l2_wb_credit & l2_link_up;
      credits <= credits - 3'(send) + 3'(credit_in);
      l2_wb_valid <= send;
      for (int i = 0; i < WRITEBACK_LINES; i++) begin
        if (state[i] == LINE_LAST) begin
          state[i] <= LINE_IDLE;
        end
      end
      if (reserve_valid) begin
        state[reserve_line] <= LINE_RESERVED;
      end
      if (address_valid) begin
        state[address_line] <= LINE_FILLING;
      end
      if (release_valid) begin
        state[release_line] <= LINE_IDLE;
      end
      if (check_valid & check_half) begin
        state[check_line] <= LINE_FULL;
        if (state[~check_line] != LINE_FULL) begin
          oldest <= check_line;
        end
      end
      if (send) begin
        state[send_line] <= send_beat ? LINE_LAST : LINE_SENDING;
        if (~send_beat) begin
          oldest <= ~send_line;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      line_address[address_line] <= address;
    end
  end

  l1d_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (send | l2_wb_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  assign send_halves = line_data[send_line];
  assign send_poisons = line_poison[send_line];

  // the channel outputs are zero while no beat is sent
  always_ff @(posedge send_clk) begin
    if (!rst_n | ~send) begin
      l2_wb_addr <= '0;
      l2_wb_beat <= 1'b0;
      l2_wb_data <= '0;
      l2_wb_poison <= '0;
    end else begin
      l2_wb_addr <= line_address[send_line];
      l2_wb_beat <= send_beat;
      l2_wb_data <= send_halves[send_beat];
      l2_wb_poison <= send_poisons[send_beat];
    end
  end

endmodule
