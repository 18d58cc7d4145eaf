module l1d_load_resp
  import l1d_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // s3: OR of the ways' {check, data}
  input  logic [71:0]              data_any,
  input  logic [8:0]               set_word_s3,
  input  logic                     tag_error_s3,

  // s4: the directory's decision
  input  logic                     valid_s4,
  input  logic                     hit_s4,
  input  logic                     replay_s4,
  input  logic [MSHR_ID_BITS-1:0]  mshr_s4,
  input  logic [2:0]               way_s4,

  // s5 at the pins
  output logic                     resp_valid,
  output logic                     resp_hit,
  output logic                     resp_replay,
  output logic                     resp_error,
  output logic [MSHR_ID_BITS-1:0]  resp_mshr,
  output logic [63:0]              resp_data,

  output logic                     ecc_valid,
  output logic                     ecc_uncorrectable,
  output logic [8:0]               ecc_set_word,
  output logic [2:0]               ecc_way,
  output logic [7:0]               ecc_syndrome
);

  logic [71:0]  data_s4;
  logic [8:0]   set_word_s4;
  logic         tag_error_s4;
  logic [63:0]  corrected_data;
  logic [7:0]   syndrome;
  logic         corrected;
  logic         uncorrectable;

  always_ff @(posedge clk) begin
    data_s4 <= data_any;
    set_word_s4 <= set_word_s3;
    tag_error_s4 <= tag_error_s3;
  end

  l1d_data_ecc_dec u_decode (
    .data          (data_s4[63:0]),
    .check         (data_s4[71:64]),
    .data_out      (corrected_data),
    .syndrome      (syndrome),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_hit <= 1'b0;
      resp_replay <= 1'b0;
      resp_error <= 1'b0;
      resp_mshr <= '0;
      resp_data <= '0;
    end else begin
      resp_valid <= valid_s4;
      resp_hit <= hit_s4;
      resp_replay <= replay_s4;
      resp_error <= hit_s4 & (uncorrectable | tag_error_s4);
      resp_mshr <= mshr_s4;
      resp_data <= hit_s4 ? corrected_data : '0;
    end
  end

  assign ecc_valid = hit_s4 & (corrected | uncorrectable);
  assign ecc_uncorrectable = uncorrectable;
  assign ecc_set_word = set_word_s4;
  assign ecc_way = way_s4;
  assign ecc_syndrome = syndrome;

endmodule
