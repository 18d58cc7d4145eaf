module l1d_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic stable;
  logic hold;
  logic release_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end
    else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // plain flops, so that assertion also reaches the domain through a synchronous edge
  always_ff @(posedge clk) begin
    hold <= stable;
    release_n <= hold;
  end

  assign rst_n_out = scan_mode ? rst_n_in : release_n;

endmodule
