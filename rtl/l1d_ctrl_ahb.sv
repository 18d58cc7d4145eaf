module l1d_ctrl_ahb (
  input  logic        hclk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic [2:0]  read_index,
  input  logic [31:0] read_data,
  output logic        write,
  output logic [2:0]  write_index,
  output logic [31:0] write_data
);

  logic       accept;
  logic       refuse;
  logic       read;
  logic       mapped;
  logic       write_phase;
  logic [2:0] write_slot;
  logic       unused_htrans;

  // address phase
  assign accept = hsel & hready & htrans[1];
  assign refuse = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | ~rst_n;
  assign mapped = (haddr[11:5] == 7'd0) & (haddr[4:2] != 3'd7);
  assign read = accept & ~refuse & ~hwrite & mapped;
  assign read_index = haddr[4:2];

  // sequential and non-sequential transfers are handled alike
  assign unused_htrans = htrans[0];

  // These flops take no reset. The bus is idle while hresetn is low, so they settle within two
  // cycles, and a transfer that arrives before the registers leave reset still gets an error response.
  always_ff @(posedge hclk) begin
    hreadyout <= ~(accept & refuse);
    hresp <= (accept & refuse) | ~hreadyout;
    write_phase <= accept & ~refuse & hwrite & mapped;
    hrdata <= read ? read_data : '0;
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      write_slot <= haddr[4:2];
    end
  end

  // data phase; a reset between the two phases drops the write
  assign write = write_phase & rst_n;
  assign write_index = write_slot;
  assign write_data = hwdata;

endmodule
