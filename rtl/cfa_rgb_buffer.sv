// RGB line buffer in five SRAMs and the mirrored 5x5 window of refined pixels for the CAC.
module cfa_rgb_buffer (
  input  logic          clk,          // pipeline clock, gated
  input  logic          clk_free,
  input  logic          rst_n,
  input  logic          mem_en,
  input  logic [7:0]    pos_s01,
  input  logic [71:0]   live_s13,     // {lane 1, lane 0} of the front end's row
  input  logic          sel_load,
  input  logic [5:0]    sel,
  output logic [1079:0] rgb_win,      // mirrored window of pair p, ahead of the s15 registers
  output logic [71:0]   centre_s13,   // {lane 1, lane 0}
  output logic [71:0]   centre_s15
);

  // A pixel takes 160 bits across the five SRAMs, u_rgb_mem<m> holding bits 32m to 32m+31 of it:
  // rows s-6, s-5, s-4 and s-3 at bits 0, 36, 72 and 108, and 16 zero bits on top.
  // Word a holds stripe columns 8a to 8a+7, pixel i at bits 32i to 32i+31 of each word.
  localparam int MEMS = 5;

  // SRAM SCHEDULE
  // Word a is read in slot cycle 4a+11 and written in 4a+16, both set up one cycle ahead.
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
      mem_addr <= pos_s01[1:0] == 2'd1 ? pos_s01[7:2] - 6'd2 : pos_s01[7:2] - 6'd3;
    end
  end

  logic [255:0] mem_rdata [MEMS];
  logic [255:0] mem_wdata [MEMS];

  cfa_sram_64x256 u_rgb_mem0 (
    .clk   (clk_free),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[0]),
    .rdata (mem_rdata[0])
  );

  cfa_sram_64x256 u_rgb_mem1 (
    .clk   (clk_free),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[1]),
    .rdata (mem_rdata[1])
  );

  cfa_sram_64x256 u_rgb_mem2 (
    .clk   (clk_free),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[2]),
    .rdata (mem_rdata[2])
  );

  cfa_sram_64x256 u_rgb_mem3 (
    .clk   (clk_free),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[3]),
    .rdata (mem_rdata[3])
  );

  cfa_sram_64x256 u_rgb_mem4 (
    .clk   (clk_free),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[4]),
    .rdata (mem_rdata[4])
  );

  // Pixels of the word read
  logic [159:0] read_pixel [8];

  for (genvar i = 0; i < 8; i++) begin : g_read_pixel
    for (genvar m = 0; m < MEMS; m++) begin : g_mem
      assign read_pixel[i][m * 32 +: 32] = mem_rdata[m][i * 32 +: 32];
    end
  end

  // ROWS
  // Row k of a pair: 0 to 3 are slot rows s-6 to s-3 from the SRAMs, 4 is the live row.
  logic [71:0] row_s13 [5];
  logic [71:0] row_s14 [5];
  logic [71:0] row_s15 [5];
  logic [71:0] row_s16 [5];

  // One lane select per row and colour, 24 multiplexer bits each
  for (genvar k = 0; k < 4; k++) begin : g_read
    for (genvar c = 0; c < 3; c++) begin : g_colour
      (* keep *) logic [1:0] lane_s12;

      always_ff @(posedge clk_free)
        lane_s12 <= pos_s01[1:0] + 2'd2;

      always_ff @(posedge clk) begin
        row_s13[k][c * 12 +: 12] <= read_pixel[lane_s12 * 2][k * 36 + c * 12 +: 12];
        row_s13[k][36 + c * 12 +: 12] <= read_pixel[lane_s12 * 2 + 1][k * 36 + c * 12 +: 12];
      end
    end
  end

  assign row_s13[4] = live_s13;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      row_s14[k] <= row_s13[k];
      row_s15[k] <= row_s14[k];
      row_s16[k] <= row_s15[k];
    end
  end

  // WINDOW SELECTS
  for (genvar d = 0; d < 9; d++) begin : g_row_sel_dup
    (* keep *) logic [5:0] row_sel_s14;

    always_ff @(posedge clk_free) begin
      if (!rst_n)
        row_sel_s14 <= 6'd0;
      else if (sel_load)
        row_sel_s14 <= sel;
    end
  end

  logic [7:0] pos_s13;

  assign pos_s13 = pos_s01 - 8'd12;

  // Columns are mirrored at the stripe's edges, pairs 0 and 255
  for (genvar d = 0; d < 15; d++) begin : g_col_sel_dup
    (* keep *) logic first_s14;
    (* keep *) logic last_s14;

    always_ff @(posedge clk_free) begin
      first_s14 <= pos_s13 == 8'd0;
      last_s14 <= pos_s13 == 8'd255;
    end
  end

  // WINDOW
  // Offset 0 is pair p-1, 1 is pair p and 2 is pair p+1, which has just left the refinement.
  logic [71:0] source [5][3];
  logic [71:0] pick [5][3];

  for (genvar k = 0; k < 5; k++) begin : g_source
    assign source[k][0] = row_s15[k];
    assign source[k][1] = row_s14[k];
    assign source[k][2] = row_s13[k];
  end

  // Each select copy serves one offset and one colour of both lanes.
  for (genvar o = 0; o < 3; o++) begin : g_pick
    for (genvar c = 0; c < 3; c++) begin : g_colour
      logic [5:0] sel_q;

      assign sel_q = g_row_sel_dup[o * 3 + c].row_sel_s14;

      for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        localparam int B = lane * 36 + c * 12;

        assign pick[0][o][B +: 12] = sel_q[0] ? source[4][o][B +: 12] : sel_q[1] ? source[2][o][B +: 12] : source[0][o][B +: 12];
        assign pick[1][o][B +: 12] = sel_q[2] ? source[3][o][B +: 12] : source[1][o][B +: 12];
        assign pick[2][o][B +: 12] = source[2][o][B +: 12];
        assign pick[3][o][B +: 12] = sel_q[3] ? source[1][o][B +: 12] : source[3][o][B +: 12];
        assign pick[4][o][B +: 12] = sel_q[4] ? source[0][o][B +: 12] : sel_q[5] ? source[2][o][B +: 12] : source[4][o][B +: 12];
      end
    end
  end

  for (genvar r = 0; r < 5; r++) begin : g_window
    for (genvar c = 0; c < 3; c++) begin : g_colour
      localparam int L0 = c * 12;
      localparam int L1 = 36 + c * 12;

      logic first_q;
      logic last_q;

      assign first_q = g_col_sel_dup[r * 3 + c].first_s14;
      assign last_q = g_col_sel_dup[r * 3 + c].last_s14;

      assign rgb_win[(r * 6 + 0) * 36 + L0 +: 12] = first_q ? pick[r][2][L0 +: 12] : pick[r][0][L0 +: 12];
      assign rgb_win[(r * 6 + 1) * 36 + L0 +: 12] = first_q ? pick[r][1][L1 +: 12] : pick[r][0][L1 +: 12];
      assign rgb_win[(r * 6 + 2) * 36 + L0 +: 12] = pick[r][1][L0 +: 12];
      assign rgb_win[(r * 6 + 3) * 36 + L0 +: 12] = pick[r][1][L1 +: 12];
      assign rgb_win[(r * 6 + 4) * 36 + L0 +: 12] = last_q ? pick[r][1][L0 +: 12] : pick[r][2][L0 +: 12];
      assign rgb_win[(r * 6 + 5) * 36 + L0 +: 12] = last_q ? pick[r][0][L1 +: 12] : pick[r][2][L1 +: 12];
    end
  end

  // The centre row is never mirrored, so the centre pair is row 2 as it stands.
  assign centre_s13 = row_s13[2];
  assign centre_s15 = row_s15[2];

  // WRITE DATA
  // Pair j of the word is at stage s16-j; rows move down one place and the live row enters on top.
  logic [71:0] write_row [4][5];

  for (genvar k = 0; k < 5; k++) begin : g_write_row
    assign write_row[0][k] = row_s16[k];
    assign write_row[1][k] = row_s15[k];
    assign write_row[2][k] = row_s14[k];
    assign write_row[3][k] = row_s13[k];
  end

  logic [159:0] write_pixel [8];

  for (genvar i = 0; i < 8; i++) begin : g_write_pixel
    localparam int J = i / 2;
    localparam int LANE = i % 2;

    assign write_pixel[i] = {16'd0, write_row[J][4][LANE * 36 +: 36], write_row[J][3][LANE * 36 +: 36],
                             write_row[J][2][LANE * 36 +: 36], write_row[J][1][LANE * 36 +: 36]};

    for (genvar m = 0; m < MEMS; m++) begin : g_mem
      assign mem_wdata[m][i * 32 +: 32] = write_pixel[i][m * 32 +: 32];
    end
  end

endmodule
