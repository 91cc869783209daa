// Direction class and strength of both pixels of a pair from the raw 5x5 window.
module cfa_gradient (
  input  logic         clk,
  input  logic [359:0] raw_win,
  output logic [7:0]   dirstr0_s06,
  output logic [7:0]   dirstr1_s06
);

  // WINDOW ACCESS
  function automatic logic [11:0] pixel(input logic [359:0] win, input int row, input int column);
    pixel = win[(row * 6 + column) * 12 +: 12];
  endfunction

  function automatic logic signed [12:0] step(input logic [11:0] near_a, input logic [11:0] near_b);
    step = $signed({1'b0, near_a}) - $signed({1'b0, near_b});
  endfunction

  function automatic logic [12:0] pair_sum(input logic [11:0] far_a, input logic [11:0] far_b);
    pair_sum = 13'(far_a) + 13'(far_b);
  endfunction

  function automatic logic [12:0] step_size(input logic signed [12:0] step_value);
    step_size = step_value[12] ? 13'(-step_value) : 13'(step_value);
  endfunction

  function automatic logic [13:0] gradient(input logic [12:0] step_abs, input logic signed [14:0] curve_value);
    logic [13:0] curve_abs;
    curve_abs = curve_value[14] ? 14'(-curve_value) : 14'(curve_value);
    gradient = 14'(step_abs) + curve_abs;
  endfunction

  function automatic logic [5:0] strength(input logic [13:0] high, input logic [13:0] low);
    logic [8:0] scaled;
    scaled = 9'((high - low) >> 5);
    strength = scaled > 9'd63 ? 6'd63 : scaled[5:0];
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    localparam int X = 2 + lane;

    logic signed [12:0] step_s03 [4];
    logic [12:0]        far_s03 [4];     // sum of the two outer pixels of each curvature
    logic [11:0]        centre_s03;
    logic [12:0]        step_abs_s04 [4];
    logic signed [14:0] curve_s04 [4];
    logic [13:0] gh_s05;
    logic [13:0] gv_s05;
    logic [13:0] gd_s05;
    logic [13:0] ga_s05;
    logic [7:0]  dirstr_s06;

    // STEPS AND OUTER SUMS
    always_ff @(posedge clk) begin
      step_s03[0] <= step(pixel(raw_win, 2, X - 1), pixel(raw_win, 2, X + 1));
      step_s03[1] <= step(pixel(raw_win, 1, X), pixel(raw_win, 3, X));
      step_s03[2] <= step(pixel(raw_win, 1, X - 1), pixel(raw_win, 3, X + 1));
      step_s03[3] <= step(pixel(raw_win, 1, X + 1), pixel(raw_win, 3, X - 1));
      far_s03[0] <= pair_sum(pixel(raw_win, 2, X - 2), pixel(raw_win, 2, X + 2));
      far_s03[1] <= pair_sum(pixel(raw_win, 0, X), pixel(raw_win, 4, X));
      far_s03[2] <= pair_sum(pixel(raw_win, 0, X - 2), pixel(raw_win, 4, X + 2));
      far_s03[3] <= pair_sum(pixel(raw_win, 0, X + 2), pixel(raw_win, 4, X - 2));
      centre_s03 <= pixel(raw_win, 2, X);
    end

    // STEP SIZES AND CURVATURES
    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        step_abs_s04[k] <= step_size(step_s03[k]);
        curve_s04[k] <= $signed({2'b00, centre_s03, 1'b0}) - $signed({2'b00, far_s03[k]});
      end
    end

    // GRADIENTS
    always_ff @(posedge clk) begin
      gh_s05 <= gradient(step_abs_s04[0], curve_s04[0]);
      gv_s05 <= gradient(step_abs_s04[1], curve_s04[1]);
      gd_s05 <= gradient(step_abs_s04[2], curve_s04[2]);
      ga_s05 <= gradient(step_abs_s04[3], curve_s04[3]);
    end

    // CLASS, EARLIER ON A TIE
    // Across the smooth direction gopp - gmin is gv - gh or gh - gv for classes 0 and 1,
    // and ga - gd or gd - ga for classes 2 and 3.
    always_ff @(posedge clk) begin
      if (gh_s05 <= gv_s05 && gh_s05 <= gd_s05 && gh_s05 <= ga_s05)
        dirstr_s06 <= {2'd0, strength(gv_s05, gh_s05)};
      else if (gv_s05 <= gd_s05 && gv_s05 <= ga_s05)
        dirstr_s06 <= {2'd1, strength(gh_s05, gv_s05)};
      else if (gd_s05 <= ga_s05)
        dirstr_s06 <= {2'd2, strength(ga_s05, gd_s05)};
      else
        dirstr_s06 <= {2'd3, strength(gd_s05, ga_s05)};
    end
  end

  assign dirstr0_s06 = g_lane[0].dirstr_s06;
  assign dirstr1_s06 = g_lane[1].dirstr_s06;

endmodule
