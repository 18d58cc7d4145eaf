module l1d_cache
  import l1d_pkg::*;
#(
  parameter int WAYS = 8,
  parameter int SCAN_CHAINS = WAYS * WAY_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + 1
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
  output logic [MSHR_ID_BITS-1:0]   pr_resp_mshr,

  // store commit
  input  logic                      sc_valid,
  output logic                      sc_ready,
  input  logic [47:3]               sc_paddr,
  input  logic [63:0]               sc_data,
  input  logic [7:0]                sc_mask,
  output logic                      sc_resp_valid,
  output logic                      sc_resp_replay,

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

endmodule
