// bad case: a synchronizer whose output never asserts, so the domain's logic is never reset
module l1d_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic unused;

  assign unused = clk ^ rst_n_in ^ scan_mode;
  assign rst_n_out = 1'b1;

endmodule
