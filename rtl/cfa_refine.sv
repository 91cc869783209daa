// Two passes of horizontal colour-difference refinement on the non-native colours of a row.
module cfa_refine (
  input  logic        clk,
  input  logic [7:0]  col,
  input  logic        row_odd_s09,
  input  logic        first_s09,
  input  logic        last_s09,
  input  logic [35:0] rgb0_s09,
  input  logic [35:0] rgb1_s09,
  output logic [35:0] rgb0_s13,
  output logic [35:0] rgb1_s13
);

  function automatic logic signed [12:0] diff(input logic [11:0] colour, input logic [11:0] green);
    diff = $signed({1'b0, colour}) - $signed({1'b0, green});
  endfunction

  function automatic logic signed [15:0] pass_sum(input logic signed [12:0] centre, input logic signed [12:0] left, input logic signed [12:0] right);
    pass_sum = 16'(centre) * 16'sd2 + 16'(left) + 16'(right);
  endfunction

  // Rounded difference back on green, clamped
  function automatic logic [11:0] finish(input logic [11:0] green, input logic signed [15:0] sum);
    logic signed [14:0] value;
    value = 15'($signed({3'b000, green}) + ((sum + 16'sd2) >>> 2));
    if (value < 0)
      finish = 12'd0;
    else if (value > 15'sd4095)
      finish = 12'd4095;
    else
      finish = value[11:0];
  endfunction

  // NATIVE COLOURS
  logic [1:0] colour0;
  logic [1:0] colour1;

  assign colour0 = row_odd_s09 ? col[5:4] : col[1:0];
  assign colour1 = row_odd_s09 ? col[7:6] : col[3:2];

  logic [11:0] g0_s10;
  logic [11:0] g1_s10;
  logic        first_s10;
  logic        last_s10;
  logic [11:0] g0_s11;
  logic [11:0] g1_s11;
  logic        first_s11;
  logic        last_s11;
  logic [11:0] g0_s12;
  logic [11:0] g1_s12;

  always_ff @(posedge clk) begin
    g0_s10 <= rgb0_s09[23:12];
    g1_s10 <= rgb1_s09[23:12];
    first_s10 <= first_s09;
    last_s10 <= last_s09;
    g0_s11 <= g0_s10;
    g1_s11 <= g1_s10;
    first_s11 <= first_s10;
    last_s11 <= last_s10;
    g0_s12 <= g0_s11;
    g1_s12 <= g1_s11;
  end

  // Channel 0 is red and channel 1 is blue. Lane 0 of a pair takes its left
  // neighbour from the previous pair, and lane 1 its right neighbour from the next one.
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    localparam int LSB = channel * 24;
    localparam logic [1:0] NATIVE = channel == 0 ? 2'd0 : 2'd3;

    // d and e are the differences seen by the first and second pass, p is the
    // first pass result and c the input colour, each for lane 0 or 1.
    logic               fix0;
    logic               fix1;
    logic signed [12:0] d0;
    logic signed [12:0] d1;
    logic signed [12:0] d_left;
    logic signed [12:0] d_right;
    logic signed [12:0] e0;
    logic signed [12:0] e1;
    logic signed [12:0] e_left;
    logic signed [12:0] e_right;

    logic               fix0_s10;
    logic               fix1_s10;
    logic signed [12:0] d0_s10;
    logic signed [12:0] d1_s10;
    logic [11:0]        p0_s10;
    logic [11:0]        c1_s10;

    logic               fix0_s11;
    logic               fix1_s11;
    logic [11:0]        p0_s11;
    logic [11:0]        p1_s11;
    logic signed [12:0] e0_s11;

    logic               fix0_s12;
    logic               fix1_s12;
    logic [11:0]        p0_s12;
    logic [11:0]        p1_s12;
    logic signed [12:0] e1_s12;
    logic signed [15:0] sum0_s12;
    logic signed [15:0] sum1_s12;

    logic [11:0]        out0_s13;
    logic [11:0]        out1_s13;

    assign fix0 = colour0 != NATIVE;
    assign fix1 = colour1 != NATIVE;

    // FIRST PASS, LANE 0
    assign d0 = diff(rgb0_s09[LSB +: 12], rgb0_s09[23:12]);
    assign d1 = diff(rgb1_s09[LSB +: 12], rgb1_s09[23:12]);
    assign d_left = first_s09 ? d1 : d1_s10;

    always_ff @(posedge clk) begin
      fix0_s10 <= fix0;
      fix1_s10 <= fix1;
      d0_s10 <= d0;
      d1_s10 <= d1;
      p0_s10 <= fix0 ? finish(rgb0_s09[23:12], pass_sum(d0, d_left, d1)) : rgb0_s09[LSB +: 12];
      c1_s10 <= rgb1_s09[LSB +: 12];
    end

    // FIRST PASS, LANE 1
    // The right neighbour is lane 0 of the next pair, still at the input.
    assign d_right = last_s10 ? d0_s10 : d0;
    assign e0 = diff(p0_s10, g0_s10);

    always_ff @(posedge clk) begin
      fix0_s11 <= fix0_s10;
      fix1_s11 <= fix1_s10;
      p0_s11 <= p0_s10;
      p1_s11 <= fix1_s10 ? finish(g1_s10, pass_sum(d1_s10, d0_s10, d_right)) : c1_s10;
      e0_s11 <= e0;
    end

    // SECOND PASS SUMS
    assign e1 = diff(p1_s11, g1_s11);
    assign e_left = first_s11 ? e1 : e1_s12;
    assign e_right = last_s11 ? e0_s11 : e0;

    always_ff @(posedge clk) begin
      fix0_s12 <= fix0_s11;
      fix1_s12 <= fix1_s11;
      p0_s12 <= p0_s11;
      p1_s12 <= p1_s11;
      e1_s12 <= e1;
      sum0_s12 <= pass_sum(e0_s11, e_left, e1);
      sum1_s12 <= pass_sum(e1, e0_s11, e_right);
    end

    // SECOND PASS
    always_ff @(posedge clk) begin
      out0_s13 <= fix0_s12 ? finish(g0_s12, sum0_s12) : p0_s12;
      out1_s13 <= fix1_s12 ? finish(g1_s12, sum1_s12) : p1_s12;
    end
  end

  logic [11:0] g0_s13;
  logic [11:0] g1_s13;

  always_ff @(posedge clk) begin
    g0_s13 <= g0_s12;
    g1_s13 <= g1_s12;
  end

  assign rgb0_s13 = {g_channel[1].out0_s13, g0_s13, g_channel[0].out0_s13};
  assign rgb1_s13 = {g_channel[1].out1_s13, g1_s13, g_channel[0].out1_s13};

endmodule
