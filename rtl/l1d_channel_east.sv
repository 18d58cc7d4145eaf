// The east end of the channel's OR-reduction (last column): it ends the east-bound chain and
// starts the west-bound one. See l1d_channel_station.sv.

// kept as a module through synthesis, so that the chain keeps its order
(* keep_hierarchy *)
module l1d_channel_east
  import l1d_pkg::*;
#(
  // west-bound: lk0_data, lk1_data, pc_state, sr_data, sr_check
  parameter int WEST_BITS = 72 + 72 + 3 + 64 + 16,
  // east-bound: pc_tag, vr_data, vr_check
  parameter int EAST_BITS = TAG_BITS + BEAT_BITS + 32
) (
  input  logic [WEST_BITS-1:0] lower_west,
  input  logic [WEST_BITS-1:0] upper_west,
  output logic [WEST_BITS-1:0] west_out,
  input  logic [EAST_BITS-1:0] east_in,
  input  logic [EAST_BITS-1:0] lower_east,
  input  logic [EAST_BITS-1:0] upper_east,
  output logic [EAST_BITS-1:0] east_out
);
  assign west_out = lower_west | upper_west;
  assign east_out = east_in | lower_east | upper_east;
endmodule
