module l1d_data_ecc_dec (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] data_out,
  output logic [7:0]  syndrome,
  output logic        corrected,
  output logic        uncorrectable
);

  // same rows as l1d_data_ecc_enc
  localparam logic [8*64-1:0] ROW = {
    64'hf8ed348d221a4420,
    64'h7cdaaa4a91152210,
    64'h3eb65926488c9108,
    64'h1f71c711c4438884,
    64'h8f0fc0f03c207842,
    64'hc7003ff003e007c1,
    64'he300000fffe0003f,
    64'hf1000000001fffff
  };

  logic [63:0] data_flip;
  logic [7:0]  check_flip;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      syndrome[r] = ^(data & ROW[r*64 +: 64]) ^ check[r];
    end
  end

  // single-bit error positions
  for (genvar i = 0; i < 64; i++) begin : g_data
    localparam logic [7:0] COLUMN = {ROW[7*64+i], ROW[6*64+i], ROW[5*64+i], ROW[4*64+i], ROW[3*64+i], ROW[2*64+i], ROW[1*64+i], ROW[0*64+i]};
    assign data_flip[i] = syndrome == COLUMN;
  end

  for (genvar r = 0; r < 8; r++) begin : g_check
    assign check_flip[r] = syndrome == 8'(1 << r);
  end

  assign data_out = data ^ data_flip;
  assign corrected = |data_flip | |check_flip;
  assign uncorrectable = |syndrome & ~corrected;

endmodule
