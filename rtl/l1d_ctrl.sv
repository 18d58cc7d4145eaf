module l1d_ctrl #(
  parameter int WAYS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_mode,
  output logic        core_rst_n,

  // AHB-Lite slave, fabric clock
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // configuration to the core engine
  output logic        cfg_valid,
  output logic [7:0]  cfg_way_disable,
  output logic [7:0]  inject_data_mask,
  output logic        inject_data_arm,
  output logic [6:0]  inject_tag_mask,
  output logic        inject_tag_arm,
  output logic        inject_tag_keep_load,
  output logic        inject_tag_keep_probe,
  input  logic        inject_data_used,
  input  logic        inject_tag_used,

  // ecc events from the core engine
  input  logic        ecc_event,
  input  logic        ecc_uncorrectable,
  input  logic [1:0]  ecc_source,
  input  logic [8:0]  ecc_set_word,
  input  logic [2:0]  ecc_way,
  input  logic [7:0]  ecc_syndrome,
  input  logic        ecc_victim_lost,

  input  logic        sweep_done
);

  logic        fabric_rst_n;
  logic [2:0]  read_index;
  logic [31:0] read_data;
  logic        write;
  logic [2:0]  write_index;
  logic [31:0] write_data;
  logic        cfg_req;
  logic [28:0] cfg_data;
  logic        cfg_ack;
  logic        core_ready;
  logic        rec_req;
  logic [61:0] rec_data;
  logic        rec_ack;
  logic        data_epoch;
  logic        tag_epoch;
  logic        cfg_req_sync;
  logic        cfg_ack_sync;
  logic        cfg_valid_sync;
  logic        core_ready_sync;
  logic        rec_req_sync;
  logic        rec_ack_sync;

  // resets
  l1d_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  l1d_reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_rst_n)
  );

  // Crossings. Data buses (cfg_data, rec_data) are held by the sender while its request is high.
  // The synchronizers reset from the pins, so that they show the other domain's state by the time
  // their own domain leaves reset.
  l1d_sync u_sync_cfg_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  l1d_sync u_sync_rec_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rec_ack),
    .q     (rec_ack_sync)
  );

  l1d_sync u_sync_cfg_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  l1d_sync u_sync_cfg_valid (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_valid),
    .q     (cfg_valid_sync)
  );

  l1d_sync u_sync_core_ready (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  l1d_sync u_sync_rec_req (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (rec_req),
    .q     (rec_req_sync)
  );

  // fabric domain
  l1d_ctrl_ahb u_ahb (
    .hclk        (hclk),
    .rst_n       (fabric_rst_n),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hsize       (ahb_hsize),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_hready),
    .hrdata      (ahb_hrdata),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .read_index  (read_index),
    .read_data   (read_data),
    .write       (write),
    .write_index (write_index),
    .write_data  (write_data)
  );

  l1d_ctrl_regs #(
    .WAYS (WAYS)
  ) u_regs (
    .hclk            (hclk),
    .rst_n           (fabric_rst_n),
    .read_index      (read_index),
    .read_data       (read_data),
    .write           (write),
    .write_index     (write_index),
    .write_data      (write_data),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack_sync    (cfg_ack_sync),
    .cfg_valid_sync  (cfg_valid_sync),
    .core_ready_sync (core_ready_sync),
    .rec_req_sync    (rec_req_sync),
    .rec_data        (rec_data),
    .rec_ack         (rec_ack)
  );

  // core domain
  l1d_ctrl_config u_config (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cfg_req_sync     (cfg_req_sync),
    .cfg_data         (cfg_data),
    .cfg_ack          (cfg_ack),
    .cfg_valid        (cfg_valid),
    .cfg_way_disable  (cfg_way_disable),
    .inject_data_mask (inject_data_mask),
    .inject_data_arm  (inject_data_arm),
    .inject_tag_mask  (inject_tag_mask),
    .inject_tag_arm   (inject_tag_arm),
    .inject_tag_keep_load  (inject_tag_keep_load),
    .inject_tag_keep_probe (inject_tag_keep_probe),
    .inject_data_used (inject_data_used),
    .inject_tag_used  (inject_tag_used),
    .data_epoch       (data_epoch),
    .tag_epoch        (tag_epoch),
    .sweep_done       (sweep_done),
    .core_ready       (core_ready)
  );

  l1d_ctrl_record u_record (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .sweep_done        (sweep_done),
    .ecc_event         (ecc_event),
    .ecc_uncorrectable (ecc_uncorrectable),
    .ecc_source        (ecc_source),
    .ecc_set_word      (ecc_set_word),
    .ecc_way           (ecc_way),
    .ecc_syndrome      (ecc_syndrome),
    .ecc_victim_lost   (ecc_victim_lost),
    .inject_data_used  (inject_data_used),
    .inject_tag_used   (inject_tag_used),
    .data_epoch        (data_epoch),
    .tag_epoch         (tag_epoch),
    .rec_req           (rec_req),
    .rec_data          (rec_data),
    .rec_ack_sync      (rec_ack_sync)
  );

endmodule
