module l1d_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  logic busy = 1'b0;
  logic error_first_cycle = 1'b0;
  int transfers = 0;
  int error_responses = 0;
  int reset_cycles = 0;

  // one slave on the bus, so its HREADYOUT is HREADY
  assign ahb_hready = ahb_hreadyout;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  logic trace = 1'b0;
  initial trace = $test$plusargs("trace_ahb");

  // two-cycle ERROR response; a slave in reset is ready and OKAY
  always @(posedge hclk) begin
    if (trace)
      $display("ahb hsel %0b htrans %0d haddr %h hwrite %0b hsize %0d hwdata %h | hreadyout %0b hresp %0b hrdata %h",
               ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hreadyout, ahb_hresp,
               ahb_hrdata);
    if (!hresetn) begin
      error_first_cycle <= 1'b0;
      reset_cycles <= reset_cycles - 1;
      if (reset_cycles < -3 && !(ahb_hreadyout && !ahb_hresp))
        l1d_tb.fail("AHB: hreadyout low or hresp high while the fabric is in reset");
    end
    else begin
      reset_cycles <= reset_cycles < 0 ? 1 : reset_cycles + 1;
      if (reset_cycles > 4) begin
        if (error_first_cycle && !(ahb_hresp && ahb_hreadyout))
          l1d_tb.fail("AHB: ERROR response not completed in its second cycle");
        if (ahb_hresp && ahb_hreadyout && !error_first_cycle)
          l1d_tb.fail("AHB: ERROR response without its first cycle");
        error_first_cycle <= ahb_hresp && !ahb_hreadyout;
      end
    end
  end

  // outputs are sampled in the middle of the cycle, then the edge that ends it is awaited
  logic sampled_ready;
  logic sampled_resp;
  logic [31:0] sampled_rdata;

  task automatic finish_cycle();
    @(negedge hclk);
    sampled_ready = ahb_hreadyout;
    sampled_resp = ahb_hresp;
    sampled_rdata = ahb_hrdata;
    @(posedge hclk);
  endtask

  task automatic wait_ready(output int wait_cycles);
    wait_cycles = 0;
    do begin
      finish_cycle();
      wait_cycles++;
    end while (!sampled_ready && wait_cycles < 200);
  endtask

  // Bus outputs change 200 ps after a rising edge. Verilator with --timing lets an assignment that a task makes
  // right at the edge reach the design's flops of that same edge.
  task automatic after_edge();
    #0.2;
  endtask

  // called at a rising edge of hclk; the address phase starts in the cycle that follows
  task automatic transfer_now(input logic [11:0] addr, input logic write, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    int wait_cycles;
    while (busy)
      @(posedge hclk);
    busy = 1'b1;
    after_edge();
    ahb_hsel <= 1'b1;
    ahb_haddr <= addr;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    wait_ready(wait_cycles);
    after_edge();
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwdata <= write ? wdata : 32'h0;
    wait_ready(wait_cycles);
    if (wait_cycles >= 200)
      l1d_tb.fail($sformatf("AHB: transfer to %h never completes", addr));
    rdata = sampled_rdata;
    error = sampled_resp;
    if (!error && wait_cycles > 2)
      l1d_tb.fail($sformatf("AHB: %0d wait states on a transfer to %h", wait_cycles - 1, addr));
    transfers++;
    if (error)
      error_responses++;
    busy = 1'b0;
  endtask

  task automatic transfer(input logic [11:0] addr, input logic write, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    @(posedge hclk);
    transfer_now(addr, write, size, wdata, rdata, error);
  endtask

  // a write whose data phase overlaps the address phase of a read
  task automatic write_then_read(input logic [11:0] write_addr, input logic [31:0] wdata,
                                 input logic [11:0] read_addr, output logic [31:0] rdata);
    int wait_cycles;
    @(posedge hclk);
    while (busy)
      @(posedge hclk);
    busy = 1'b1;
    after_edge();
    ahb_hsel <= 1'b1;
    ahb_haddr <= write_addr;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    wait_ready(wait_cycles);
    after_edge();
    ahb_haddr <= read_addr;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= wdata;
    wait_ready(wait_cycles);
    if (sampled_resp)
      l1d_tb.fail($sformatf("AHB: ERROR on a word write to %h", write_addr));
    after_edge();
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwdata <= 32'h0;
    wait_ready(wait_cycles);
    if (wait_cycles >= 200)
      l1d_tb.fail($sformatf("AHB: read of %h never completes", read_addr));
    if (sampled_resp)
      l1d_tb.fail($sformatf("AHB: ERROR on a word read of %h", read_addr));
    rdata = sampled_rdata;
    transfers += 2;
    busy = 1'b0;
  endtask

  // IDLE and BUSY with hsel high get a zero-wait OKAY
  task automatic idle_transfer(input logic [1:0] trans);
    @(posedge hclk);
    while (busy)
      @(posedge hclk);
    busy = 1'b1;
    after_edge();
    ahb_hsel <= 1'b1;
    ahb_haddr <= 12'h004;
    ahb_htrans <= trans;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    finish_cycle();
    after_edge();
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwdata <= 32'hffff_ffff;
    finish_cycle();
    if (!sampled_ready || sampled_resp)
      l1d_tb.fail($sformatf("AHB: htrans %0d not answered with a zero-wait OKAY", trans));
    busy = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    transfer(addr, 1'b1, 3'd2, data, rdata, error);
    if (error)
      l1d_tb.fail($sformatf("AHB: ERROR on a word write to %h", addr));
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    transfer(addr, 1'b0, 3'd2, 32'h0, data, error);
    if (error)
      l1d_tb.fail($sformatf("AHB: ERROR on a word read of %h", addr));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;
    read_register(addr, data);
    if ((data & mask) != (expected & mask))
      l1d_tb.fail($sformatf("AHB: %s: register %h reads %h, expected %h under mask %h", what, addr, data, expected,
                            mask));
  endtask

endmodule
