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

  // Every way drives zero unless it hits or was selected, so the buses are OR-reduced.
  // The floorplan stands way c and way c + WAYS/2 in column c (lower and upper row), and
  // each column has a station of its own in l1d_channel_station.sv: the west-bound buses
  // are reduced from the east column westwards and the east-bound buses from the west
  // column eastwards, one OR gate a column and bit.
  localparam int COLUMNS = WAYS / 2;
  localparam int WEST_BITS = 72 + 72 + 3 + 64 + 16;
  localparam int EAST_BITS = TAG_BITS + BEAT_BITS + 32;

  if (WAYS % 2 != 0 || COLUMNS < 2) begin : g_bad_ways
    $error("l1d_channel_reduce: WAYS must be even and at least 4");
  end

  logic [WAYS-1:0][WEST_BITS-1:0] way_west;
  logic [WAYS-1:0][EAST_BITS-1:0] way_east;
  logic [COLUMNS-1:0][WEST_BITS-1:0] west_carry;
  logic [COLUMNS-1:0][EAST_BITS-1:0] east_carry;

  for (genvar w = 0; w < WAYS; w++) begin : g_pack
    assign way_west[w] = {lk0_data[w], lk1_data[w], pc_state[w], sr_data[w], sr_check[w]};
    assign way_east[w] = {pc_tag[w], vr_data[w], vr_check[w]};
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    if (c == 0) begin : g_west
      l1d_channel_west u_station (
        .west_in    (west_carry[c + 1]),
        .lower_west (way_west[c]),
        .upper_west (way_west[c + COLUMNS]),
        .west_out   (west_carry[c]),
        .lower_east (way_east[c]),
        .upper_east (way_east[c + COLUMNS]),
        .east_out   (east_carry[c])
      );
    end else if (c == COLUMNS - 1) begin : g_east
      l1d_channel_east u_station (
        .lower_west (way_west[c]),
        .upper_west (way_west[c + COLUMNS]),
        .west_out   (west_carry[c]),
        .east_in    (east_carry[c - 1]),
        .lower_east (way_east[c]),
        .upper_east (way_east[c + COLUMNS]),
        .east_out   (east_carry[c])
      );
    end else begin : g_middle
      l1d_channel_station u_station (
        .west_in    (west_carry[c + 1]),
        .lower_west (way_west[c]),
        .upper_west (way_west[c + COLUMNS]),
        .west_out   (west_carry[c]),
        .east_in    (east_carry[c - 1]),
        .lower_east (way_east[c]),
        .upper_east (way_east[c + COLUMNS]),
        .east_out   (east_carry[c])
      );
    end
  end

  assign {lk0_data_any, lk1_data_any, pc_state_any, sr_data_any, sr_check_any} = west_carry[0];
  assign {pc_tag_any, vr_data_any, vr_check_any} = east_carry[COLUMNS - 1];

endmodule
