module l1d_ctrl_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_done,

  input  logic        ecc_event,
  input  logic        ecc_uncorrectable,
  input  logic [1:0]  ecc_source,
  input  logic [8:0]  ecc_set_word,
  input  logic [2:0]  ecc_way,
  input  logic [7:0]  ecc_syndrome,
  input  logic        ecc_victim_lost,

  input  logic        inject_data_used,
  input  logic        inject_tag_used,
  input  logic        data_epoch,
  input  logic        tag_epoch,

  output logic        rec_req,
  output logic [61:0] rec_data,
  input  logic        rec_ack_sync
);

  logic        launch;

  logic        valid;
  logic        uncorrectable;
  logic [1:0]  source;
  logic [8:0]  set_word;
  logic [2:0]  way;
  logic [7:0]  syndrome;
  logic        multiple;
  logic        victim_lost;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic        data_used;
  logic        data_used_epoch;
  logic        tag_used;
  logic        tag_used_epoch;

  // a record goes out once the sweep is done, and events that arrive meanwhile start the next one
  assign launch = (valid | data_used | tag_used) & sweep_done & ~rec_req & ~rec_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_req <= 1'b0;
    end
    else if (launch) begin
      rec_req <= 1'b1;
    end
    else if (rec_ack_sync) begin
      rec_req <= 1'b0;
    end
  end

  // held for the fabric, so it takes no reset
  always_ff @(posedge clk) begin
    if (launch) begin
      rec_data <= {victim_lost, tag_used_epoch, tag_used, data_used_epoch, data_used, uncorrectable_count, corrected_count, multiple, syndrome, way, set_word, source, uncorrectable, valid};
    end
  end

  // sticky record: the first uncorrectable error ahead of the first corrected one
  logic        base_valid;
  logic        base_uncorrectable;
  logic [15:0] base_corrected;
  logic [15:0] base_uncorrectable_count;
  logic        take;
  logic        count_corrected;
  logic        count_uncorrectable;

  assign base_valid = valid & ~launch;
  assign base_uncorrectable = uncorrectable & ~launch;
  assign base_corrected = launch ? 16'd0 : corrected_count;
  assign base_uncorrectable_count = launch ? 16'd0 : uncorrectable_count;
  assign take = ecc_event & (~base_valid | (ecc_uncorrectable & ~base_uncorrectable));
  assign count_corrected = ecc_event & ~ecc_uncorrectable & (base_corrected != 16'hffff);
  assign count_uncorrectable = ecc_event & ecc_uncorrectable & (base_uncorrectable_count != 16'hffff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      uncorrectable <= 1'b0;
      source <= '0;
      set_word <= '0;
      way <= '0;
      syndrome <= '0;
      multiple <= 1'b0;
      victim_lost <= 1'b0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
      data_used <= 1'b0;
      data_used_epoch <= 1'b0;
      tag_used <= 1'b0;
      tag_used_epoch <= 1'b0;
    end
    else begin
      valid <= base_valid | ecc_event;
      multiple <= (multiple & ~launch) | (ecc_event & base_valid);
      victim_lost <= (victim_lost & ~launch) | ecc_victim_lost;
      corrected_count <= base_corrected + 16'(count_corrected);
      uncorrectable_count <= base_uncorrectable_count + 16'(count_uncorrectable);
      if (take) begin
        uncorrectable <= ecc_uncorrectable;
        source <= ecc_source;
        set_word <= ecc_set_word;
        way <= ecc_way;
        syndrome <= ecc_syndrome;
      end
      else begin
        uncorrectable <= base_uncorrectable;
      end
      data_used <= (data_used & ~launch) | inject_data_used;
      tag_used <= (tag_used & ~launch) | inject_tag_used;
      if (inject_data_used) begin
        data_used_epoch <= data_epoch;
      end
      if (inject_tag_used) begin
        tag_used_epoch <= tag_epoch;
      end
    end
  end

endmodule
