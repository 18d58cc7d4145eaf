module l1d_data_ecc_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // hsiao rows: the 56 weight-3 columns in order, then the eight rotations of 8'h1f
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

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      check[r] = ^(data & ROW[r*64 +: 64]);
    end
  end

endmodule
