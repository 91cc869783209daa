// Shifts known streams through every scan chain of a stitched netlist of sechura_cfa.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int Chains = 16;
  localparam int PixelChains = 15;
  localparam real ShiftPeriodNs = 10.0;
  localparam int WalkOffset = 16;
  localparam int ErrorLimit = 20;

  // CLOCKS
  // Both clocks run at the shift period and in phase; the chains of one clock
  // never feed those of the other.
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;
  always #(ShiftPeriodNs / 2) clk_pix = ~clk_pix;
  always #(ShiftPeriodNs / 2) clk_fab = ~clk_fab;

  // DESIGN
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [35:0] pix_out_data0;
  wire  [35:0] pix_out_data1;
  wire         pix_out_valid;
  wire         pix_out_sof;
  wire         pix_out_eol;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;

  sechura_cfa dut (
    .clk_pix       (clk_pix),
    .rst_pix_n     (1'b1),
    .clk_fab       (clk_fab),
    .rst_fab_n     (1'b1),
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
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // EXPECTED CHAINS
  int expected_length [Chains];
  bit expected_inverts [Chains];
  int segment;

  task automatic read_chains();
    string path;
    int file;
    int index;
    int length;
    int inverts;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int line = 0; line < Chains; line++) begin
      if ($fscanf(file, "%d %d %d", index, length, inverts) != 3 || index != line) begin
        $fatal(1, "%s: line %0d is not 'index length inverts'", path, line + 1);
      end
      expected_length[index] = length;
      expected_inverts[index] = inverts[0];
    end
    $fclose(file);
    segment = 0;
    foreach (expected_length[chain]) begin
      if (expected_length[chain] < 1) begin
        $fatal(1, "chain %0d has no traced length", chain);
      end
      if (expected_length[chain] > segment) begin
        segment = expected_length[chain];
      end
    end
    segment += 32;
  endtask

  // STIMULUS
  // Each chain gets a walking one, a walking zero and a pseudo-random run, one
  // segment each, then zeros until the run has left. The walking bit and the
  // random seed differ from chain to chain.
  logic stream [Chains][];

  function automatic int walk_at(int chain);
    return WalkOffset + 5 * chain;
  endfunction

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h04C1_1DB7 : 32'h0);
  endfunction

  task automatic build_streams(int cycles);
    for (int chain = 0; chain < Chains; chain++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      stream[chain] = new[cycles];
      for (int t = 0; t < cycles; t++) begin
        if (t < segment) begin
          stream[chain][t] = (t == walk_at(chain));
        end else if (t < 2 * segment) begin
          stream[chain][t] = (t != segment + walk_at(chain));
        end else if (t < 3 * segment) begin
          state = lfsr_step(state);
          stream[chain][t] = state[31];
        end else begin
          stream[chain][t] = 1'b0;
        end
      end
    end
  endtask

  // SHIFT AND COMPARE
  // scan_in changes just after a falling edge and scan_out is read just before
  // the rising edge, so the sample of cycle t holds the bit that went in at
  // cycle t - length.
  int measured_length [Chains];
  int measured_inverts [Chains];
  int errors [Chains];

  initial begin
    int cycles;
    int mismatches;
    int wrong_chains;

    read_chains();
    mismatches = 0;
    wrong_chains = 0;
    cycles = 4 * segment;
    build_streams(cycles);
    foreach (measured_length[chain]) begin
      measured_length[chain] = -1;
      measured_inverts[chain] = -1;
      errors[chain] = 0;
    end

    for (int t = 0; t < cycles; t++) begin
      #(ShiftPeriodNs / 10);
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = stream[chain][t];
      end
      #(ShiftPeriodNs * 3 / 10);

      for (int chain = 0; chain < Chains; chain++) begin
        logic observed;
        int length;
        observed = scan_out[chain];
        length = expected_length[chain];

        // Length and inversion as seen: the level before the walking one
        // arrives, and the cycle at which it arrives.
        if (measured_length[chain] < 0 && !$isunknown(observed)) begin
          if (measured_inverts[chain] < 0) begin
            measured_inverts[chain] = observed;
          end else if (observed != measured_inverts[chain][0]) begin
            measured_length[chain] = t - walk_at(chain);
          end
        end

        if (t >= length && observed !== (stream[chain][t - length] ^ expected_inverts[chain])) begin
          errors[chain]++;
          if (errors[chain] <= ErrorLimit) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, t, observed,
                     stream[chain][t - length] ^ expected_inverts[chain]);
          end
        end
      end
      #(ShiftPeriodNs * 6 / 10);
    end

    // REPORT
    $display("chain  clock    length  inverts  seen length  seen inverts  mismatches");
    for (int chain = 0; chain < Chains; chain++) begin
      $display("%5d  %s %7d  %7s  %11s  %12s  %10d", chain, chain < PixelChains ? "clk_pix" : "clk_fab",
               expected_length[chain], expected_inverts[chain] ? "yes" : "no",
               measured_length[chain] < 0 ? "none" : $sformatf("%0d", measured_length[chain]),
               measured_inverts[chain] < 0 ? "unknown" : measured_inverts[chain] != 0 ? "yes" : "no",
               errors[chain]);
      if (measured_length[chain] != expected_length[chain]
          || measured_inverts[chain] != int'(expected_inverts[chain])) begin
        wrong_chains++;
      end
      mismatches += errors[chain];
    end
    $display("%0d shift cycles of %0.1f ns on each chain", cycles, ShiftPeriodNs);
    if (mismatches != 0 || wrong_chains != 0) begin
      $error("scan shift: failed with %0d wrong samples, and %0d of %0d chains off their traced length or inversion",
             mismatches, wrong_chains, Chains);
    end else begin
      $display("scan shift: passed");
    end
    $finish;
  end

endmodule
