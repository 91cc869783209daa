// Raw line buffer in two SRAMs, the mirrored 5x5 raw window, and the direction rows kept for the back end.
module cfa_raw_buffer (
  input  logic         clk,          // pipeline clock, gated
  input  logic         clk_free,
  input  logic         rst_n,
  input  logic         mem_en,
  input  logic [7:0]   pos_s01,
  input  logic [23:0]  pix_s01,      // {lane 1, lane 0}
  input  logic         sel_load,
  input  logic [5:0]   sel,
  input  logic [7:0]   dirstr0_s06,
  input  logic [7:0]   dirstr1_s06,
  output logic [359:0] raw_win,      // mirrored window of pair p, ahead of the s03 registers
  output logic [9:0]   class0_s14,   // five copies of the class of lane 0
  output logic [9:0]   class1_s14,
  output logic [7:0]   dirstr0_s15,
  output logic [7:0]   dirstr1_s15
);

  // Word a holds stripe columns 8a to 8a+7, 32 bits a pixel: [11:0] row A, [23:12] row B, [31:24] direction.
  // u_raw_mem0 keeps rows s-4 and s-3, u_raw_mem1 rows s-2 and s-1. The direction field of word a
  // belongs to column group a-3 (modulo 64), so that it can be written and read in step with the raw rows.

  // SRAM SCHEDULE
  // Word a is read in slot cycle 4a-1 and written in 4a+4, both set up one cycle ahead.
  logic       mem_ce;
  logic       mem_we;
  logic [5:0] mem_addr;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= 6'd0;
    end else begin
      mem_ce <= mem_en && pos_s01[0] != pos_s01[1];
      mem_we <= pos_s01[1:0] == 2'd2;
      mem_addr <= pos_s01[1:0] == 2'd1 ? pos_s01[7:2] + 6'd1 : pos_s01[7:2];
    end
  end

  logic [255:0] mem0_rdata;
  logic [255:0] mem1_rdata;
  logic [255:0] mem0_wdata;
  logic [255:0] mem1_wdata;

  cfa_sram_64x256 u_raw_mem0 (
    .clk   (clk_free),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem0_wdata),
    .rdata (mem0_rdata)
  );

  cfa_sram_64x256 u_raw_mem1 (
    .clk   (clk_free),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem1_wdata),
    .rdata (mem1_rdata)
  );

  // PAIR SELECTS
  logic [1:0] dir_lane;

  always_ff @(posedge clk_free)
    dir_lane <= pos_s01[1:0];

  // ROWS
  // Row k of a pair: 0 to 3 are slot rows s-4 to s-1 from the SRAMs, 4 is the live row.
  logic [23:0] row_s01 [5];
  logic [23:0] row_s02 [5];
  logic [23:0] row_s03 [5];
  logic [23:0] row_s04 [5];

  function automatic logic [23:0] word_pair(input logic [255:0] word, input int field, input logic [1:0] lane);
    word_pair = {word[(lane * 64) + 32 + field * 12 +: 12], word[(lane * 64) + field * 12 +: 12]};
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_read
    (* keep *) logic [1:0] lane_s00;

    always_ff @(posedge clk_free)
      lane_s00 <= pos_s01[1:0] + 2'd2;

    always_ff @(posedge clk)
      row_s01[k] <= word_pair(k < 2 ? mem0_rdata : mem1_rdata, k % 2, lane_s00);
  end

  assign row_s01[4] = pix_s01;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      row_s02[k] <= row_s01[k];
      row_s03[k] <= row_s02[k];
      row_s04[k] <= row_s03[k];
    end
  end

  // WINDOW SELECTS
  for (genvar o = 0; o < 3; o++) begin : g_row_sel_dup
    (* keep *) logic [5:0] row_sel_s02;

    always_ff @(posedge clk_free) begin
      if (!rst_n)
        row_sel_s02 <= 6'd0;
      else if (sel_load)
        row_sel_s02 <= sel;
    end
  end

  // Columns are mirrored at the stripe's edges, pairs 0 and 255
  for (genvar r = 0; r < 5; r++) begin : g_col_sel_dup
    (* keep *) logic first_s02;
    (* keep *) logic last_s02;

    always_ff @(posedge clk_free) begin
      first_s02 <= pos_s01 == 8'd0;
      last_s02 <= pos_s01 == 8'd255;
    end
  end

  // WINDOW
  // Offset 0 is pair p-1, 1 is pair p and 2 is pair p+1, which has just reached s01.
  logic [23:0] source [5][3];
  logic [23:0] pick [5][3];

  for (genvar k = 0; k < 5; k++) begin : g_source
    assign source[k][0] = row_s03[k];
    assign source[k][1] = row_s02[k];
    assign source[k][2] = row_s01[k];
  end

  for (genvar o = 0; o < 3; o++) begin : g_pick
    logic [5:0] sel_q;

    assign sel_q = g_row_sel_dup[o].row_sel_s02;
    assign pick[0][o] = sel_q[0] ? source[4][o] : sel_q[1] ? source[2][o] : source[0][o];
    assign pick[1][o] = sel_q[2] ? source[3][o] : source[1][o];
    assign pick[2][o] = source[2][o];
    assign pick[3][o] = sel_q[3] ? source[1][o] : source[3][o];
    assign pick[4][o] = sel_q[4] ? source[0][o] : sel_q[5] ? source[2][o] : source[4][o];
  end

  for (genvar r = 0; r < 5; r++) begin : g_window
    logic first_q;
    logic last_q;

    assign first_q = g_col_sel_dup[r].first_s02;
    assign last_q = g_col_sel_dup[r].last_s02;

    assign raw_win[(r * 6 + 0) * 12 +: 12] = first_q ? pick[r][2][11:0] : pick[r][0][11:0];
    assign raw_win[(r * 6 + 1) * 12 +: 12] = first_q ? pick[r][1][23:12] : pick[r][0][23:12];
    assign raw_win[(r * 6 + 2) * 12 +: 12] = pick[r][1][11:0];
    assign raw_win[(r * 6 + 3) * 12 +: 12] = pick[r][1][23:12];
    assign raw_win[(r * 6 + 4) * 12 +: 12] = last_q ? pick[r][1][11:0] : pick[r][2][11:0];
    assign raw_win[(r * 6 + 5) * 12 +: 12] = last_q ? pick[r][0][23:12] : pick[r][2][23:12];
  end

  // DIRECTION ROWS
  // The front end's bytes wait until their column group's word is written, twelve cycles on.
  logic [15:0] dir_s07;
  logic [15:0] dir_s08;
  logic [15:0] dir_s09;
  logic [15:0] dir_s10;
  logic [15:0] dir_s11;
  logic [15:0] dir_s12;
  logic [15:0] dir_s13;
  logic [15:0] dir_s14;
  logic [15:0] dir_s15;
  logic [15:0] dir_s16;

  always_ff @(posedge clk) begin
    dir_s07 <= {dirstr1_s06, dirstr0_s06};
    dir_s08 <= dir_s07;
    dir_s09 <= dir_s08;
    dir_s10 <= dir_s09;
    dir_s11 <= dir_s10;
    dir_s12 <= dir_s11;
    dir_s13 <= dir_s12;
    dir_s14 <= dir_s13;
    dir_s15 <= dir_s14;
    dir_s16 <= dir_s15;
  end

  // Direction fields of the word just read: row s-2 goes to the back end, row s-1 moves to u_raw_mem0.
  logic [63:0] dir_hold0;
  logic [63:0] dir_hold1;

  for (genvar i = 0; i < 8; i++) begin : g_dir_hold
    (* keep *) logic hold_load;

    always_ff @(posedge clk_free)
      hold_load <= pos_s01[1:0] == 2'd3;

    always_ff @(posedge clk) begin
      if (hold_load) begin
        dir_hold0[i * 8 +: 8] <= mem0_rdata[i * 32 + 24 +: 8];
        dir_hold1[i * 8 +: 8] <= mem1_rdata[i * 32 + 24 +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    dirstr0_s15 <= dir_hold0[dir_lane * 16 +: 8];
    dirstr1_s15 <= dir_hold0[dir_lane * 16 + 8 +: 8];
  end

  // The CAC selects its taps by class a cycle ahead of the other direction bits. After the
  // last pair of a word the next class comes straight from the SRAM, because dir_hold0
  // only takes that word at the end of the same cycle.
  logic [15:0] dir_next;  // {lane 1, lane 0}

  assign dir_next = dir_lane == 2'd3 ? {mem0_rdata[56 +: 8], mem0_rdata[24 +: 8]} : dir_hold0[(dir_lane + 2'd1) * 16 +: 16];

  // Each copy drives 24 bits of tap multiplexers.
  for (genvar c = 0; c < 5; c++) begin : g_class_dup
    (* keep *) logic [1:0] class_lane0_s14;
    (* keep *) logic [1:0] class_lane1_s14;

    always_ff @(posedge clk) begin
      class_lane0_s14 <= dir_next[7:6];
      class_lane1_s14 <= dir_next[15:14];
    end

    assign class0_s14[c * 2 +: 2] = class_lane0_s14;
    assign class1_s14[c * 2 +: 2] = class_lane1_s14;
  end

  // WRITE DATA
  // Pair j of the word is at stage s04-j for the raw rows and s16-j for the direction bytes.
  logic [23:0] write_row [4][5];
  logic [15:0] write_dir [4];

  for (genvar k = 0; k < 5; k++) begin : g_write_row
    assign write_row[0][k] = row_s04[k];
    assign write_row[1][k] = row_s03[k];
    assign write_row[2][k] = row_s02[k];
    assign write_row[3][k] = row_s01[k];
  end

  assign write_dir[0] = dir_s16;
  assign write_dir[1] = dir_s15;
  assign write_dir[2] = dir_s14;
  assign write_dir[3] = dir_s13;

  for (genvar i = 0; i < 8; i++) begin : g_write
    localparam int J = i / 2;
    localparam int LANE = i % 2;

    assign mem0_wdata[i * 32 +: 32] = {dir_hold1[i * 8 +: 8], write_row[J][2][LANE * 12 +: 12], write_row[J][1][LANE * 12 +: 12]};
    assign mem1_wdata[i * 32 +: 32] = {write_dir[J][LANE * 8 +: 8], write_row[J][4][LANE * 12 +: 12], write_row[J][3][LANE * 12 +: 12]};
  end

endmodule
