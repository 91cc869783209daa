// Pixel pipeline of the block: port registers, line buffers, datapath units, bypasses and output crop.
module cfa_top #(
  parameter int CAC_CANDIDATES = 17
) (
  input  logic        clk_pix,
  input  logic        rst_n,
  input  logic        scan_en,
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
  input  logic        settings_valid,
  input  logic [67:0] settings,
  output logic [4:0]  status_event
);

  localparam int OW = $clog2((CAC_CANDIDATES - 1) / 2) + 2;
  localparam int LATENCY = 24;

  // INPUT PORT
  logic        sof_port;
  logic [23:0] pix_s01;
  logic        valid_s01;
  logic        sof_s01;
  logic        eol_s01;

  assign sof_port = pix_in_sof && pix_in_valid;

  always_ff @(posedge clk_pix) begin
    pix_s01 <= {pix_in_data1, pix_in_data0};
  end

  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      valid_s01 <= 1'b0;
      sof_s01 <= 1'b0;
      eol_s01 <= 1'b0;
    end else begin
      valid_s01 <= pix_in_valid;
      sof_s01 <= sof_port;
      eol_s01 <= pix_in_eol;
    end
  end

  // SEQUENCER
  logic [7:0] pos_s01;
  logic       busy;
  logic [7:0] fe_col;
  logic       fe_odd;
  logic       fe_bypass;
  logic       fe_row;
  logic       fe_sel_load;
  logic [5:0] fe_sel;
  logic [7:0] be_first;
  logic [7:0] be_last;
  logic       be_top;
  logic       be_row;
  logic [2:0] be_tag;
  logic       be_bypass;
  logic       be_sel_load;
  logic [5:0] be_sel;
  logic       kill_all;
  logic       kill_one;
  logic [2:0] kill_tag;

  cfa_frame_ctrl #(
    .LATENCY (LATENCY)
  ) u_frame_ctrl (
    .clk            (clk_pix),
    .rst_n          (rst_n),
    .sof_port       (sof_port),
    .sof_s01        (sof_s01),
    .valid_s01      (valid_s01),
    .eol_s01        (eol_s01),
    .settings_valid (settings_valid),
    .settings       (settings),
    .pos_s01        (pos_s01),
    .busy           (busy),
    .fe_col         (fe_col),
    .fe_odd         (fe_odd),
    .fe_bypass      (fe_bypass),
    .fe_row         (fe_row),
    .fe_sel_load    (fe_sel_load),
    .fe_sel         (fe_sel),
    .be_first       (be_first),
    .be_last        (be_last),
    .be_top         (be_top),
    .be_row         (be_row),
    .be_tag         (be_tag),
    .be_bypass      (be_bypass),
    .be_sel_load    (be_sel_load),
    .be_sel         (be_sel),
    .kill_all       (kill_all),
    .kill_one       (kill_one),
    .kill_tag       (kill_tag),
    .status_event   (status_event)
  );

  // CLOCK GATES
  logic fe_use_s09;
  logic fe_use_s10;
  logic fe_use_s11;
  logic fe_use_s12;
  logic be_use_s15;
  logic be_use_s16;
  logic be_use_s17;
  logic be_use_s18;
  logic be_use_s19;
  logic be_use_s20;
  logic be_use_s21;
  logic be_use_s22;
  logic pipe_en;
  logic refine_en;
  logic cac_en;
  logic clk_pipe;
  logic clk_refine;
  logic clk_cac;

  assign pipe_en = busy || sof_s01 || pix_out_valid || !rst_n;
  assign refine_en = fe_use_s09 || fe_use_s10 || fe_use_s11 || fe_use_s12 || !rst_n;
  assign cac_en = be_use_s15 || be_use_s16 || be_use_s17 || be_use_s18 || be_use_s19 || be_use_s20 || be_use_s21 || be_use_s22 || !rst_n;

  cfa_clock_gate u_gate_pipe (
    .clk     (clk_pix),
    .en      (pipe_en),
    .test_en (scan_en),
    .gclk    (clk_pipe)
  );

  cfa_clock_gate u_gate_refine (
    .clk     (clk_pix),
    .en      (refine_en),
    .test_en (scan_en),
    .gclk    (clk_refine)
  );

  cfa_clock_gate u_gate_cac (
    .clk     (clk_pix),
    .en      (cac_en),
    .test_en (scan_en),
    .gclk    (clk_cac)
  );

  // FRONT-END PAIR FLAGS
  // The whole line is processed, and the refinement mirrors at the stripe's edges
  logic       fe_valid_s02;
  logic       fe_first_s02;
  logic       fe_last_s02;
  logic       fe_odd_s02;
  logic [7:0] fe_col_s02;
  logic       fe_bypass_s02;

  always_ff @(posedge clk_pix) begin
    if (!rst_n)
      fe_valid_s02 <= 1'b0;
    else
      fe_valid_s02 <= fe_row;
    fe_first_s02 <= pos_s01 == 8'd0;
    fe_last_s02 <= pos_s01 == 8'd255;
    fe_odd_s02 <= fe_odd;
    fe_col_s02 <= fe_col;
    fe_bypass_s02 <= fe_bypass;
  end

  // Front-end pair flags down to s13
  logic       fe_valid_s03;
  logic       fe_valid_s04;
  logic       fe_valid_s05;
  logic       fe_valid_s06;
  logic       fe_valid_s07;
  logic       fe_valid_s08;
  logic       fe_valid_s09;
  logic       fe_valid_s10;
  logic       fe_valid_s11;
  logic       fe_valid_s12;
  logic       fe_bypass_s03;
  logic       fe_bypass_s04;
  logic       fe_bypass_s05;
  logic       fe_bypass_s06;
  logic       fe_bypass_s07;
  logic       fe_bypass_s08;
  logic       fe_bypass_s09;
  logic       fe_bypass_s10;
  logic       fe_bypass_s11;
  logic       fe_bypass_s12;
  logic       fe_first_s03;
  logic       fe_first_s04;
  logic       fe_first_s05;
  logic       fe_first_s06;
  logic       fe_first_s07;
  logic       fe_first_s08;
  logic       fe_first_s09;
  logic       fe_last_s03;
  logic       fe_last_s04;
  logic       fe_last_s05;
  logic       fe_last_s06;
  logic       fe_last_s07;
  logic       fe_last_s08;
  logic       fe_last_s09;
  logic       fe_odd_s03;
  logic       fe_odd_s04;
  logic       fe_odd_s05;
  logic       fe_odd_s06;
  logic       fe_odd_s07;
  logic       fe_odd_s08;
  logic       fe_odd_s09;
  logic [7:0] fe_col_s03;
  logic [7:0] fe_col_s04;
  logic [7:0] fe_col_s05;
  logic [7:0] fe_col_s06;
  logic [7:0] fe_col_s07;
  logic [7:0] fe_col_s08;
  logic [7:0] fe_col_s09;

  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      fe_valid_s03 <= 1'b0;
      fe_valid_s04 <= 1'b0;
      fe_valid_s05 <= 1'b0;
      fe_valid_s06 <= 1'b0;
      fe_valid_s07 <= 1'b0;
      fe_valid_s08 <= 1'b0;
      fe_valid_s09 <= 1'b0;
      fe_valid_s10 <= 1'b0;
      fe_valid_s11 <= 1'b0;
      fe_valid_s12 <= 1'b0;
    end else begin
      fe_valid_s03 <= fe_valid_s02;
      fe_valid_s04 <= fe_valid_s03;
      fe_valid_s05 <= fe_valid_s04;
      fe_valid_s06 <= fe_valid_s05;
      fe_valid_s07 <= fe_valid_s06;
      fe_valid_s08 <= fe_valid_s07;
      fe_valid_s09 <= fe_valid_s08;
      fe_valid_s10 <= fe_valid_s09;
      fe_valid_s11 <= fe_valid_s10;
      fe_valid_s12 <= fe_valid_s11;
    end
  end

  always_ff @(posedge clk_pix) begin
    fe_bypass_s03 <= fe_bypass_s02;
    fe_bypass_s04 <= fe_bypass_s03;
    fe_bypass_s05 <= fe_bypass_s04;
    fe_bypass_s06 <= fe_bypass_s05;
    fe_bypass_s07 <= fe_bypass_s06;
    fe_bypass_s08 <= fe_bypass_s07;
    fe_bypass_s09 <= fe_bypass_s08;
    fe_bypass_s10 <= fe_bypass_s09;
    fe_bypass_s11 <= fe_bypass_s10;
    fe_bypass_s12 <= fe_bypass_s11;
    fe_first_s03 <= fe_first_s02;
    fe_first_s04 <= fe_first_s03;
    fe_first_s05 <= fe_first_s04;
    fe_first_s06 <= fe_first_s05;
    fe_first_s07 <= fe_first_s06;
    fe_first_s08 <= fe_first_s07;
    fe_first_s09 <= fe_first_s08;
    fe_last_s03 <= fe_last_s02;
    fe_last_s04 <= fe_last_s03;
    fe_last_s05 <= fe_last_s04;
    fe_last_s06 <= fe_last_s05;
    fe_last_s07 <= fe_last_s06;
    fe_last_s08 <= fe_last_s07;
    fe_last_s09 <= fe_last_s08;
    fe_odd_s03 <= fe_odd_s02;
    fe_odd_s04 <= fe_odd_s03;
    fe_odd_s05 <= fe_odd_s04;
    fe_odd_s06 <= fe_odd_s05;
    fe_odd_s07 <= fe_odd_s06;
    fe_odd_s08 <= fe_odd_s07;
    fe_odd_s09 <= fe_odd_s08;
    fe_col_s03 <= fe_col_s02;
    fe_col_s04 <= fe_col_s03;
    fe_col_s05 <= fe_col_s04;
    fe_col_s06 <= fe_col_s05;
    fe_col_s07 <= fe_col_s06;
    fe_col_s08 <= fe_col_s07;
    fe_col_s09 <= fe_col_s08;
  end

  assign fe_use_s09 = fe_valid_s09 && !fe_bypass_s09;
  assign fe_use_s10 = fe_valid_s10 && !fe_bypass_s10;
  assign fe_use_s11 = fe_valid_s11 && !fe_bypass_s11;
  assign fe_use_s12 = fe_valid_s12 && !fe_bypass_s12;

  // RAW BUFFER AND FRONT END
  logic [359:0] raw_win;
  logic [7:0]   dirstr0_s06;
  logic [7:0]   dirstr1_s06;
  logic [9:0]   class0_s14;
  logic [9:0]   class1_s14;
  logic [7:0]   dirstr0_s15;
  logic [7:0]   dirstr1_s15;
  logic [35:0]  interp0_s09;
  logic [35:0]  interp1_s09;
  logic [35:0]  refine0_s13;
  logic [35:0]  refine1_s13;

  cfa_raw_buffer u_raw_buffer (
    .clk         (clk_pipe),
    .clk_free    (clk_pix),
    .rst_n       (rst_n),
    .mem_en      (pipe_en),
    .pos_s01     (pos_s01),
    .pix_s01     (pix_s01),
    .sel_load    (fe_sel_load),
    .sel         (fe_sel),
    .dirstr0_s06 (dirstr0_s06),
    .dirstr1_s06 (dirstr1_s06),
    .raw_win     (raw_win),
    .class0_s14  (class0_s14),
    .class1_s14  (class1_s14),
    .dirstr0_s15 (dirstr0_s15),
    .dirstr1_s15 (dirstr1_s15)
  );

  cfa_gradient u_gradient (
    .clk         (clk_pipe),
    .raw_win     (raw_win),
    .dirstr0_s06 (dirstr0_s06),
    .dirstr1_s06 (dirstr1_s06)
  );

  cfa_interpolate u_interpolate (
    .clk         (clk_pipe),
    .raw_win     (raw_win),
    .row_odd_s03 (fe_odd_s03),
    .col         (fe_col_s03),
    .dirstr0_s06 (dirstr0_s06),
    .dirstr1_s06 (dirstr1_s06),
    .rgb0_s09    (interp0_s09),
    .rgb1_s09    (interp1_s09)
  );

  cfa_refine u_refine (
    .clk         (clk_refine),
    .col         (fe_col_s09),
    .row_odd_s09 (fe_odd_s09),
    .first_s09   (fe_first_s09),
    .last_s09    (fe_last_s09),
    .rgb0_s09    (interp0_s09),
    .rgb1_s09    (interp1_s09),
    .rgb0_s13    (refine0_s13),
    .rgb1_s13    (refine1_s13)
  );

  // Refinement bypass
  logic [71:0] skip_refine_s10;
  logic [71:0] skip_refine_s11;
  logic [71:0] skip_refine_s12;
  logic [71:0] skip_refine_s13;

  always_ff @(posedge clk_pipe) begin
    skip_refine_s10 <= {interp1_s09, interp0_s09};
    skip_refine_s11 <= skip_refine_s10;
    skip_refine_s12 <= skip_refine_s11;
    skip_refine_s13 <= skip_refine_s12;
  end

  // One bypass select per colour, 24 multiplexer bits each
  logic [71:0] live_s13;

  for (genvar c = 0; c < 3; c++) begin : g_refine_mux
    (* keep *) logic fe_bypass_s13;

    always_ff @(posedge clk_pix)
      fe_bypass_s13 <= fe_bypass_s12;

    assign live_s13[c * 12 +: 12] = fe_bypass_s13 ? skip_refine_s13[c * 12 +: 12] : refine0_s13[c * 12 +: 12];
    assign live_s13[36 + c * 12 +: 12] = fe_bypass_s13 ? skip_refine_s13[36 + c * 12 +: 12] : refine1_s13[c * 12 +: 12];
  end

  // BACK-END PAIR FLAGS
  logic [7:0] pos_s13;
  logic       kill_hit [14:23];
  logic       be_valid_s14;
  logic       be_sof_s14;
  logic       be_eol_s14;
  logic       be_bypass_s14;
  logic [2:0] be_tag_s14;

  assign pos_s13 = pos_s01 - 8'd12;

  always_ff @(posedge clk_pix) begin
    if (!rst_n)
      be_valid_s14 <= 1'b0;
    else
      be_valid_s14 <= be_row && pos_s13 >= be_first && pos_s13 <= be_last && !(kill_all || (kill_one && kill_tag == be_tag));
    be_sof_s14 <= be_top && pos_s13 == be_first;
    be_eol_s14 <= pos_s13 == be_last;
    be_bypass_s14 <= be_bypass;
    be_tag_s14 <= be_tag;
  end

  logic       be_valid_s15;
  logic       be_valid_s16;
  logic       be_valid_s17;
  logic       be_valid_s18;
  logic       be_valid_s19;
  logic       be_valid_s20;
  logic       be_valid_s21;
  logic       be_valid_s22;
  logic       be_valid_s23;
  logic       be_sof_s15;
  logic       be_sof_s16;
  logic       be_sof_s17;
  logic       be_sof_s18;
  logic       be_sof_s19;
  logic       be_sof_s20;
  logic       be_sof_s21;
  logic       be_sof_s22;
  logic       be_sof_s23;
  logic       be_eol_s15;
  logic       be_eol_s16;
  logic       be_eol_s17;
  logic       be_eol_s18;
  logic       be_eol_s19;
  logic       be_eol_s20;
  logic       be_eol_s21;
  logic       be_eol_s22;
  logic       be_eol_s23;
  logic       be_bypass_s15;
  logic       be_bypass_s16;
  logic       be_bypass_s17;
  logic       be_bypass_s18;
  logic       be_bypass_s19;
  logic       be_bypass_s20;
  logic       be_bypass_s21;
  logic       be_bypass_s22;
  logic [2:0] be_tag_s15;
  logic [2:0] be_tag_s16;
  logic [2:0] be_tag_s17;
  logic [2:0] be_tag_s18;
  logic [2:0] be_tag_s19;
  logic [2:0] be_tag_s20;
  logic [2:0] be_tag_s21;
  logic [2:0] be_tag_s22;
  logic [2:0] be_tag_s23;

  // Dropped rows are cleared by frame tag wherever they are in the back end.
  assign kill_hit[14] = kill_all || (kill_one && kill_tag == be_tag_s14);
  assign kill_hit[15] = kill_all || (kill_one && kill_tag == be_tag_s15);
  assign kill_hit[16] = kill_all || (kill_one && kill_tag == be_tag_s16);
  assign kill_hit[17] = kill_all || (kill_one && kill_tag == be_tag_s17);
  assign kill_hit[18] = kill_all || (kill_one && kill_tag == be_tag_s18);
  assign kill_hit[19] = kill_all || (kill_one && kill_tag == be_tag_s19);
  assign kill_hit[20] = kill_all || (kill_one && kill_tag == be_tag_s20);
  assign kill_hit[21] = kill_all || (kill_one && kill_tag == be_tag_s21);
  assign kill_hit[22] = kill_all || (kill_one && kill_tag == be_tag_s22);
  assign kill_hit[23] = kill_all || (kill_one && kill_tag == be_tag_s23);

  always_ff @(posedge clk_pix) begin
    if (!rst_n) begin
      be_valid_s15 <= 1'b0;
      be_valid_s16 <= 1'b0;
      be_valid_s17 <= 1'b0;
      be_valid_s18 <= 1'b0;
      be_valid_s19 <= 1'b0;
      be_valid_s20 <= 1'b0;
      be_valid_s21 <= 1'b0;
      be_valid_s22 <= 1'b0;
      be_valid_s23 <= 1'b0;
    end else begin
      be_valid_s15 <= be_valid_s14 && !kill_hit[14];
      be_valid_s16 <= be_valid_s15 && !kill_hit[15];
      be_valid_s17 <= be_valid_s16 && !kill_hit[16];
      be_valid_s18 <= be_valid_s17 && !kill_hit[17];
      be_valid_s19 <= be_valid_s18 && !kill_hit[18];
      be_valid_s20 <= be_valid_s19 && !kill_hit[19];
      be_valid_s21 <= be_valid_s20 && !kill_hit[20];
      be_valid_s22 <= be_valid_s21 && !kill_hit[21];
      be_valid_s23 <= be_valid_s22 && !kill_hit[22];
    end
  end

  always_ff @(posedge clk_pix) begin
    be_sof_s15 <= be_sof_s14;
    be_sof_s16 <= be_sof_s15;
    be_sof_s17 <= be_sof_s16;
    be_sof_s18 <= be_sof_s17;
    be_sof_s19 <= be_sof_s18;
    be_sof_s20 <= be_sof_s19;
    be_sof_s21 <= be_sof_s20;
    be_sof_s22 <= be_sof_s21;
    be_sof_s23 <= be_sof_s22;
    be_eol_s15 <= be_eol_s14;
    be_eol_s16 <= be_eol_s15;
    be_eol_s17 <= be_eol_s16;
    be_eol_s18 <= be_eol_s17;
    be_eol_s19 <= be_eol_s18;
    be_eol_s20 <= be_eol_s19;
    be_eol_s21 <= be_eol_s20;
    be_eol_s22 <= be_eol_s21;
    be_eol_s23 <= be_eol_s22;
    be_bypass_s15 <= be_bypass_s14;
    be_bypass_s16 <= be_bypass_s15;
    be_bypass_s17 <= be_bypass_s16;
    be_bypass_s18 <= be_bypass_s17;
    be_bypass_s19 <= be_bypass_s18;
    be_bypass_s20 <= be_bypass_s19;
    be_bypass_s21 <= be_bypass_s20;
    be_bypass_s22 <= be_bypass_s21;
    be_tag_s15 <= be_tag_s14;
    be_tag_s16 <= be_tag_s15;
    be_tag_s17 <= be_tag_s16;
    be_tag_s18 <= be_tag_s17;
    be_tag_s19 <= be_tag_s18;
    be_tag_s20 <= be_tag_s19;
    be_tag_s21 <= be_tag_s20;
    be_tag_s22 <= be_tag_s21;
    be_tag_s23 <= be_tag_s22;
  end

  assign be_use_s15 = be_valid_s15 && !be_bypass_s15;
  assign be_use_s16 = be_valid_s16 && !be_bypass_s16;
  assign be_use_s17 = be_valid_s17 && !be_bypass_s17;
  assign be_use_s18 = be_valid_s18 && !be_bypass_s18;
  assign be_use_s19 = be_valid_s19 && !be_bypass_s19;
  assign be_use_s20 = be_valid_s20 && !be_bypass_s20;
  assign be_use_s21 = be_valid_s21 && !be_bypass_s21;
  assign be_use_s22 = be_valid_s22 && !be_bypass_s22;

  // RGB BUFFER AND BACK END
  logic [1079:0] rgb_win;
  logic [71:0]   rgb_centre_s13;
  logic [71:0]   rgb_centre_s15;
  logic [107:0]  taps0_s20;
  logic [107:0]  taps1_s20;
  logic [OW-1:0] off_r0_s20;
  logic [OW-1:0] off_b0_s20;
  logic [OW-1:0] off_r1_s20;
  logic [OW-1:0] off_b1_s20;
  logic          trans0_s20;
  logic          trans1_s20;
  logic [35:0]   cac0_s23;
  logic [35:0]   cac1_s23;

  cfa_rgb_buffer u_rgb_buffer (
    .clk         (clk_pipe),
    .clk_free    (clk_pix),
    .rst_n       (rst_n),
    .mem_en      (pipe_en),
    .pos_s01     (pos_s01),
    .live_s13    (live_s13),
    .sel_load    (be_sel_load),
    .sel         (be_sel),
    .rgb_win     (rgb_win),
    .centre_s13  (rgb_centre_s13),
    .centre_s15  (rgb_centre_s15)
  );

  cfa_cac_estimate #(
    .CAC_CANDIDATES (CAC_CANDIDATES)
  ) u_cac_estimate (
    .clk         (clk_cac),
    .clk_pipe    (clk_pipe),
    .rgb_win     (rgb_win),
    .centre_s13  (rgb_centre_s13),
    .centre_s15  (rgb_centre_s15),
    .class0_s14  (class0_s14),
    .class1_s14  (class1_s14),
    .dirstr0_s15 (dirstr0_s15),
    .dirstr1_s15 (dirstr1_s15),
    .taps0_s20   (taps0_s20),
    .taps1_s20   (taps1_s20),
    .off_r0_s20  (off_r0_s20),
    .off_b0_s20  (off_b0_s20),
    .off_r1_s20  (off_r1_s20),
    .off_b1_s20  (off_b1_s20),
    .trans0_s20  (trans0_s20),
    .trans1_s20  (trans1_s20)
  );

  cfa_resample #(
    .CAC_CANDIDATES (CAC_CANDIDATES)
  ) u_resample (
    .clk        (clk_cac),
    .taps0_s20  (taps0_s20),
    .taps1_s20  (taps1_s20),
    .off_r0_s20 (off_r0_s20),
    .off_b0_s20 (off_b0_s20),
    .off_r1_s20 (off_r1_s20),
    .off_b1_s20 (off_b1_s20),
    .trans0_s20 (trans0_s20),
    .trans1_s20 (trans1_s20),
    .rgb0_s23   (cac0_s23),
    .rgb1_s23   (cac1_s23)
  );

  // CAC bypass, from the window's centre pair
  logic [71:0] skip_cac_s16;
  logic [71:0] skip_cac_s17;
  logic [71:0] skip_cac_s18;
  logic [71:0] skip_cac_s19;
  logic [71:0] skip_cac_s20;
  logic [71:0] skip_cac_s21;
  logic [71:0] skip_cac_s22;
  logic [71:0] skip_cac_s23;

  always_ff @(posedge clk_pipe) begin
    skip_cac_s16 <= rgb_centre_s15;
    skip_cac_s17 <= skip_cac_s16;
    skip_cac_s18 <= skip_cac_s17;
    skip_cac_s19 <= skip_cac_s18;
    skip_cac_s20 <= skip_cac_s19;
    skip_cac_s21 <= skip_cac_s20;
    skip_cac_s22 <= skip_cac_s21;
    skip_cac_s23 <= skip_cac_s22;
  end

  // OUTPUT PORT
  logic out_valid;

  assign out_valid = rst_n && be_valid_s23 && !kill_hit[23];

  always_ff @(posedge clk_pix) begin
    pix_out_valid <= out_valid;
    pix_out_sof <= out_valid && be_sof_s23;
    pix_out_eol <= out_valid && be_eol_s23;
  end

  // Valid and bypass copies per colour, so that each drives 24 data bits
  for (genvar c = 0; c < 3; c++) begin : g_out_mux
    (* keep *) logic valid_s23;
    (* keep *) logic bypass_s23;
    logic            enable;

    always_ff @(posedge clk_pix) begin
      if (!rst_n)
        valid_s23 <= 1'b0;
      else
        valid_s23 <= be_valid_s22 && !kill_hit[22];
      bypass_s23 <= be_bypass_s22;
    end

    assign enable = rst_n && valid_s23 && !kill_hit[23];

    always_ff @(posedge clk_pipe) begin
      if (!enable) begin
        pix_out_data0[c * 12 +: 12] <= 12'd0;
        pix_out_data1[c * 12 +: 12] <= 12'd0;
      end else if (bypass_s23) begin
        pix_out_data0[c * 12 +: 12] <= skip_cac_s23[c * 12 +: 12];
        pix_out_data1[c * 12 +: 12] <= skip_cac_s23[36 + c * 12 +: 12];
      end else begin
        pix_out_data0[c * 12 +: 12] <= cac0_s23[c * 12 +: 12];
        pix_out_data1[c * 12 +: 12] <= cac1_s23[c * 12 +: 12];
      end
    end
  end

endmodule
