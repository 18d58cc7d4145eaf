module l1d_way_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,

  input  logic        rw_en,
  input  logic        rw_beat,
  input  logic [5:0]  rw_set,
  input  logic [63:0] rw_data,
  input  logic [15:0] rw_check,

  input  logic        vr_en,
  input  logic        vr_half,
  input  logic [5:0]  vr_set,

  input  logic        sw_en,
  input  logic [8:0]  sw_idx,
  input  logic [63:0] sw_data,
  input  logic [15:0] sw_check,

  input  logic        sr_valid,
  input  logic [8:0]  sr_idx,

  input  logic        lk0_valid,
  input  logic [8:0]  lk0_idx,
  input  logic        lk1_valid,
  input  logic [8:0]  lk1_idx,

  output logic        lk0_grant,
  output logic        lk1_grant,
  output logic [63:0] rdata,
  output logic [15:0] rcheck
);

  logic        sw_req;
  logic        sr_req;
  logic        lk0_req;
  logic        lk1_req;
  logic        upper_req;
  logic        data_ce;
  logic        data_we;
  logic [6:0]  sw_addr;
  logic [6:0]  sr_addr;
  logic [6:0]  lk0_addr;
  logic [6:0]  lk1_addr;
  logic [6:0]  data_addr;
  logic [63:0] data_wdata;
  logic        check_ce;
  logic        check_we;
  logic [15:0] check_wdata;
  logic [20:0] check_rdata;
  logic [4:0]  unused_check;

  // requests for this bank
  assign sw_req = sw_en & (sw_idx[1:0] == BANK);
  assign sr_req = sr_valid & (sr_idx[1:0] == BANK);
  assign lk0_req = lk0_valid & (lk0_idx[1:0] == BANK);
  assign lk1_req = lk1_valid & (lk1_idx[1:0] == BANK);

  // priority: refill write, victim read, store write, store read, load 0, load 1
  assign upper_req = rw_en | vr_en | sw_req | sr_req;
  assign lk0_grant = lk0_req & ~upper_req;
  assign lk1_grant = lk1_req & ~upper_req & ~lk0_req;

  // macro address {set, word[2]}
  assign sw_addr = sw_idx[8:2];
  assign sr_addr = sr_idx[8:2];
  assign lk0_addr = lk0_idx[8:2];
  assign lk1_addr = lk1_idx[8:2];

  always_comb begin
    if (rw_en) begin
      data_addr = {rw_set, rw_beat};
    end
    else if (vr_en) begin
      data_addr = {vr_set, vr_half};
    end
    else if (sw_req) begin
      data_addr = sw_addr;
    end
    else if (sr_req) begin
      data_addr = sr_addr;
    end
    else if (lk0_req) begin
      data_addr = lk0_addr;
    end
    else begin
      data_addr = lk1_addr;
    end
  end

  // data bank
  assign data_ce = upper_req | lk0_req | lk1_req;
  assign data_we = rw_en | sw_req;
  assign data_wdata = rw_en ? rw_data : sw_data;

  l1d_sram_128x64 u_data (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (data_wdata),
    .rdata (rdata)
  );

  // check bytes; the entry is written once per refill, with beat 1
  assign check_ce = data_ce & ~(rw_en & ~rw_beat);
  assign check_we = rw_en | sw_req;
  assign check_wdata = rw_en ? rw_check : sw_check;

  l1d_sram_64x21 u_check (
    .clk   (clk),
    .ce    (check_ce),
    .we    (check_we),
    .addr  (data_addr[6:1]),
    .wdata ({5'd0, check_wdata}),
    .rdata (check_rdata)
  );

  assign rcheck = check_rdata[15:0];
  assign unused_check = check_rdata[20:16];

endmodule
