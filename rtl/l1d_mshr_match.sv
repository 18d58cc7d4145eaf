module l1d_mshr_match
  import l1d_pkg::*;
#(
  parameter int WAYS = 8,
  parameter bit UNIQUE_ONLY = 1'b0
) (
  input  logic [LINE_ADDR_BITS-1:0]                    line,

  // directory entries, and the entry being completed in s4
  input  logic [MSHRS-1:0]                             entry_valid,
  input  logic [MSHRS-1:0]                             entry_open,
  input  logic [MSHRS-1:0]                             entry_reserving,
  input  logic [MSHRS-1:0]                             entry_unique,
  input  logic [MSHRS-1:0]                             entry_upgrade,
  input  logic [MSHRS-1:0][LINE_ADDR_BITS-1:0]         entry_line,
  input  logic [MSHRS-1:0][2:0]                        entry_way,
  input  logic                                         newest_valid,
  input  logic [MSHR_ID_BITS-1:0]                      newest_id,
  input  logic [LINE_ADDR_BITS-1:0]                    newest_line,
  input  logic                                         newest_unique,

  // ways refilled lately
  input  logic [RECENT_REFILL_ENTRIES-1:0]             recent_valid,
  input  logic [RECENT_REFILL_ENTRIES-1:0][SET_BITS-1:0] recent_set,
  input  logic [RECENT_REFILL_ENTRIES-1:0][2:0]        recent_way,

  input  logic [WAYS-1:0]                              way_disable,
  input  logic [WRITEBACK_LINES-1:0]                   wb_valid,
  input  logic [WRITEBACK_LINES-1:0][LINE_ADDR_BITS-1:0] wb_line,

  output logic                                         match_open,
  output logic                                         match_closed,
  output logic                                         match_mergeable,
  output logic [MSHR_ID_BITS-1:0]                      match_id,
  output logic [WAYS-1:0]                              reserved,
  output logic [WAYS-1:0]                              candidates,
  output logic                                         room_now,
  output logic                                         room_after_one,
  output logic                                         wb_match
);

  logic [MSHRS-1:0]   line_hit;
  logic               newest_hit;
  logic               pending;
  logic [MSHRS-1:0]   set_hit;
  logic [WAYS-1:0]    excluded;
  logic [WAYS-1:0]    recent;
  logic [3:0]         count;

  for (genvar e = 0; e < MSHRS; e++) begin : g_entry
    assign line_hit[e] = entry_valid[e] & (entry_line[e] == line);
    assign set_hit[e] = entry_valid[e] & (entry_line[e][SET_BITS-1:0] == line[SET_BITS-1:0]);
  end

  // the newest entry has no way yet and is always open
  assign newest_hit = newest_valid & (newest_line == line);
  assign pending = newest_valid & (newest_line[SET_BITS-1:0] == line[SET_BITS-1:0]);

  assign match_open = |(line_hit & entry_open) | newest_hit;
  assign match_closed = |(line_hit & ~entry_open);
  assign match_mergeable = |(line_hit & entry_open & (entry_unique | {MSHRS{~UNIQUE_ONLY}})) | (newest_hit & (newest_unique | ~UNIQUE_ONLY));

  always_comb begin
    match_id = newest_hit ? newest_id : '0;
    for (int e = 0; e < MSHRS; e++) begin
      if (line_hit[e]) begin
        match_id = match_id | MSHR_ID_BITS'(e);
      end
    end
  end

  // ways held by entries of this set
  always_comb begin
    reserved = '0;
    excluded = '0;
    for (int w = 0; w < WAYS; w++) begin
      for (int e = 0; e < MSHRS; e++) begin
        if (set_hit[e] & (entry_way[e] == 3'(w))) begin
          excluded[w] = 1'b1;
          if (entry_reserving[e] & ~entry_upgrade[e]) begin
            reserved[w] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    recent = '0;
    for (int w = 0; w < WAYS; w++) begin
      for (int r = 0; r < RECENT_REFILL_ENTRIES; r++) begin
        if (recent_valid[r] & (recent_set[r] == line[SET_BITS-1:0]) & (recent_way[r] == 3'(w))) begin
          recent[w] = 1'b1;
        end
      end
    end
  end

  assign candidates = ~way_disable & ~excluded & ~recent;

  // eligible ways against the entry of this set still choosing its way
  always_comb begin
    count = '0;
    for (int w = 0; w < WAYS; w++) begin
      count = count + 4'(candidates[w]);
    end
  end

  assign room_now = pending ? (count >= 4'd2) : (count >= 4'd1);
  assign room_after_one = pending ? (count >= 4'd3) : (count >= 4'd2);

  always_comb begin
    wb_match = 1'b0;
    for (int i = 0; i < WRITEBACK_LINES; i++) begin
      if (wb_valid[i] & (wb_line[i] == line)) begin
        wb_match = 1'b1;
      end
    end
  end

endmodule
