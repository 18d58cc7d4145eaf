module l1d_tag_ecc_dec (
  input  logic [38:0] payload,
  input  logic [6:0]  check,
  output logic [38:0] payload_out,
  output logic [6:0]  syndrome,
  output logic        corrected,
  output logic        uncorrectable
);

  // same rows as l1d_tag_ecc_enc
  localparam logic [7*39-1:0] ROW = {
    39'h769a46910e,
    39'h6d55254886,
    39'h5b2c932447,
    39'h38e388e22b,
    39'h07e0781e1b,
    39'h001ff801fd,
    39'h000007fffd
  };

  logic [38:0] payload_flip;
  logic [6:0]  check_flip;

  always_comb begin
    for (int r = 0; r < 7; r++) begin
      syndrome[r] = ^(payload & ROW[r*39 +: 39]) ^ check[r];
    end
  end

  // single-bit error positions
  for (genvar i = 0; i < 39; i++) begin : g_payload
    localparam logic [6:0] COLUMN = {ROW[6*39+i], ROW[5*39+i], ROW[4*39+i], ROW[3*39+i], ROW[2*39+i], ROW[1*39+i], ROW[0*39+i]};
    assign payload_flip[i] = syndrome == COLUMN;
  end

  for (genvar r = 0; r < 7; r++) begin : g_check
    assign check_flip[r] = syndrome == 7'(1 << r);
  end

  assign payload_out = payload ^ payload_flip;
  assign corrected = |payload_flip | |check_flip;
  assign uncorrectable = |syndrome & ~corrected;

endmodule
