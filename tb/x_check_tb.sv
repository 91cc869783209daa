// Checks that the outputs of sechura_cfa leave X as soon as each domain's reset has acted.
`timescale 1ns/1ps
module x_check_tb;

  localparam real PixPeriodNs = 1.0;
  localparam real FabPeriodNs = 2.0;
  localparam real FabPhaseNs = 0.3;
  localparam real SettleNs = 0.05;
  localparam int ResetCycles = 16;
  localparam int IdleCycles = 400;
  localparam int TailCycles = 200;
  localparam logic [11:0] ReadAddress = 12'h00C;
  localparam logic [31:0] ReadValue = 32'h0000_00E4;

  // CLOCKS
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;

  initial forever #(PixPeriodNs / 2) clk_pix = ~clk_pix;

  initial begin
    #(FabPhaseNs);
    forever #(FabPeriodNs / 2) clk_fab = ~clk_fab;
  end

  int pix_cycles = 0;
  int fab_cycles = 0;
  always @(posedge clk_pix) pix_cycles++;
  always @(posedge clk_fab) fab_cycles++;

  // DESIGN
  logic        rst_pix_n;
  logic        rst_fab_n;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  wire  [35:0] pix_out_data0;
  wire  [35:0] pix_out_data1;
  wire         pix_out_valid;
  wire         pix_out_sof;
  wire         pix_out_eol;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire  [15:0] scan_out;

  sechura_cfa dut (
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .pix_in_data0  (12'd0),
    .pix_in_data1  (12'd0),
    .pix_in_valid  (1'b0),
    .pix_in_sof    (1'b0),
    .pix_in_eol    (1'b0),
    .pix_out_data0 (pix_out_data0),
    .pix_out_data1 (pix_out_data1),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // WATCH
  // Each domain is watched from the clock edge at which its reset has acted: the
  // third clk_pix edge, behind the synchronizer's two plain flops, and the second
  // clk_fab edge, since the flop of an ERROR's second cycle is not reset. In a
  // zero-delay run an output changes only at a clock edge or an input change,
  // so a look shortly after each of those sees every value an output takes.
  bit pix_watched = 1'b0;
  bit fab_watched = 1'b0;
  int unknown_count [string];
  realtime first_unknown [string];
  int looks = 0;
  int errors = 0;

  function automatic void look(string name, logic [35:0] value, int width);
    logic [35:0] mask;
    mask = (36'd1 << width) - 36'd1;
    if ($isunknown(value & mask)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
        if (width == 1) begin
          $display("%0.3f ns: %s is %b", $realtime, name, value[0]);
        end else begin
          $display("%0.3f ns: %s is %h", $realtime, name, value & mask);
        end
      end
      unknown_count[name]++;
    end
  endfunction

  task automatic look_all();
    looks++;
    if (pix_watched) begin
      look("pix_out_valid", 36'(pix_out_valid), 1);
      look("pix_out_sof", 36'(pix_out_sof), 1);
      look("pix_out_eol", 36'(pix_out_eol), 1);
      look("pix_out_data0", pix_out_data0, 36);
      look("pix_out_data1", pix_out_data1, 36);
    end
    if (fab_watched) begin
      look("ahb_hreadyout", 36'(ahb_hreadyout), 1);
      look("ahb_hresp", 36'(ahb_hresp), 1);
      look("ahb_hrdata", 36'(ahb_hrdata), 32);
    end
  endtask

  always @(clk_pix or clk_fab or rst_pix_n or rst_fab_n or ahb_hsel or ahb_haddr or ahb_htrans) begin
    #(SettleNs);
    look_all();
  end

  // A run that does not start from unknown flops proves nothing, so one
  // output of each domain must be unknown before the first clock edge.
  bit pix_unknown_at_start;
  bit fab_unknown_at_start;

  initial begin
    #(SettleNs);
    pix_unknown_at_start = $isunknown({pix_out_valid, pix_out_sof, pix_out_eol, pix_out_data0, pix_out_data1});
    fab_unknown_at_start = $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata});
  end

  // RESETS
  // Both resets are low from the start, while every flop is still unknown.
  initial begin
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;
  end

  initial begin
    repeat (3) @(posedge clk_pix);
    #(SettleNs / 2);
    pix_watched = 1'b1;
  end

  initial begin
    repeat (2) @(posedge clk_fab);
    #(SettleNs / 2);
    fab_watched = 1'b1;
  end

  // SEQUENCE
  initial begin
    repeat (ResetCycles) @(negedge clk_fab);
    rst_fab_n = 1'b1;
    #(PixPeriodNs / 4);
    rst_pix_n = 1'b1;

    repeat (IdleCycles) @(posedge clk_pix);

    // One word read of COL, which holds its reset value.
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_haddr = ReadAddress;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    if (ahb_hrdata !== ReadValue || ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1) begin
      $display("read of 0x%03h: hrdata %h, hresp %b, hreadyout %b, expected %h, 0, 1", ReadAddress,
               ahb_hrdata, ahb_hresp, ahb_hreadyout, ReadValue);
      errors++;
    end

    repeat (TailCycles) @(posedge clk_pix);
    #(SettleNs * 2);

    // REPORT
    if (!pix_watched || !fab_watched) begin
      $display("a domain was never watched");
      errors++;
    end
    if (!pix_unknown_at_start || !fab_unknown_at_start) begin
      $display("outputs known before any clock edge: pixel %b, fabric %b", !pix_unknown_at_start,
               !fab_unknown_at_start);
      errors++;
    end
    foreach (unknown_count[name]) begin
      $display("%s unknown at %0d looks, first at %0.3f ns", name, unknown_count[name], first_unknown[name]);
      errors++;
    end
    $display("%0d clk_pix and %0d clk_fab cycles, the first %0d clk_fab cycles in reset, %0d looks",
             pix_cycles, fab_cycles, ResetCycles, looks);
    if (errors != 0) begin
      $error("x check: failed");
    end else begin
      $display("x check: passed");
    end
    $finish;
  end

endmodule
