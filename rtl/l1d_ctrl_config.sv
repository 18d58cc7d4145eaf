module l1d_ctrl_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_req_sync,
  input  logic [28:0] cfg_data,
  output logic        cfg_ack,

  output logic        cfg_valid,
  output logic [7:0]  cfg_way_disable,
  output logic [7:0]  inject_data_mask,
  output logic        inject_data_arm,
  output logic [6:0]  inject_tag_mask,
  output logic        inject_tag_arm,
  output logic        inject_tag_keep_load,
  output logic        inject_tag_keep_probe,
  input  logic        inject_data_used,
  input  logic        inject_tag_used,
  output logic        data_epoch,
  output logic        tag_epoch,

  input  logic        sweep_done,
  output logic        core_ready
);

  logic       capture;
  logic       rx_tag_keep_probe;
  logic       rx_tag_keep_load;
  logic       rx_tag_epoch;
  logic       rx_data_epoch;
  logic       rx_tag_arm;
  logic       rx_data_arm;
  logic [6:0] rx_tag_mask;
  logic [7:0] rx_data_mask;
  logic [7:0] rx_way_disable;
  logic       data_armed;
  logic       tag_armed;
  logic       data_spent;
  logic       tag_spent;

  // the fabric holds cfg_data while cfg_req is high
  assign capture = cfg_req_sync & ~cfg_ack;
  assign {rx_tag_keep_probe, rx_tag_keep_load, rx_tag_epoch, rx_data_epoch, rx_tag_arm, rx_data_arm, rx_tag_mask, rx_data_mask, rx_way_disable} = cfg_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_way_disable <= '0;
      inject_data_mask <= '0;
      inject_tag_mask <= '0;
      inject_tag_keep_load <= 1'b0;
      inject_tag_keep_probe <= 1'b0;
      data_armed <= 1'b0;
      tag_armed <= 1'b0;
      data_epoch <= 1'b0;
      tag_epoch <= 1'b0;
    end
    else if (capture) begin
      cfg_ack <= 1'b1;
      cfg_valid <= 1'b1;
      cfg_way_disable <= rx_way_disable;
      inject_data_mask <= rx_data_mask;
      inject_tag_mask <= rx_tag_mask;
      inject_tag_keep_load <= rx_tag_keep_load;
      inject_tag_keep_probe <= rx_tag_keep_probe;
      data_armed <= rx_data_arm;
      tag_armed <= rx_tag_arm;
      data_epoch <= rx_data_epoch;
      tag_epoch <= rx_tag_epoch;
    end
    else if (!cfg_req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  // An arming is used once. A new epoch from the fabric marks a new arming, and the same epoch
  // pushed again (after another register write or a fetch) leaves a used arming spent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_spent <= 1'b0;
      tag_spent <= 1'b0;
    end
    else begin
      data_spent <= (capture & (rx_data_epoch != data_epoch)) ? 1'b0 : (data_spent | inject_data_used);
      tag_spent <= (capture & (rx_tag_epoch != tag_epoch)) ? 1'b0 : (tag_spent | inject_tag_used);
    end
  end

  assign inject_data_arm = data_armed & ~data_spent;
  assign inject_tag_arm = tag_armed & ~tag_spent;

  // status for the fabric
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end
    else begin
      core_ready <= sweep_done & cfg_valid;
    end
  end

endmodule
