module l1d_channel_reduce
  import l1d_pkg::*;
#(
  parameter int WAYS = 8
) (
  // from the ways, all registered in the way
  input  logic [WAYS-1:0][71:0]          lk0_data,
  input  logic [WAYS-1:0][71:0]          lk1_data,
  input  logic [WAYS-1:0][2:0]           pc_state,
  input  logic [WAYS-1:0][TAG_BITS-1:0]  pc_tag,
  input  logic [WAYS-1:0][63:0]          sr_data,
  input  logic [WAYS-1:0][15:0]          sr_check,
  input  logic [WAYS-1:0][BEAT_BITS-1:0] vr_data,
  input  logic [WAYS-1:0][31:0]          vr_check,

  // towards the west column
  output logic [71:0]                    lk0_data_any,
  output logic [71:0]                    lk1_data_any,
  output logic [2:0]                     pc_state_any,
  output logic [63:0]                    sr_data_any,
  output logic [15:0]                    sr_check_any,

  // towards the east column
  output logic [TAG_BITS-1:0]            pc_tag_any,
  output logic [BEAT_BITS-1:0]           vr_data_any,
  output logic [31:0]                    vr_check_any
);

  // every way drives zero unless it hits or was selected
  always_comb begin
    lk0_data_any = '0;
    lk1_data_any = '0;
    pc_state_any = '0;
    sr_data_any = '0;
    sr_check_any = '0;
    pc_tag_any = '0;
    vr_data_any = '0;
    vr_check_any = '0;
    for (int w = 0; w < WAYS; w++) begin
      lk0_data_any = lk0_data_any | lk0_data[w];
      lk1_data_any = lk1_data_any | lk1_data[w];
      pc_state_any = pc_state_any | pc_state[w];
      sr_data_any = sr_data_any | sr_data[w];
      sr_check_any = sr_check_any | sr_check[w];
      pc_tag_any = pc_tag_any | pc_tag[w];
      vr_data_any = vr_data_any | vr_data[w];
      vr_check_any = vr_check_any | vr_check[w];
    end
  end

endmodule
