module l1d_victim_select
  import l1d_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // pseudo-LRU read in s3 for the set of each lookup port
  input  logic [2:0][SET_BITS-1:0] read_set,

  // allocation in s4 by one of the ports
  input  logic                  choose_valid,
  input  logic [2:0]            choose_port,
  input  logic [SET_BITS-1:0]   choose_set,
  input  logic                  choose_upgrade,
  input  logic [WAYS-1:0]       upgrade_hit,
  input  logic [WAYS-1:0]       line_valid,
  input  logic [WAYS-1:0]       candidates,
  output logic [2:0]            victim_way,
  output logic                  victim_valid,

  // the victim chosen a cycle ago, not yet in the directory's compares
  output logic                  last_valid,
  output logic [SET_BITS-1:0]   last_set,
  output logic [2:0]            last_way,

  // load hit in s4
  input  logic                  touch_valid,
  input  logic [SET_BITS-1:0]   touch_set,
  input  logic [2:0]            touch_way
);

  // tree per set: node 0 the root, 1 and 2 the halves, 3 to 6 the quarters; 1 points to the upper side
  wire  [SETS-1:0][6:0]  tree;
  logic [2:0][6:0]       node_read;
  logic [6:0]            node;
  logic [7:0]            available;
  logic [7:0]            invalid;
  logic [7:0]            valid_all;
  logic [3:0]            half;
  logic [1:0]            quarter;
  logic                  upper;
  logic                  upper_quarter;
  logic                  upper_way;
  logic [2:0]            walk_way;
  logic [2:0]            invalid_way;
  logic [2:0]            upgrade_way;
  logic [2:0]            chosen_way;

  // choices of the last two cycles are not yet in the directory
  logic                  history_valid [2];
  logic                  history_upgrade;
  logic [SET_BITS-1:0]   history_set [2];
  logic [2:0]            history_way [2];
  logic [7:0]            history_mask;

  logic                  update_valid;
  logic [SET_BITS-1:0]   update_set;
  logic [2:0]            update_way;
  logic [6:0]            update_path;
  logic [6:0]            update_bits;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      node_read[p] <= tree[read_set[p]];
    end
  end

  always_comb begin
    node = '0;
    for (int p = 0; p < 3; p++) begin
      if (choose_port[p]) begin
        node = node | node_read[p];
      end
    end
  end
  assign valid_all = 8'(line_valid);

  always_comb begin
    history_mask = '0;
    for (int i = 0; i < 2; i++) begin
      if (history_valid[i] & (history_set[i] == choose_set)) begin
        history_mask[history_way[i]] = 1'b1;
      end
    end
  end

  assign available = 8'(candidates) & ~history_mask;
  assign invalid = available & ~valid_all;

  always_comb begin
    invalid_way = '0;
    for (int w = 7; w >= 0; w--) begin
      if (invalid[w]) begin
        invalid_way = 3'(w);
      end
    end
  end

  // pseudo-LRU walk that steps around subtrees without an eligible way
  always_comb begin
    upper = node[0] ? |available[7:4] : ~|available[3:0];
    half = upper ? available[7:4] : available[3:0];
    upper_quarter = node[1 + 32'(upper)] ? |half[3:2] : ~|half[1:0];
    quarter = upper_quarter ? half[3:2] : half[1:0];
    upper_way = node[3 + 32'({upper, upper_quarter})] ? quarter[1] : ~quarter[0];
    walk_way = {upper, upper_quarter, upper_way};
  end

  always_comb begin
    upgrade_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (upgrade_hit[w]) begin
        upgrade_way = 3'(w);
      end
    end
  end

  always_comb begin
    if (choose_upgrade) begin
      chosen_way = upgrade_way;
    end else if (|invalid) begin
      chosen_way = invalid_way;
    end else begin
      chosen_way = walk_way;
    end
  end

  assign victim_way = chosen_way;
  assign victim_valid = ~choose_upgrade & valid_all[chosen_way];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
    end else begin
      history_valid[0] <= choose_valid;
      history_valid[1] <= history_valid[0];
    end
  end

  assign last_valid = history_valid[0] & ~history_upgrade;
  assign last_set = history_set[0];
  assign last_way = history_way[0];

  always_ff @(posedge clk) begin
    history_upgrade <= choose_upgrade;
    history_set[0] <= choose_set;
    history_way[0] <= chosen_way;
    history_set[1] <= history_set[0];
    history_way[1] <= history_way[0];
  end

  // one update a cycle, applied a cycle later: the new victim, else the load hit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= choose_valid | touch_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_set <= choose_valid ? choose_set : touch_set;
    update_way <= choose_valid ? chosen_way : touch_way;
  end

  // nodes on the path of the way, and the values that point away from it
  always_comb begin
    update_path = '0;
    update_path[0] = 1'b1;
    update_path[1 + 32'(update_way[2])] = 1'b1;
    update_path[3 + 32'(update_way[2:1])] = 1'b1;
    update_bits = {{4{~update_way[0]}}, {2{~update_way[1]}}, ~update_way[2]};
  end

  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic [6:0] node_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        node_q <= '0;
      end else if (update_valid & (update_set == SET_BITS'(s))) begin
        node_q <= (node_q & ~update_path) | (update_bits & update_path);
      end
    end

    assign tree[s] = node_q;
  end

endmodule
