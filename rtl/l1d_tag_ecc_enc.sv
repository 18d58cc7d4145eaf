module l1d_tag_ecc_enc (
  input  logic [38:0] payload,
  output logic [6:0]  check
);

  // hsiao rows: four weight-5 columns (bits 3:0), then the 35 weight-3 columns in order
  localparam logic [7*39-1:0] ROW = {
    39'h769a46910e,
    39'h6d55254886,
    39'h5b2c932447,
    39'h38e388e22b,
    39'h07e0781e1b,
    39'h001ff801fd,
    39'h000007fffd
  };

  always_comb begin
    for (int r = 0; r < 7; r++) begin
      check[r] = ^(payload & ROW[r*39 +: 39]);
    end
  end

endmodule
