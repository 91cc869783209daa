// Red and blue resampled at their winning offsets, clamped to the green range at transitions.
module cfa_resample #(
  parameter int CAC_CANDIDATES = 17,
  localparam int OW = $clog2((CAC_CANDIDATES - 1) / 2) + 2
) (
  input  logic          clk,
  input  logic [107:0]  taps0_s20,
  input  logic [107:0]  taps1_s20,
  input  logic [OW-1:0] off_r0_s20,
  input  logic [OW-1:0] off_b0_s20,
  input  logic [OW-1:0] off_r1_s20,
  input  logic [OW-1:0] off_b1_s20,
  input  logic          trans0_s20,
  input  logic          trans1_s20,
  output logic [35:0]   rgb0_s23,
  output logic [35:0]   rgb1_s23
);

  localparam int M = (CAC_CANDIDATES - 1) / 2;
  localparam int SHIFT = $clog2(M);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [107:0]  taps;
    logic [11:0]   green_m1;
    logic [11:0]   green_0;
    logic [11:0]   green_p1;

    logic [11:0]   green_s21;
    logic [11:0]   green_low_s21;
    logic [11:0]   green_high_s21;
    logic          trans_s21;
    logic [11:0]   green_s22;
    logic [11:0]   green_low_s22;
    logic [11:0]   green_high_s22;
    logic          trans_s22;
    logic [35:0]   rgb_s23;

    assign taps = lane == 0 ? taps0_s20 : taps1_s20;
    assign green_m1 = taps[47:36];
    assign green_0 = taps[59:48];
    assign green_p1 = taps[71:60];

    // GREEN RANGE
    always_ff @(posedge clk) begin
      green_s21 <= green_0;
      trans_s21 <= lane == 0 ? trans0_s20 : trans1_s20;
      if (green_m1 <= green_0 && green_m1 <= green_p1)
        green_low_s21 <= green_m1;
      else if (green_0 <= green_p1)
        green_low_s21 <= green_0;
      else
        green_low_s21 <= green_p1;
      if (green_m1 >= green_0 && green_m1 >= green_p1)
        green_high_s21 <= green_m1;
      else if (green_0 >= green_p1)
        green_high_s21 <= green_0;
      else
        green_high_s21 <= green_p1;
    end

    always_ff @(posedge clk) begin
      green_s22 <= green_s21;
      green_low_s22 <= green_low_s21;
      green_high_s22 <= green_high_s21;
      trans_s22 <= trans_s21;
    end

    // Channel 0 is red and channel 1 is blue.
    for (genvar channel = 0; channel < 2; channel++) begin : g_channel
      localparam int BASE = channel * 72;

      logic [OW-1:0]       offset;
      logic signed [OW:0]  magnitude;
      logic [11:0]         selected;

      (* keep *) logic [OW-1:0] offset_dup0_s21;
      (* keep *) logic [OW-1:0] offset_dup1_s21;
      logic [11:0]         tap_m1_s21;
      logic [11:0]         tap_0_s21;
      logic [11:0]         tap_p1_s21;
      logic [SHIFT+11:0]   centre_term_s22;
      logic [SHIFT+11:0]   side_term_s22;
      logic [11:0]         value;
      logic [11:0]         value_s23;

      // OFFSET COPIES
      // Copy 0 drives the crossbar and copy 1 the interpolation weights.
      if (lane == 0) begin : g_lane0
        assign offset = channel == 0 ? off_r0_s20 : off_b0_s20;
      end else begin : g_lane1
        assign offset = channel == 0 ? off_r1_s20 : off_b1_s20;
      end

      always_ff @(posedge clk) begin
        offset_dup0_s21 <= offset;
        offset_dup1_s21 <= offset;
        tap_m1_s21 <= taps[BASE +: 12];
        tap_0_s21 <= taps[BASE + 12 +: 12];
        tap_p1_s21 <= taps[BASE + 24 +: 12];
      end

      // CROSSBAR AND INTERPOLATION
      assign selected = $signed(offset_dup0_s21) < 0 ? tap_m1_s21 : offset_dup0_s21 == '0 ? tap_0_s21 : tap_p1_s21;
      assign magnitude = $signed(offset_dup1_s21) < 0 ? -$signed({offset_dup1_s21[OW-1], offset_dup1_s21}) : $signed({1'b0, offset_dup1_s21});

      // WEIGHTED TAPS
      // Register the two products and add them in s23, which otherwise holds only the clamp.
      // Cutting each to SHIFT + 12 bits leaves the rounded sum unchanged.
      always_ff @(posedge clk) begin
        centre_term_s22 <= (SHIFT + 12)'(16'(M - magnitude) * 16'(tap_0_s21));
        side_term_s22 <= (SHIFT + 12)'(16'(magnitude) * 16'(selected));
      end

      // ROUND AND CLAMP AT TRANSITIONS
      assign value = 12'((16'(centre_term_s22) + 16'(side_term_s22) + 16'(M / 2)) >> SHIFT);

      always_ff @(posedge clk) begin
        if (trans_s22 && value < green_low_s22)
          value_s23 <= green_low_s22;
        else if (trans_s22 && value > green_high_s22)
          value_s23 <= green_high_s22;
        else
          value_s23 <= value;
      end
    end

    logic [11:0] green_s23;

    always_ff @(posedge clk) begin
      green_s23 <= green_s22;
    end

    assign rgb_s23 = {g_channel[1].value_s23, green_s23, g_channel[0].value_s23};
  end

  assign rgb0_s23 = g_lane[0].rgb_s23;
  assign rgb1_s23 = g_lane[1].rgb_s23;

endmodule
