package l1d_tb_pkg;

  // fixed latencies, cycles from the index at the pins
  localparam int LOAD_LATENCY = 5;
  localparam int PROBE_LATENCY = 4;

  // core edges after the power-up reset before the outputs are defined
  localparam int POWER_UP_CYCLES = 3;

  localparam real FABRIC_PERIOD_NS = 2.5;

  // AHB-Lite register offsets
  localparam logic [11:0] REG_WAY_DISABLE = 12'h000;
  localparam logic [11:0] REG_ECC_STATUS = 12'h004;
  localparam logic [11:0] REG_ECC_ADDR = 12'h008;
  localparam logic [11:0] REG_ECC_SYNDROME = 12'h00C;
  localparam logic [11:0] REG_ECC_COUNT = 12'h010;
  localparam logic [11:0] REG_ERR_INJECT = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;

  // ECC_STATUS source field
  localparam int SOURCE_LOAD = 0;
  localparam int SOURCE_STORE = 1;
  localparam int SOURCE_VICTIM = 2;
  localparam int SOURCE_TAG = 3;

  // outcome of one request on a core port
  localparam int KIND_NONE = 0;
  localparam int KIND_HIT = 1;
  localparam int KIND_MISS = 2;
  localparam int KIND_REPLAY = 3;
  localparam int KIND_KILLED = 4;
  localparam int KIND_ABORTED = 5;
  localparam int KIND_ERROR = 6;

  // a tag entry damaged by injection, as the lookups of one tag copy see it
  localparam int FAULT_NONE = 0;
  localparam int FAULT_BAD = 1;
  localparam int FAULT_MOVED = 2;

  // what L2 has handed to the cache for one line
  localparam int VIEW_NONE = 0;
  localparam int VIEW_S = 1;
  localparam int VIEW_E = 2;
  localparam int VIEW_O = 3;
  localparam int VIEW_M = 4;

  // a word address is paddr[47:3] = {ptag, set, word}
  typedef logic [44:0] waddr_t;
  typedef logic [41:0] line_t;

  typedef struct packed {
    int id;
    waddr_t waddr;
    logic kill_s1;
    logic kill_s2;
    logic until_done;
    int attempts;
    int start_cycle;
    int mshr;
    int resp_cycle;
  } port_op_t;

  typedef struct packed {
    int seq;
    waddr_t waddr;
    logic [63:0] data;
    logic [7:0] mask;
    int state;
    int start_cycle;
  } store_op_t;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // xorshift step of the testbench's random generators
  function automatic logic [63:0] random_step(logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    return next ^ (next << 17);
  endfunction

  function automatic line_t line_of(waddr_t waddr);
    return waddr[44:3];
  endfunction

  function automatic logic [35:0] ptag_of(waddr_t waddr);
    return waddr[44:9];
  endfunction

  function automatic logic [11:0] idx_of(waddr_t waddr);
    return {waddr[8:0], 3'b000};
  endfunction

  function automatic waddr_t word_addr(line_t line, int word);
    return {line, 3'(word)};
  endfunction

  function automatic line_t make_line(logic [35:0] ptag, int set);
    return {ptag, 6'(set)};
  endfunction

  function automatic logic [63:0] merge_bytes(logic [63:0] old_value, logic [63:0] data, logic [7:0] mask);
    logic [63:0] result;
    for (int b = 0; b < 8; b++)
      result[8*b +: 8] = mask[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    return result;
  endfunction

endpackage
