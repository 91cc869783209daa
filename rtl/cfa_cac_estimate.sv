// Sub-pixel offset of red and blue against green across the smooth direction, by least absolute cost.
module cfa_cac_estimate #(
  parameter int CAC_CANDIDATES = 17,
  localparam int OW = $clog2((CAC_CANDIDATES - 1) / 2) + 2
) (
  input  logic          clk,
  input  logic          clk_pipe,     // for s14 and s15, which the CAC enable does not cover
  input  logic [1079:0] rgb_win,      // mirrored window of pair p, ahead of the s15 registers
  input  logic [71:0]   centre_s13,   // {lane 1, lane 0}
  input  logic [71:0]   centre_s15,
  input  logic [9:0]    class0_s14,   // five copies of the class of lane 0
  input  logic [9:0]    class1_s14,
  input  logic [7:0]    dirstr0_s15,
  input  logic [7:0]    dirstr1_s15,
  output logic [107:0]  taps0_s20,
  output logic [107:0]  taps1_s20,
  output logic [OW-1:0] off_r0_s20,
  output logic [OW-1:0] off_b0_s20,
  output logic [OW-1:0] off_r1_s20,
  output logic [OW-1:0] off_b1_s20,
  output logic          trans0_s20,
  output logic          trans1_s20
);

  localparam int N = CAC_CANDIDATES;
  localparam int M = (N - 1) / 2;
  localparam int SHIFT = $clog2(M);
  localparam int LEVELS = $clog2(N);
  localparam int SPLIT = LEVELS / 2;
  localparam int CW = 14;  // cost width

  // Entries left at each level of the minimum tree
  function automatic int count(input int level);
    count = (N + (1 << level) - 1) >> level;
  endfunction

  // Candidates in order of precedence on equal cost: 0, -1, +1, -2, +2 and so on
  function automatic int offset(input int index);
    if (index == 0)
      offset = 0;
    else if (index % 2 == 1)
      offset = -((index + 1) / 2);
    else
      offset = index / 2;
  endfunction

  function automatic logic [35:0] pixel(input logic [1079:0] win, input int row, input int column);
    pixel = win[(row * 6 + column) * 36 +: 36];
  endfunction

  // Pixel t steps across the class direction from centre column x
  function automatic logic [35:0] tap(input logic [1079:0] win, input int x, input logic [1:0] class_code, input int t);
    case (class_code)
      2'd0: tap = pixel(win, 2 + t, x);
      2'd1: tap = pixel(win, 2, x + t);
      2'd2: tap = pixel(win, 2 + t, x - t);
      default: tap = pixel(win, 2 + t, x + t);
    endcase
  endfunction

  // Red and blue of a pixel, red low
  function automatic logic [23:0] red_blue(input logic [35:0] value);
    red_blue = {value[35:24], value[11:0]};
  endfunction

  function automatic logic [11:0] green(input logic [35:0] value);
    green = value[23:12];
  endfunction

  // One outer tap of the cost, S(o, t) - T_G(t) - D(o), with a = T(t) - T_G(t) - T(0) + T_G(0).
  // With s the step of tap t towards t + sign(o), c the step of the centre, and r the low m bits
  // of o c + M/2, it equals (M a + o (s - c) + r) >> m: the centre's rounding folds into r, so
  // no rounded centre sample has to be subtracted.
  function automatic logic signed [13:0] outer_term(input logic signed [13:0] a, input logic signed [13:0] curve, input int weight, input logic [SHIFT-1:0] rest);
    logic signed [19:0] sum;
    sum = (20'(a) <<< SHIFT) + 20'(curve) * 20'(weight) + 20'(rest);
    outer_term = 14'(sum >>> SHIFT);
  endfunction

  // Low m bits of o c + M/2, which depend only on the low m bits of c
  function automatic logic [SHIFT-1:0] centre_rest(input logic [SHIFT-1:0] step_low, input int weight);
    centre_rest = SHIFT'(step_low * weight + M / 2);
  endfunction

  // Both absolute values share one carry chain: each is its bits inverted by the
  // sign, with the sign added back at the end.
  function automatic logic [CW-1:0] abs_sum(input logic signed [13:0] x0, input logic signed [13:0] x1);
    abs_sum = CW'(x0 ^ {14{x0[13]}}) + CW'(x1 ^ {14{x1[13]}}) + CW'(x0[13]) + CW'(x1[13]);
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    localparam int X = 2 + lane;

    logic [7:0]   dirstr;
    logic [35:0]  centre_ahead;
    logic [35:0]  centre_in;
    logic [9:0]   class_in;
    logic [35:0]  tap_m2;
    logic [35:0]  tap_p2;
    logic [35:0]  tap_m1;
    logic [35:0]  tap_p1;
    logic [35:0]  tap_m1_green;
    logic [35:0]  tap_p1_green;

    logic [23:0]  tap_m2_s15;        // {blue, red}
    logic [23:0]  tap_p2_s15;
    logic [23:0]  tap_m1_s15;
    logic [23:0]  tap_p1_s15;
    logic [11:0]  green_m1_s15;
    logic [11:0]  green_p1_s15;
    logic [23:0]  tap_m2_s16;
    logic [23:0]  tap_p2_s16;
    logic [23:0]  tap_m1_s16;
    logic [23:0]  tap_p1_s16;
    logic [11:0]  green_m1_s16;
    logic [11:0]  green_p1_s16;
    logic [35:0]  centre_s16;
    logic         trans_s16;
    logic [107:0] taps_s17;
    logic         trans_s17;
    logic [107:0] taps_s18;
    logic         trans_s18;
    logic [107:0] taps_s19;
    logic         trans_s19;
    logic [107:0] taps_s20;
    logic         trans_s20;

    assign dirstr = lane == 0 ? dirstr0_s15 : dirstr1_s15;
    assign centre_ahead = centre_s13[lane * 36 +: 36];
    assign centre_in = centre_s15[lane * 36 +: 36];
    assign class_in = lane == 0 ? class0_s14 : class1_s14;

    // TAPS
    // Each class copy selects 24 bits.
    assign tap_m2 = tap(rgb_win, X, class_in[1:0], -2);
    assign tap_p2 = tap(rgb_win, X, class_in[3:2], 2);
    assign tap_m1 = tap(rgb_win, X, class_in[5:4], -1);
    assign tap_p1 = tap(rgb_win, X, class_in[7:6], 1);
    assign tap_m1_green = tap(rgb_win, X, class_in[9:8], -1);
    assign tap_p1_green = tap(rgb_win, X, class_in[9:8], 1);

    always_ff @(posedge clk_pipe) begin
      tap_m2_s15 <= red_blue(tap_m2);
      tap_p2_s15 <= red_blue(tap_p2);
      tap_m1_s15 <= red_blue(tap_m1);
      tap_p1_s15 <= red_blue(tap_p1);
      green_m1_s15 <= green(tap_m1_green);
      green_p1_s15 <= green(tap_p1_green);
    end

    // The taps wait a cycle while the differences along them are formed.
    always_ff @(posedge clk) begin
      tap_m2_s16 <= tap_m2_s15;
      tap_p2_s16 <= tap_p2_s15;
      tap_m1_s16 <= tap_m1_s15;
      tap_p1_s16 <= tap_p1_s15;
      green_m1_s16 <= green_m1_s15;
      green_p1_s16 <= green_p1_s15;
      centre_s16 <= centre_in;
      trans_s16 <= dirstr[5];
    end

    // TAPS FOR THE RESAMPLER
    always_ff @(posedge clk) begin
      taps_s17 <= {tap_p1_s16[23:12], centre_s16[35:24], tap_m1_s16[23:12], green_p1_s16, centre_s16[23:12], green_m1_s16, tap_p1_s16[11:0], centre_s16[11:0], tap_m1_s16[11:0]};
      trans_s17 <= trans_s16;
      taps_s18 <= taps_s17;
      trans_s18 <= trans_s17;
      taps_s19 <= taps_s18;
      trans_s19 <= trans_s18;
      taps_s20 <= taps_s19;
      trans_s20 <= trans_s19;
    end

    // Channel 0 is red and channel 1 is blue.
    for (genvar channel = 0; channel < 2; channel++) begin : g_channel
      localparam int LSB = channel * 24;
      localparam int TAP = channel * 12;

      logic signed [12:0] centre_diff_s14;
      logic signed [12:0] centre_diff_s15;
      logic signed [12:0] diff_m1_s15;       // colour less green at the inner taps
      logic signed [12:0] diff_p1_s15;
      logic signed [13:0] a_m1_s16;
      logic signed [13:0] a_p1_s16;
      logic signed [13:0] a_m1_s17;
      logic signed [13:0] a_p1_s17;
      logic signed [13:0] curve_s17 [3];     // second differences along the taps
      logic [SHIFT-1:0]   step_low_s17 [2];  // low bits of the centre steps
      logic [CW-1:0]      cost_s18 [N];

      logic [CW-1:0]      kept_cost_s19 [count(SPLIT)];
      logic [OW-1:0]      kept_winner_s19 [count(SPLIT)];
      logic [OW-1:0]      offset_s20;

      // COLOUR DIFFERENCES
      // The centre difference is formed a cycle early, from the centre row as it leaves s13.
      always_ff @(posedge clk_pipe) begin
        centre_diff_s14 <= $signed({1'b0, centre_ahead[LSB +: 12]}) - $signed({1'b0, centre_ahead[23:12]});
        centre_diff_s15 <= centre_diff_s14;
        diff_m1_s15 <= $signed({1'b0, tap_m1[LSB +: 12]}) - $signed({1'b0, tap_m1_green[23:12]});
        diff_p1_s15 <= $signed({1'b0, tap_p1[LSB +: 12]}) - $signed({1'b0, tap_p1_green[23:12]});
      end

      // DIFFERENCES ALONG THE TAPS
      always_ff @(posedge clk) begin
        a_m1_s16 <= 14'(diff_m1_s15) - 14'(centre_diff_s15);
        a_p1_s16 <= 14'(diff_p1_s15) - 14'(centre_diff_s15);
      end

      always_ff @(posedge clk) begin
        a_m1_s17 <= a_m1_s16;
        a_p1_s17 <= a_p1_s16;
        curve_s17[0] <= $signed({1'b0, tap_m1_s16[TAP +: 12], 1'b0}) - $signed({2'b00, tap_m2_s16[TAP +: 12]}) - $signed({2'b00, centre_s16[LSB +: 12]});
        curve_s17[1] <= $signed({2'b00, tap_p1_s16[TAP +: 12]}) + $signed({2'b00, tap_m1_s16[TAP +: 12]}) - $signed({1'b0, centre_s16[LSB +: 12], 1'b0});
        curve_s17[2] <= $signed({2'b00, tap_p2_s16[TAP +: 12]}) - $signed({1'b0, tap_p1_s16[TAP +: 12], 1'b0}) + $signed({2'b00, centre_s16[LSB +: 12]});
        step_low_s17[0] <= centre_s16[LSB +: SHIFT] - tap_m1_s16[TAP +: SHIFT];
        step_low_s17[1] <= tap_p1_s16[TAP +: SHIFT] - centre_s16[LSB +: SHIFT];
      end

      // CANDIDATE COSTS
      // A negative offset steps each tap towards -2 and a positive one towards +2. The
      // centre term is zero and is left out.
      for (genvar index = 0; index < N; index++) begin : g_candidate
        localparam int O = offset(index);

        logic [SHIFT-1:0]   rest;
        logic signed [13:0] outer_m1;
        logic signed [13:0] outer_p1;

        assign rest = centre_rest(step_low_s17[O > 0 ? 1 : 0], O);
        assign outer_m1 = outer_term(a_m1_s17, curve_s17[O > 0 ? 1 : 0], O > 0 ? -O : O, rest);
        assign outer_p1 = outer_term(a_p1_s17, curve_s17[O > 0 ? 2 : 1], O, rest);

        always_ff @(posedge clk) begin
          cost_s18[index] <= abs_sum(outer_m1, outer_p1);
        end
      end

      // MINIMUM TREE
      // The left entry of a pair comes first in precedence and wins a tie.
      for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        logic [CW-1:0] cost [count(level)];
        logic [OW-1:0] winner [count(level)];

        for (genvar entry = 0; entry < count(level); entry++) begin : g_entry
          if (level == 0) begin : g_leaf
            assign cost[entry] = cost_s18[entry];
            assign winner[entry] = OW'(offset(entry));
          end else begin : g_node
            localparam int RIGHT = 2 * entry + 1 < count(level - 1) ? 2 * entry + 1 : 2 * entry;

            logic [CW-1:0] left_cost;
            logic [CW-1:0] right_cost;
            logic [OW-1:0] left_winner;
            logic [OW-1:0] right_winner;

            if (level == SPLIT + 1) begin : g_from_register
              assign left_cost = kept_cost_s19[2 * entry];
              assign right_cost = kept_cost_s19[RIGHT];
              assign left_winner = kept_winner_s19[2 * entry];
              assign right_winner = kept_winner_s19[RIGHT];
            end else begin : g_from_level
              assign left_cost = g_level[level - 1].cost[2 * entry];
              assign right_cost = g_level[level - 1].cost[RIGHT];
              assign left_winner = g_level[level - 1].winner[2 * entry];
              assign right_winner = g_level[level - 1].winner[RIGHT];
            end

            assign cost[entry] = right_cost < left_cost ? right_cost : left_cost;
            assign winner[entry] = right_cost < left_cost ? right_winner : left_winner;
          end
        end
      end

      always_ff @(posedge clk) begin
        kept_cost_s19 <= g_level[SPLIT].cost;
        kept_winner_s19 <= g_level[SPLIT].winner;
        offset_s20 <= g_level[LEVELS].winner[0];
      end
    end
  end

  assign taps0_s20 = g_lane[0].taps_s20;
  assign taps1_s20 = g_lane[1].taps_s20;
  assign off_r0_s20 = g_lane[0].g_channel[0].offset_s20;
  assign off_b0_s20 = g_lane[0].g_channel[1].offset_s20;
  assign off_r1_s20 = g_lane[1].g_channel[0].offset_s20;
  assign off_b1_s20 = g_lane[1].g_channel[1].offset_s20;
  assign trans0_s20 = g_lane[0].trans_s20;
  assign trans1_s20 = g_lane[1].trans_s20;

endmodule
