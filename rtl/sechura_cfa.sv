// Sechura-CFA demosaic and chromatic-aberration correction block.
module sechura_cfa #(
  parameter int CAC_CANDIDATES = 17
) (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        clk_fab,
  input  logic        rst_fab_n,

  input  logic [11:0] pix_in_data0,
  input  logic [11:0] pix_in_data1,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  output logic [35:0] pix_out_data0,
  output logic [35:0] pix_out_data1,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  // Read by the scan chains, which are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // PIXEL RESET
  logic rst_pix_sync_n;

  cfa_reset_sync u_reset_sync (
    .clk       (clk_pix),
    .rst_in_n  (rst_pix_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_pix_sync_n)
  );

  // PIPELINE
  logic        settings_valid;
  logic [67:0] settings;
  logic [4:0]  status_event;

  cfa_top #(
    .CAC_CANDIDATES (CAC_CANDIDATES)
  ) u_top (
    .clk_pix        (clk_pix),
    .rst_n          (rst_pix_sync_n),
    .scan_en        (scan_en),
    .pix_in_data0   (pix_in_data0),
    .pix_in_data1   (pix_in_data1),
    .pix_in_valid   (pix_in_valid),
    .pix_in_sof     (pix_in_sof),
    .pix_in_eol     (pix_in_eol),
    .pix_out_data0  (pix_out_data0),
    .pix_out_data1  (pix_out_data1),
    .pix_out_valid  (pix_out_valid),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol),
    .settings_valid (settings_valid),
    .settings       (settings),
    .status_event   (status_event)
  );

  // REGISTER FILE
  logic        hold;
  logic [64:0] programmed_set;
  logic        programmed_write;
  logic        settings_busy;
  logic        valid_sync;
  logic [4:0]  status_flags;
  logic [4:0]  status_clear;

  cfa_ahb_regs u_regs (
    .clk              (clk_fab),
    .rst_n            (rst_fab_n),
    .scan_en          (scan_en),
    .hsel             (ahb_hsel),
    .haddr            (ahb_haddr),
    .htrans           (ahb_htrans),
    .hwrite           (ahb_hwrite),
    .hsize            (ahb_hsize),
    .hwdata           (ahb_hwdata),
    .hready           (ahb_hready),
    .hreadyout        (ahb_hreadyout),
    .hrdata           (ahb_hrdata),
    .hresp            (ahb_hresp),
    .hold             (hold),
    .programmed_set   (programmed_set),
    .programmed_write (programmed_write),
    .settings_busy    (settings_busy),
    .settings_valid   (valid_sync),
    .status_flags     (status_flags),
    .status_clear     (status_clear)
  );

  // SETTINGS TRANSFER
  logic        settings_req;
  logic        settings_ack;
  logic [64:0] transfer_copy;

  cfa_settings_tx u_settings_tx (
    .clk              (clk_fab),
    .rst_n            (rst_fab_n),
    .hold             (hold),
    .programmed_write (programmed_write),
    .programmed_set   (programmed_set),
    .settings_ack     (settings_ack),
    .settings_valid   (settings_valid),
    .settings_req     (settings_req),
    .transfer_copy    (transfer_copy),
    .busy             (settings_busy),
    .valid_sync       (valid_sync)
  );

  cfa_settings_rx u_settings_rx (
    .clk            (clk_pix),
    .rst_n          (rst_pix_sync_n),
    .settings_req   (settings_req),
    .transfer_copy  (transfer_copy),
    .settings_ack   (settings_ack),
    .settings_valid (settings_valid),
    .settings       (settings)
  );

  // STATUS
  cfa_status u_status (
    .clk_pix      (clk_pix),
    .rst_pix_n    (rst_pix_sync_n),
    .status_event (status_event),
    .clk_fab      (clk_fab),
    .status_clear (status_clear),
    .status_flags (status_flags)
  );

  assign scan_out = 16'd0;

endmodule
