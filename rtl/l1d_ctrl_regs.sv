module l1d_ctrl_regs #(
  parameter int WAYS = 8
) (
  input  logic        hclk,
  input  logic        rst_n,

  input  logic [2:0]  read_index,
  output logic [31:0] read_data,
  input  logic        write,
  input  logic [2:0]  write_index,
  input  logic [31:0] write_data,

  output logic        cfg_req,
  output logic [28:0] cfg_data,
  input  logic        cfg_ack_sync,
  input  logic        cfg_valid_sync,
  input  logic        core_ready_sync,

  input  logic        rec_req_sync,
  input  logic [61:0] rec_data,
  output logic        rec_ack
);

  localparam logic [2:0] WAY_DISABLE = 3'd0;
  localparam logic [2:0] ECC_STATUS = 3'd1;
  localparam logic [2:0] ECC_ADDR = 3'd2;
  localparam logic [2:0] ECC_SYNDROME = 3'd3;
  localparam logic [2:0] ECC_COUNT = 3'd4;
  localparam logic [2:0] ERR_INJECT = 3'd5;
  localparam logic [2:0] STATUS = 3'd6;
  localparam logic [7:0] WAY_MASK = 8'((1 << WAYS) - 1);

  // register writes
  logic        write_disable;
  logic        write_status;
  logic        write_count;
  logic        write_inject;
  logic [12:0] unused_write_data;

  assign write_disable = write & (write_index == WAY_DISABLE);
  assign write_status = write & (write_index == ECC_STATUS);
  assign write_count = write & (write_index == ECC_COUNT);
  assign write_inject = write & (write_index == ERR_INJECT);
  assign unused_write_data = {write_data[31:20], write_data[15]};

  // record from the core, held by the core while rec_req is high
  logic        record_capture;
  logic        rx_valid;
  logic        rx_uncorrectable;
  logic [1:0]  rx_source;
  logic [8:0]  rx_set_word;
  logic [2:0]  rx_way;
  logic [7:0]  rx_syndrome;
  logic        rx_multiple;
  logic [15:0] rx_corrected_count;
  logic [15:0] rx_uncorrectable_count;
  logic        rx_data_used;
  logic        rx_data_epoch;
  logic        rx_tag_used;
  logic        rx_tag_epoch;
  logic        rx_victim_lost;

  assign record_capture = rec_req_sync & ~rec_ack;
  assign {rx_victim_lost, rx_tag_epoch, rx_tag_used, rx_data_epoch, rx_data_used, rx_uncorrectable_count, rx_corrected_count, rx_multiple, rx_syndrome, rx_way, rx_set_word, rx_source, rx_uncorrectable, rx_valid} = rec_data;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      rec_ack <= 1'b0;
    end
    else if (record_capture) begin
      rec_ack <= 1'b1;
    end
    else if (!rec_req_sync) begin
      rec_ack <= 1'b0;
    end
  end

  // way disable; a write that disables every way leaves way 0 enabled
  logic [7:0] way_disable;
  logic [7:0] way_disable_next;
  logic [7:0] disable_value;

  assign disable_value = write_data[7:0] & WAY_MASK;

  always_comb begin
    way_disable_next = way_disable;
    if (write_disable) begin
      way_disable_next = (disable_value == WAY_MASK) ? (disable_value & 8'hfe) : disable_value;
    end
  end

  // error injection; an arm bit clears when the core reports the use of that arming
  logic [7:0] data_mask;
  logic [7:0] data_mask_next;
  logic [6:0] tag_mask;
  logic [6:0] tag_mask_next;
  logic [1:0] tag_keep;
  logic [1:0] tag_keep_next;
  logic       data_arm;
  logic       data_arm_next;
  logic       tag_arm;
  logic       tag_arm_next;
  logic       data_new;
  logic       data_new_set;
  logic       data_new_next;
  logic       tag_new;
  logic       tag_new_set;
  logic       tag_new_next;
  logic       data_epoch;
  logic       data_epoch_next;
  logic       tag_epoch;
  logic       tag_epoch_next;
  logic       data_use_seen;
  logic       tag_use_seen;

  assign data_mask_next = write_inject ? write_data[7:0] : data_mask;
  assign tag_mask_next = write_inject ? write_data[14:8] : tag_mask;
  assign tag_keep_next = write_inject ? write_data[19:18] : tag_keep;
  assign data_new_set = write_inject & write_data[16];
  assign tag_new_set = write_inject & write_data[17];
  assign data_use_seen = record_capture & rx_data_used & (rx_data_epoch == data_epoch) & ~data_new;
  assign tag_use_seen = record_capture & rx_tag_used & (rx_tag_epoch == tag_epoch) & ~tag_new;
  assign data_arm_next = write_inject ? write_data[16] : (data_arm & ~data_use_seen);
  assign tag_arm_next = write_inject ? write_data[17] : (tag_arm & ~tag_use_seen);

  // configuration push to the core
  logic cfg_pending;
  logic cfg_pending_next;
  logic cfg_launch;
  logic cfg_fetch;

  assign cfg_launch = cfg_pending & ~cfg_req & ~cfg_ack_sync;
  assign cfg_fetch = ~cfg_valid_sync & ~cfg_req & ~cfg_ack_sync;
  assign cfg_pending_next = (cfg_pending | write_disable | write_inject | cfg_fetch) & ~cfg_launch;
  assign data_new_next = (data_new | data_new_set) & ~cfg_launch;
  assign tag_new_next = (tag_new | tag_new_set) & ~cfg_launch;
  assign data_epoch_next = data_epoch ^ (cfg_launch & (data_new | data_new_set));
  assign tag_epoch_next = tag_epoch ^ (cfg_launch & (tag_new | tag_new_set));

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
    end
    else if (cfg_launch) begin
      cfg_req <= 1'b1;
    end
    else if (cfg_ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  // held for the core, so it takes no reset
  always_ff @(posedge hclk) begin
    if (cfg_launch) begin
      cfg_data <= {tag_keep_next, tag_epoch_next, data_epoch_next, tag_arm_next, data_arm_next, tag_mask_next, data_mask_next, way_disable_next};
    end
  end

  // ecc log: the software write applies first, then the record from the core
  logic        logged_corrected;
  logic        logged_uncorrectable;
  logic        overflow;
  logic        victim_lost;
  logic [1:0]  source;
  logic [8:0]  set_word;
  logic [2:0]  way;
  logic [7:0]  syndrome;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [3:0]  status_clear;
  logic        corrected_kept;
  logic        uncorrectable_kept;
  logic        take_record;
  logic        corrected_next;
  logic        uncorrectable_next;
  logic        overflow_next;
  logic        victim_lost_next;
  logic [1:0]  source_next;
  logic [8:0]  set_word_next;
  logic [2:0]  way_next;
  logic [7:0]  syndrome_next;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrectable_sum;
  logic [15:0] corrected_count_next;
  logic [15:0] uncorrectable_count_next;

  assign status_clear = write_status ? write_data[3:0] : 4'b0000;
  assign corrected_kept = logged_corrected & ~status_clear[0];
  assign uncorrectable_kept = logged_uncorrectable & ~status_clear[1];

  // first uncorrectable ahead of the first corrected; any later error sets overflow
  assign take_record = record_capture & rx_valid & (~(corrected_kept | uncorrectable_kept) | (rx_uncorrectable & ~uncorrectable_kept));
  assign corrected_next = take_record ? ~rx_uncorrectable : corrected_kept;
  assign uncorrectable_next = take_record ? rx_uncorrectable : uncorrectable_kept;
  assign overflow_next = (overflow & ~status_clear[2]) | (record_capture & rx_valid & (corrected_kept | uncorrectable_kept | rx_multiple));
  assign victim_lost_next = (victim_lost & ~status_clear[3]) | (record_capture & rx_victim_lost);
  assign source_next = take_record ? rx_source : source;
  assign set_word_next = take_record ? rx_set_word : set_word;
  assign way_next = take_record ? rx_way : way;
  assign syndrome_next = take_record ? rx_syndrome : syndrome;

  // saturating counts
  assign corrected_sum = (write_count ? 17'd0 : {1'b0, corrected_count}) + (record_capture ? {1'b0, rx_corrected_count} : 17'd0);
  assign uncorrectable_sum = (write_count ? 17'd0 : {1'b0, uncorrectable_count}) + (record_capture ? {1'b0, rx_uncorrectable_count} : 17'd0);
  assign corrected_count_next = corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
  assign uncorrectable_count_next = uncorrectable_sum[16] ? 16'hffff : uncorrectable_sum[15:0];

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      way_disable <= '0;
      data_mask <= '0;
      tag_mask <= '0;
      tag_keep <= '0;
      data_arm <= 1'b0;
      tag_arm <= 1'b0;
      data_new <= 1'b0;
      tag_new <= 1'b0;
      data_epoch <= 1'b0;
      tag_epoch <= 1'b0;
      cfg_pending <= 1'b1;
      logged_corrected <= 1'b0;
      logged_uncorrectable <= 1'b0;
      overflow <= 1'b0;
      victim_lost <= 1'b0;
      source <= '0;
      set_word <= '0;
      way <= '0;
      syndrome <= '0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end
    else begin
      way_disable <= way_disable_next;
      data_mask <= data_mask_next;
      tag_mask <= tag_mask_next;
      tag_keep <= tag_keep_next;
      data_arm <= data_arm_next;
      tag_arm <= tag_arm_next;
      data_new <= data_new_next;
      tag_new <= tag_new_next;
      data_epoch <= data_epoch_next;
      tag_epoch <= tag_epoch_next;
      cfg_pending <= cfg_pending_next;
      logged_corrected <= corrected_next;
      logged_uncorrectable <= uncorrectable_next;
      overflow <= overflow_next;
      victim_lost <= victim_lost_next;
      source <= source_next;
      set_word <= set_word_next;
      way <= way_next;
      syndrome <= syndrome_next;
      corrected_count <= corrected_count_next;
      uncorrectable_count <= uncorrectable_count_next;
    end
  end

  // read data is the value after this cycle's updates, so a read right behind a write sees it
  always_comb begin
    case (read_index)
      WAY_DISABLE: read_data = {24'd0, way_disable_next};
      ECC_STATUS: read_data = {26'd0, source_next, victim_lost_next, overflow_next, uncorrectable_next, corrected_next};
      ECC_ADDR: read_data = {13'd0, way_next, 7'd0, set_word_next};
      ECC_SYNDROME: read_data = {24'd0, syndrome_next};
      ECC_COUNT: read_data = {uncorrectable_count_next, corrected_count_next};
      ERR_INJECT: read_data = {12'd0, tag_keep_next, tag_arm_next, data_arm_next, 1'b0, tag_mask_next, data_mask_next};
      STATUS: read_data = {20'd0, 4'(WAYS), 7'd0, core_ready_sync};
      default: read_data = '0;
    endcase
  end

endmodule
