package l1d_pkg;

  // geometry
  localparam int SETS = 64;
  localparam int SET_BITS = 6;
  localparam int BANKS = 4;
  localparam int TAG_BITS = 36;
  localparam int LINE_ADDR_BITS = 42;
  localparam int BEAT_BITS = 256;

  // miss handling
  localparam int MSHRS = 16;
  localparam int MSHR_ID_BITS = 4;
  localparam int REFILL_CREDITS = 6;
  localparam int WRITEBACK_CREDITS = 4;

  // scan chains of one way, and of the top
  localparam int WAY_SCAN_CHAINS = 4;
  localparam int TOP_CORE_SCAN_CHAINS = 12;

  // MOESI encoding held in the probe tag copy
  localparam logic [2:0] STATE_I = 3'd0;
  localparam logic [2:0] STATE_S = 3'd1;
  localparam logic [2:0] STATE_E = 3'd2;
  localparam logic [2:0] STATE_O = 3'd3;
  localparam logic [2:0] STATE_M = 3'd4;

  // refill grant encoding on l2_rf_grant
  localparam logic [1:0] GRANT_S = 2'd0;
  localparam logic [1:0] GRANT_E = 2'd1;
  localparam logic [1:0] GRANT_O = 2'd2;
  localparam logic [1:0] GRANT_M = 2'd3;

  // top engine sizes
  localparam int WRITEBACK_LINES = 2;
  localparam int SWEEP_CYCLES = 64;

  // a way refilled this recently is not chosen as a victim
  localparam int RECENT_REFILL_CYCLES = 16;
  localparam int RECENT_REFILL_ENTRIES = 8;

  // check byte flip that marks a poisoned word
  localparam logic [7:0] POISON_FLIP = 8'h03;

  // sources of ECC events
  localparam logic [1:0] ECC_SOURCE_LOAD = 2'd0;
  localparam logic [1:0] ECC_SOURCE_STORE = 2'd1;
  localparam logic [1:0] ECC_SOURCE_VICTIM = 2'd2;
  localparam logic [1:0] ECC_SOURCE_TAG = 2'd3;

endpackage
