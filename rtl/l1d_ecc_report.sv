module l1d_ecc_report
  import l1d_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // data errors: load ports in s4, store merge, victim check
  input  logic [3:0]                 data_valid,
  input  logic [3:0]                 data_uncorrectable,
  input  logic [3:0][8:0]            data_set_word,
  input  logic [3:0][2:0]            data_way,
  input  logic [3:0][7:0]            data_syndrome,

  // tag errors of the lookups in s3: load port 0, load port 1, probe copy
  input  logic [2:0][WAYS-1:0][1:0]  tag_error,
  input  logic [2:0][SET_BITS-1:0]   tag_set,

  // tag error of an eviction read
  input  logic                       evict_valid,
  input  logic                       evict_uncorrectable,
  input  logic [8:0]                 evict_set_word,
  input  logic [2:0]                 evict_way,
  input  logic                       evict_lost,

  output logic                       ecc_event,
  output logic                       ecc_uncorrectable,
  output logic [1:0]                 ecc_source,
  output logic [8:0]                 ecc_set_word,
  output logic [2:0]                 ecc_way,
  output logic [7:0]                 ecc_syndrome,
  output logic                       ecc_victim_lost
);

  localparam int EVENTS = 8;

  wire  [EVENTS-1:0]         event_valid;
  wire  [EVENTS-1:0]         event_uncorrectable;
  wire  [EVENTS-1:0][1:0]    event_source;
  wire  [EVENTS-1:0][8:0]    event_set_word;
  wire  [EVENTS-1:0][2:0]    event_way;
  wire  [EVENTS-1:0][7:0]    event_syndrome;
  logic [EVENTS-1:0]         severe;
  logic                      any_severe;
  logic [EVENTS-1:0]         eligible;
  logic [2:0]                chosen;

  // tag errors carry no syndrome and word 0
  for (genvar p = 0; p < 3; p++) begin : g_tag
    logic [WAYS-1:0] erring;
    logic [WAYS-1:0] severe_way;
    logic [2:0]      first_way;

    for (genvar w = 0; w < WAYS; w++) begin : g_way
      assign erring[w] = |tag_error[p][w];
      assign severe_way[w] = tag_error[p][w][1];
    end

    always_comb begin
      first_way = '0;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (erring[w]) begin
          first_way = 3'(w);
        end
      end
    end

    assign event_valid[4 + p] = |erring;
    assign event_uncorrectable[4 + p] = |severe_way;
    assign event_source[4 + p] = ECC_SOURCE_TAG;
    assign event_set_word[4 + p] = {tag_set[p], 3'd0};
    assign event_way[4 + p] = first_way;
    assign event_syndrome[4 + p] = '0;
  end

  for (genvar i = 0; i < 4; i++) begin : g_data
    assign event_valid[i] = data_valid[i];
    assign event_uncorrectable[i] = data_uncorrectable[i];
    assign event_set_word[i] = data_set_word[i];
    assign event_way[i] = data_way[i];
    assign event_syndrome[i] = data_syndrome[i];
  end

  assign event_source[0] = ECC_SOURCE_LOAD;
  assign event_source[1] = ECC_SOURCE_LOAD;
  assign event_source[2] = ECC_SOURCE_STORE;
  assign event_source[3] = ECC_SOURCE_VICTIM;

  assign event_valid[7] = evict_valid;
  assign event_uncorrectable[7] = evict_uncorrectable;
  assign event_source[7] = ECC_SOURCE_TAG;
  assign event_set_word[7] = evict_set_word;
  assign event_way[7] = evict_way;
  assign event_syndrome[7] = '0;

  // an uncorrectable error goes ahead of corrected ones; the rest of the cycle's events are dropped
  assign severe = event_valid & event_uncorrectable;
  assign any_severe = |severe;
  assign eligible = any_severe ? severe : event_valid;

  always_comb begin
    chosen = '0;
    for (int i = EVENTS - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        chosen = 3'(i);
      end
    end
  end

  // a lost victim is flagged whichever event is chosen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_event <= 1'b0;
      ecc_victim_lost <= 1'b0;
    end else begin
      ecc_event <= |event_valid;
      ecc_victim_lost <= evict_lost;
    end
  end

  always_ff @(posedge clk) begin
    ecc_uncorrectable <= any_severe;
    ecc_source <= event_source[chosen];
    ecc_set_word <= event_set_word[chosen];
    ecc_way <= event_way[chosen];
    ecc_syndrome <= event_syndrome[chosen];
  end

endmodule
