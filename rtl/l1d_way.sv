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

endmodule
