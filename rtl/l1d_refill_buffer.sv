module l1d_refill_buffer
  import l1d_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // L2 refill beats
  input  logic                                 l2_link_up,
  input  logic                                 l2_rf_valid,
  input  logic [MSHR_ID_BITS-1:0]              l2_rf_id,
  input  logic                                 l2_rf_beat,
  input  logic [BEAT_BITS-1:0]                 l2_rf_data,
  input  logic [3:0]                           l2_rf_poison,
  input  logic [1:0]                           l2_rf_grant,
  output logic                                 l2_rf_credit,

  // W0 and W1 slots from the slot scheduler
  output logic                                 refill_request,
  output logic [MSHR_ID_BITS-1:0]              refill_request_id,
  input  logic                                 refill_grant,
  input  logic                                 refill_grant_inject,
  input  logic [7:0]                           inject_data_mask,

  // entries of the miss engine
  input  logic [MSHRS-1:0]                     evict_done,
  input  logic [MSHRS-1:0][SET_BITS-1:0]       entry_set,
  input  logic [MSHRS-1:0][2:0]                entry_way,
  input  logic [MSHRS-1:0]                     entry_no_data,

  // refill write to the ways
  output logic [WAYS-1:0]                      rw_en,
  output logic                                 rw_beat,
  output logic [SET_BITS-1:0]                  rw_set,
  output logic [BEAT_BITS-1:0]                 rw_data,
  output logic [31:0]                          rw_check,

  // the tag write waits for its own slot
  output logic                                 tag_write_valid,
  output logic [MSHR_ID_BITS-1:0]              tag_write_id,
  output logic [1:0]                           tag_write_grant
);

  localparam int SLOTS = REFILL_CREDITS;

  logic [SLOTS-1:0][BEAT_BITS-1:0]     slot_data;
  logic [SLOTS-1:0][3:0]               slot_poison;
  logic [SLOTS-1:0][MSHR_ID_BITS-1:0]  slot_id;
  logic [SLOTS-1:0][1:0]               slot_grant;

  logic [2:0]                          write_pointer;
  logic [2:0]                          read_pointer;
  logic [2:0]                          request_pointer;
  logic [2:0]                          request_pointer_next;
  logic [1:0]                          lines_ready;
  logic [1:0]                          lines_ready_next;
  logic                                line_complete;

  logic                                second_beat;
  logic [MSHR_ID_BITS-1:0]             line_id;
  logic                                write_load;
  logic [MSHR_ID_BITS-1:0]             write_id;
  logic [BEAT_BITS-1:0]                beat_data;
  logic [3:0]                          beat_poison;
  logic [31:0]                         beat_check;
  logic [31:0]                         encoded_check;
  logic                                write_clk;
  logic                                beat_valid;

  function automatic logic [2:0] advance(input logic [2:0] pointer, input logic [2:0] step);
    logic [3:0] sum;
    sum = {1'b0, pointer} + {1'b0, step};
    if (sum >= 4'(SLOTS)) begin
      sum = sum - 4'(SLOTS);
    end
    return sum[2:0];
  endfunction

  // beats enter the slot under the write pointer; beats while the link is down are ignored
  assign beat_valid = l2_rf_valid & l2_link_up;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic                     slot_clk;
    logic [BEAT_BITS-1:0]     data_q;
    logic [3:0]               poison_q;
    logic [MSHR_ID_BITS-1:0]  id_q;
    logic [1:0]               grant_q;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid & (write_pointer == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= l2_rf_data;
      poison_q <= l2_rf_poison;
      id_q <= l2_rf_id;
      grant_q <= l2_rf_grant;
    end

    assign slot_data[k] = data_q;
    assign slot_poison[k] = poison_q;
    assign slot_id[k] = id_q;
    assign slot_grant[k] = grant_q;
  end

  // a line is asked for once both beats are here and its eviction is done
  assign line_complete = beat_valid & l2_rf_beat;
  assign lines_ready_next = lines_ready + 2'(line_complete) - 2'(refill_grant);
  assign request_pointer_next = refill_grant ? advance(request_pointer, 3'd2) : request_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      request_pointer <= '0;
      lines_ready <= '0;
      refill_request <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_pointer <= advance(write_pointer, 3'd1);
      end
      request_pointer <= request_pointer_next;
      lines_ready <= lines_ready_next;
      refill_request <= (lines_ready_next != 2'd0) & evict_done[slot_id[request_pointer_next]];
    end
  end

  always_ff @(posedge clk) begin
    refill_request_id <= slot_id[request_pointer_next];
  end

  // W0 in the cycle after the grant is seen, W1 right behind it
  assign write_load = refill_grant | second_beat;
  assign write_id = second_beat ? line_id : slot_id[read_pointer];
  assign beat_data = slot_data[read_pointer];
  assign beat_poison = slot_poison[read_pointer];

  for (genvar k = 0; k < 4; k++) begin : g_encode
    l1d_data_ecc_enc u_encode (
      .data  (beat_data[64*k +: 64]),
      .check (encoded_check[8*k +: 8])
    );

    assign beat_check[8*k +: 8] = encoded_check[8*k +: 8] ^ (beat_poison[k] ? POISON_FLIP : 8'h00) ^ ((k == 0) & refill_grant & refill_grant_inject ? inject_data_mask : 8'h00);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      second_beat <= 1'b0;
      rw_en <= '0;
      l2_rf_credit <= 1'b0;
      tag_write_valid <= 1'b0;
    end else begin
      if (write_load) begin
        read_pointer <= advance(read_pointer, 3'd1);
      end
      second_beat <= refill_grant;
      rw_en <= '0;
      if (write_load & ~entry_no_data[write_id]) begin
        rw_en <= WAYS'(1) << entry_way[write_id];
      end
      l2_rf_credit <= write_load;
      tag_write_valid <= refill_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_grant) begin
      line_id <= slot_id[read_pointer];
    end
    if (refill_grant) begin
      tag_write_id <= slot_id[read_pointer];
      tag_write_grant <= slot_grant[read_pointer];
    end
  end

  l1d_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    rw_beat <= second_beat;
    rw_set <= entry_set[write_id];
    rw_data <= beat_data;
    rw_check <= beat_check;
  end

endmodule
