module l1d_way_tag #(
  parameter bit PROBE = 1'b0
) (
  input  logic        clk,

  input  logic        read,
  input  logic [5:0]  read_set,
  input  logic        write,
  input  logic [5:0]  write_set,
  input  logic [35:0] write_tag,
  input  logic [2:0]  write_meta,
  input  logic [6:0]  write_check,

  input  logic [35:0] ptag,
  output logic [35:0] tag,
  output logic [2:0]  meta,
  output logic        match,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [5:0]  addr;
  logic [55:0] write_entry;
  logic [55:0] read_entry;
  logic [2:0]  stored_meta;
  logic [38:0] payload;
  logic [6:0]  unused_syndrome;
  logic [11:0] unused_entry;

  // entry {tag, meta, check} across two macros; bits 55:46 are spare
  assign addr = write ? write_set : read_set;
  assign write_entry = {10'd0, write_tag, write_meta, write_check};

  l1d_sram_64x28 u_low (
    .clk   (clk),
    .ce    (read | write),
    .we    (write),
    .addr  (addr),
    .wdata (write_entry[27:0]),
    .rdata (read_entry[27:0])
  );

  l1d_sram_64x28 u_high (
    .clk   (clk),
    .ce    (read | write),
    .we    (write),
    .addr  (addr),
    .wdata (write_entry[55:28]),
    .rdata (read_entry[55:28])
  );

  // a load copy holds only the valid bit; its payload is {tag, valid, 2'b00}
  assign stored_meta = PROBE ? read_entry[9:7] : {read_entry[9], 2'b00};

  l1d_tag_ecc_dec u_decode (
    .payload       ({read_entry[45:10], stored_meta}),
    .check         (read_entry[6:0]),
    .payload_out   (payload),
    .syndrome      (unused_syndrome),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  assign tag = payload[38:3];
  assign meta = payload[2:0];
  assign match = tag == ptag;

  // spare bits, and the two meta bits that a load copy does not keep
  assign unused_entry = {read_entry[55:46], read_entry[8:7]};

endmodule
