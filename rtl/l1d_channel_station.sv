// One column's share of the channel's OR-reduction of the way outputs.
//
// Each column of the floorplan holds two ways, one in the lower row and one in the
// upper row, whose pin edges face the channel. The west-bound buses (load returns,
// probe state, store read return) are reduced from the east column to the west
// column and the east-bound buses (probe tag, victim read return) from the west
// column to the east column, so that each bit crosses the channel once as a chain
// of OR gates, one gate a column. The top's synthesis keeps this module and its two
// ends (l1d_channel_west.sv for column 0, l1d_channel_east.sv for the last column)
// as they are, so that the chain keeps its order and each gate can sit between its
// two ways. The middle columns carry both chains.

// kept as a module through synthesis, so that the chain keeps its order
(* keep_hierarchy *)
module l1d_channel_station
  import l1d_pkg::*;
#(
  // west-bound: lk0_data, lk1_data, pc_state, sr_data, sr_check
  parameter int WEST_BITS = 72 + 72 + 3 + 64 + 16,
  // east-bound: pc_tag, vr_data, vr_check
  parameter int EAST_BITS = TAG_BITS + BEAT_BITS + 32
) (
  input  logic [WEST_BITS-1:0] west_in,
  input  logic [WEST_BITS-1:0] lower_west,
  input  logic [WEST_BITS-1:0] upper_west,
  output logic [WEST_BITS-1:0] west_out,
  input  logic [EAST_BITS-1:0] east_in,
  input  logic [EAST_BITS-1:0] lower_east,
  input  logic [EAST_BITS-1:0] upper_east,
  output logic [EAST_BITS-1:0] east_out
);
  assign west_out = west_in | lower_west | upper_west;
  assign east_out = east_in | lower_east | upper_east;
endmodule
