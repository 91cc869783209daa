// Green by direction, red and blue by colour differences, for both pixels of a pair.
module cfa_interpolate (
  input  logic         clk,
  input  logic [359:0] raw_win,
  input  logic         row_odd_s03,
  input  logic [7:0]   col,
  input  logic [7:0]   dirstr0_s06,
  input  logic [7:0]   dirstr1_s06,
  output logic [35:0]  rgb0_s09,
  output logic [35:0]  rgb1_s09
);

  // WINDOW ACCESS
  function automatic logic [11:0] pixel(input logic [359:0] win, input int row, input int column);
    pixel = win[(row * 6 + column) * 12 +: 12];
  endfunction

  function automatic logic [12:0] pair_sum(input logic [359:0] win, input int row_a, input int column_a, input int row_b, input int column_b);
    pair_sum = 13'(pixel(win, row_a, column_a)) + 13'(pixel(win, row_b, column_b));
  endfunction

  function automatic logic signed [16:0] wide(input logic [12:0] value);
    wide = $signed({4'b0000, value});
  endfunction

  function automatic logic [11:0] sat(input logic signed [17:0] value);
    if (value < 0)
      sat = 12'd0;
    else if (value > 18'sd4095)
      sat = 12'd4095;
    else
      sat = value[11:0];
  endfunction

  // COLOURS OF THE ROW
  logic [1:0] colour_even;
  logic [1:0] colour_odd;
  logic       row_has_red;

  assign colour_even = row_odd_s03 ? col[5:4] : col[1:0];
  assign colour_odd = row_odd_s03 ? col[7:6] : col[3:2];
  assign row_has_red = colour_even == 2'd0 || colour_odd == 2'd0;

  logic y_red_s04;
  logic y_red_s05;
  logic y_red_s06;
  logic y_red_s07;
  logic y_red_s08;

  always_ff @(posedge clk) begin
    y_red_s04 <= row_has_red;
    y_red_s05 <= y_red_s04;
    y_red_s06 <= y_red_s05;
    y_red_s07 <= y_red_s06;
    y_red_s08 <= y_red_s07;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    localparam int X = 2 + lane;

    logic [1:0]         colour;
    logic               green;
    logic signed [16:0] ex_site;
    logic [7:0]         dirstr;
    logic [4:0]         weight;
    logic signed [12:0] deviation;
    logic [11:0]        mean;

    logic [12:0]        h_near_s03;
    logic [12:0]        h_far_s03;
    logic [12:0]        v_near_s03;
    logic [12:0]        v_far_s03;
    logic [12:0]        ex_near_s03 [2];  // rows y - 1 and y + 1
    logic [12:0]        ex_far_s03 [2];
    logic [11:0]        centre_s03;

    logic signed [15:0] gh_sum_s04;
    logic signed [15:0] gv_sum_s04;
    logic signed [16:0] ex_sum_s04;
    logic [11:0]        centre_s04;
    logic               green_s04;

    logic [11:0]        gh_s05;
    logic [11:0]        gv_s05;
    logic signed [16:0] ex_sum_s05;
    logic [11:0]        centre_s05;
    (* keep *) logic    green_gm_s05;      // one copy per 12- or 13-bit multiplexer
    (* keep *) logic    green_h_s05;
    (* keep *) logic    green_v_s05;
    (* keep *) logic    green_y_s05;

    logic [11:0]        gm_s06;
    logic signed [12:0] diff_h_s06;
    logic signed [12:0] diff_v_s06;
    logic [11:0]        y_s06;
    logic signed [16:0] ex_sum_s06;

    logic signed [16:0] product_s07;
    logic [11:0]        gm_s07;
    logic [11:0]        y_s07;
    logic signed [16:0] ex_sum_s07;

    logic [11:0]        g_s08;
    logic [11:0]        y_s08;
    logic signed [16:0] ex_sum_s08;

    logic [11:0]        x_value;
    logic [35:0]        rgb_s09;

    // SITE
    assign colour = lane == 0 ? colour_even : colour_odd;
    assign green = colour == 2'd1 || colour == 2'd2;

    // PAIR SUMS
    always_ff @(posedge clk) begin
      h_near_s03 <= pair_sum(raw_win, 2, X - 1, 2, X + 1);
      h_far_s03 <= pair_sum(raw_win, 2, X - 2, 2, X + 2);
      v_near_s03 <= pair_sum(raw_win, 1, X, 3, X);
      v_far_s03 <= pair_sum(raw_win, 0, X, 4, X);
      ex_near_s03[0] <= pair_sum(raw_win, 1, X - 1, 1, X + 1);
      ex_near_s03[1] <= pair_sum(raw_win, 3, X - 1, 3, X + 1);
      ex_far_s03[0] <= pair_sum(raw_win, 1, X - 2, 1, X + 2);
      ex_far_s03[1] <= pair_sum(raw_win, 3, X - 2, 3, X + 2);
      centre_s03 <= pixel(raw_win, 2, X);
    end

    // Four times C - G at the C sites of rows y - 1 and y + 1 together, by the horizontal
    // Laplacian. These rows hold X at column x exactly when the centre is green.
    assign ex_site = 17'sd2 * wide(v_near_s03) + wide(ex_far_s03[0]) + wide(ex_far_s03[1]) - 17'sd2 * wide(ex_near_s03[0]) - 17'sd2 * wide(ex_near_s03[1]);

    // DIRECTIONAL SUMS
    always_ff @(posedge clk) begin
      gh_sum_s04 <= 16'(17'sd2 * wide(h_near_s03) + 17'sd2 * wide(13'(centre_s03)) - wide(h_far_s03));
      gv_sum_s04 <= 16'(17'sd2 * wide(v_near_s03) + 17'sd2 * wide(13'(centre_s03)) - wide(v_far_s03));
      ex_sum_s04 <= green ? ex_site : -ex_site;
      centre_s04 <= centre_s03;
      green_s04 <= green;
    end

    // DIRECTIONAL GREENS
    always_ff @(posedge clk) begin
      gh_s05 <= sat((18'(gh_sum_s04) + 18'sd2) >>> 2);
      gv_s05 <= sat((18'(gv_sum_s04) + 18'sd2) >>> 2);
      ex_sum_s05 <= ex_sum_s04;
      centre_s05 <= centre_s04;
      green_gm_s05 <= green_s04;
      green_h_s05 <= green_s04;
      green_v_s05 <= green_s04;
      green_y_s05 <= green_s04;
    end

    // MEAN GREEN AND DEVIATIONS
    assign mean = 12'((13'(gh_s05) + 13'(gv_s05) + 13'd1) >> 1);

    // A green centre keeps its own value in gm with zero deviations, so the blend
    // below returns it unchanged. At a green centre Y is Gh, as 4G + E_Y(y) equals the Gh sum.
    always_ff @(posedge clk) begin
      gm_s06 <= green_gm_s05 ? centre_s05 : mean;
      diff_h_s06 <= green_h_s05 ? 13'sd0 : $signed({1'b0, gh_s05}) - $signed({1'b0, mean});
      diff_v_s06 <= green_v_s05 ? 13'sd0 : $signed({1'b0, gv_s05}) - $signed({1'b0, mean});
      y_s06 <= green_y_s05 ? gh_s05 : centre_s05;
      ex_sum_s06 <= ex_sum_s05;
    end

    // WEIGHTED DEVIATION
    // G is formed as Gm + rnd(w (Gd - Gm), 4), which rounds exactly like the blend
    // because 16 Gm is a multiple of 16.
    assign dirstr = lane == 0 ? dirstr0_s06 : dirstr1_s06;
    assign weight = 5'((7'(dirstr[5:0]) + 7'd1) >> 2);
    assign deviation = dirstr[7:6] == 2'd0 ? diff_h_s06 : dirstr[7:6] == 2'd1 ? diff_v_s06 : 13'sd0;

    always_ff @(posedge clk) begin
      product_s07 <= $signed({1'b0, weight}) * deviation;
      gm_s07 <= gm_s06;
      y_s07 <= y_s06;
      ex_sum_s07 <= ex_sum_s06;
    end

    // GREEN
    always_ff @(posedge clk) begin
      g_s08 <= 12'($signed({1'b0, gm_s07}) + ((product_s07 + 17'sd8) >>> 4));
      y_s08 <= y_s07;
      ex_sum_s08 <= ex_sum_s07;
    end

    // OTHER COLOUR OF THE ADJACENT ROWS
    assign x_value = sat((18'sd8 * $signed({6'd0, g_s08}) + 18'(ex_sum_s08) + 18'sd4) >>> 3);

    always_ff @(posedge clk) begin
      if (y_red_s08)
        rgb_s09 <= {x_value, g_s08, y_s08};
      else
        rgb_s09 <= {y_s08, g_s08, x_value};
    end
  end

  assign rgb0_s09 = g_lane[0].rgb_s09;
  assign rgb1_s09 = g_lane[1].rgb_s09;

endmodule
