// Self-checking testbench of sechura_cfa that replays one generated case per run.

// Edges of each gated clock, counted by the probes that tb/clock_gate_watch.sv binds into the
// ICG cells. The bench holds no reference into the design, which sign-off refuses in it.
package clock_gate_watch;
  localparam int Gates = 10;   // pipeline, refinement, CAC, then the register file's CTRL to HSZ

  int rises [Gates];
  int probes [Gates];
  int strays = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Pixel gates by instance name, register gates by their index in the generate loop
  function automatic int gate_of(string path);
    byte digit;
    if (contains(path, "u_gate_pipe"))
      return 0;
    if (contains(path, "u_gate_refine"))
      return 1;
    if (contains(path, "u_gate_cac"))
      return 2;
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "g_gate") begin
        for (int j = i + 6; j < path.len(); j++) begin
          digit = path[j];
          if (digit >= 8'd48 && digit <= 8'd54)
            return 3 + int'(digit - 8'd48);
        end
      end
    end
    return -1;
  endfunction
endpackage

module sechura_cfa_tb;

  // LIMITS
  localparam int RunWords = 16;
  localparam int PixWords = 1 << 17;
  localparam int AhbWords = 1 << 13;
  localparam int ExpWords = 1 << 16;
  localparam int SegWords = 128;
  localparam int ResetWords = 64;
  localparam int GateWords = 1 << 13;
  localparam int Alts = 4;
  localparam int FormatId = 32'h0000_CFA3;
  localparam int FlushCycles = 1024;
  localparam int LatencyMax = 29;
  localparam int ErrorLimit = 10;
  localparam int Tail = 4096;               // watchdog slack past the last case cycle
  localparam real RatioTolerance = 0.005;   // picks a case set by the clock ratio
  localparam real DriftLimit = 0.01;        // clk_pix cycles over a run

  // AHB EXPECTATION CODES
  localparam logic [3:0] ExpectOkay = 4'd0;
  localparam logic [3:0] ExpectError = 4'd1;
  localparam logic [3:0] ExpectHeld = 4'd2;  // taken during the fabric reset, ERROR after it
  localparam logic [3:0] ExpectIdle = 4'd3;  // not taken, or taken with no effect

  // CLOCKS AND RESETS
  real period_ns;
  real fab_period_ns;
  real fab_phase_ns;
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_pix_n = 1'b1;
  logic rst_fab_n = 1'b0;

  // DUT PORTS
  logic [11:0] pix_in_data0 = '0;
  logic [11:0] pix_in_data1 = '0;
  logic pix_in_valid = 1'b0;
  logic pix_in_sof = 1'b0;
  logic pix_in_eol = 1'b0;
  wire [35:0] pix_out_data0;
  wire [35:0] pix_out_data1;
  wire pix_out_valid;
  wire pix_out_sof;
  wire pix_out_eol;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  logic hready_low = 1'b0;
  logic power_on = 1'b1;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // The block is the only slave, so its own HREADYOUT closes the loop. A transfer can pull
  // HREADY low for one address phase, as another slave's wait state would. HREADY is held high
  // through the power-on reset because the flop that holds a transfer taken during a reset has
  // no reset of its own and may start with HREADYOUT low.
  assign ahb_hready = (ahb_hreadyout | power_on) & ~hready_low;

  sechura_cfa dut (
    .clk_pix(clk_pix),
    .clk_fab(clk_fab),
    .rst_pix_n(rst_pix_n),
    .rst_fab_n(rst_fab_n),
    .pix_in_data0(pix_in_data0),
    .pix_in_data1(pix_in_data1),
    .pix_in_valid(pix_in_valid),
    .pix_in_sof(pix_in_sof),
    .pix_in_eol(pix_in_eol),
    .pix_out_data0(pix_out_data0),
    .pix_out_data1(pix_out_data1),
    .pix_out_valid(pix_out_valid),
    .pix_out_sof(pix_out_sof),
    .pix_out_eol(pix_out_eol),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE DATA
  // One case set per clk_fab to clk_pix ratio, each timed for exactly the periods in its run.hex
  string case_sets [2] = '{"2.0", "2.2"};
  real case_ratios [2] = '{2.0, 2.2};
  string test_name;
  string case_set;
  string case_dir;
  logic [31:0] run_words [RunWords];
  logic [31:0] pix_words [PixWords];
  logic [159:0] ahb_words [AhbWords];
  logic [127:0] exp_words [ExpWords];
  logic [191:0] seg_words [SegWords];
  logic [63:0] reset_words [ResetWords];
  logic [63:0] gate_words [GateWords];

  int latency_generated;
  int last_cycle;
  int pix_count;
  int ahb_count;
  int exp_count;
  int seg_count;
  int reset_count;
  int gate_count;
  int throughput_start;
  int throughput_end;
  bit loaded = 1'b0;

  // VERDICT
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ErrorLimit)
      $display("ERROR %s", text);
  endfunction

  // CLOCK RATIO
  function automatic bit pick_case_set();
    real ratio = fab_period_ns / period_ns;
    for (int i = 0; i < $size(case_sets); i++) begin
      if (ratio > case_ratios[i] * (1.0 - RatioTolerance) && ratio < case_ratios[i] * (1.0 + RatioTolerance)) begin
        case_set = case_sets[i];
        case_dir = {"tests/cases/", case_set, "/", test_name};
        return 1'b1;
      end
    end
    $display("ERROR no case set for clk_fab %.4f ns on clk_pix %.4f ns, a ratio of %.4f: the sets are for 2.0 and 2.2",
             fab_period_ns, period_ns, ratio);
    return 1'b0;
  endfunction

  // The cases place bus transfers against pixel events for the periods of their set, so the
  // fabric edges of the bench must not drift from them by more than a fraction of a cycle.
  function automatic bit clocks_match();
    real ratio = fab_period_ns / period_ns;
    real expected;
    real drift;
    if (run_words[12] == 0 || run_words[13] == 0) begin
      $display("ERROR case data of test '%s' give no clock periods", test_name);
      return 1'b0;
    end
    expected = real'(run_words[13]) / real'(run_words[12]);
    drift = (ratio - expected) / ratio * real'(run_words[3]);
    if (drift < 0.0)
      drift = -drift;
    if (drift > DriftLimit) begin
      $display("ERROR case set %s is timed for clk_fab %0d ps on clk_pix %0d ps, a ratio of %.6f; the bench runs %.6f, so the fabric edges drift %.3f clk_pix cycles over the run",
               case_set, run_words[13], run_words[12], expected, ratio, drift);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // LOADING
  function automatic bit load_cases();
    for (int i = 0; i < RunWords; i++)
      run_words[i] = '0;
    $readmemh({case_dir, "/run.hex"}, run_words);
    if (run_words[0] != FormatId) begin
      $display("ERROR no case data for test '%s' in %s", test_name, case_dir);
      return 1'b0;
    end
    if (!clocks_match())
      return 1'b0;
    latency_generated = int'(run_words[1]);
    last_cycle = int'(run_words[3]);
    pix_count = int'(run_words[4]);
    ahb_count = int'(run_words[5]);
    exp_count = int'(run_words[6]);
    seg_count = int'(run_words[7]);
    reset_count = int'(run_words[8]);
    throughput_start = int'(run_words[9]);
    throughput_end = int'(run_words[10]);
    gate_count = int'(run_words[11]);
    if (pix_count > PixWords || ahb_count > AhbWords || exp_count > ExpWords
        || seg_count > SegWords || seg_count < 1 || reset_count > ResetWords || gate_count > GateWords) begin
      $display("ERROR case data of test '%s' exceed the bench's arrays", test_name);
      return 1'b0;
    end
    if (pix_count > 0)
      $readmemh({case_dir, "/pix.hex"}, pix_words, 0, pix_count - 1);
    if (ahb_count > 0)
      $readmemh({case_dir, "/ahb.hex"}, ahb_words, 0, ahb_count - 1);
    if (exp_count > 0)
      $readmemh({case_dir, "/exp.hex"}, exp_words, 0, exp_count - 1);
    $readmemh({case_dir, "/seg.hex"}, seg_words, 0, seg_count - 1);
    if (reset_count > 0)
      $readmemh({case_dir, "/rst.hex"}, reset_words, 0, reset_count - 1);
    if (gate_count > 0)
      $readmemh({case_dir, "/gate.hex"}, gate_words, 0, gate_count - 1);
    return 1'b1;
  endfunction

  // START
  initial begin
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    fab_period_ns = 2.0;
    if (!$value$plusargs("fab_period_ns=%f", fab_period_ns))
      fab_period_ns = 2.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // $finish lets this block run on, so nothing below may start after a failed load
    if (!pick_case_set() || !load_cases()) begin
      $display("BENCH FAIL");
      $finish;
    end else begin
      fab_phase_ns = period_ns * real'(run_words[2]) / 1000.0;
      loaded = 1'b1;
      $display("test %s: %0d cycles, %0d output pairs in %0d segments, %0d bus transfers, L %0d in the cases",
               test_name, last_cycle, exp_count, seg_count, ahb_count, latency_generated);
      $display("clk_pix %.4f ns, clk_fab %.4f ns, case set %s", period_ns, fab_period_ns, case_set);
      fork
        // The pixel reset falls before the first clk_pix edge. From power-up it acts at the third
        // edge, behind the synchronizer's two plain flops, so outputs are judged from cycle 2.
        begin
          #(period_ns / 4.0);
          rst_pix_n = 1'b0;
        end
        // Each edge is placed at its own time from 0, so that a period the time step cannot hold
        // (0.909 ns) does not add up its rounding from edge to edge.
        begin
          longint half = 0;
          forever begin
            half++;
            #(period_ns * real'(half) / 2.0 - $realtime);
            clk_pix = ~clk_pix;
          end
        end
        begin
          longint half = 0;
          forever begin
            #(fab_phase_ns + fab_period_ns * real'(half) / 2.0 - $realtime);
            clk_fab = half % 2 == 0;
            half++;
          end
        end
      join_none
    end
  end

  initial begin
    wait (rst_fab_n === 1'b1);
    power_on = 1'b0;
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #(period_ns * (real'(last_cycle) + real'(Tail)));
    if (!finished) begin
      fail("watchdog: the run did not reach its last cycle");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // CYCLE COUNTERS
  int cycle = -1;
  int fab_cycle = -1;

  always @(posedge clk_pix)
    cycle <= cycle + 1;

  always @(posedge clk_fab)
    fab_cycle <= fab_cycle + 1;

  // PIXEL RESET EVENTS
  // Each event is placed at a fraction of a clk_pix cycle, so the reset may move at any phase.
  initial begin
    logic [63:0] word;
    real at_ns;
    wait (loaded);
    for (int i = 0; i < reset_count; i++) begin
      word = reset_words[i];
      if (word[63:60] == 4'd1) begin
        at_ns = period_ns * (real'(word[55:32]) + 0.5 + real'(word[31:0]) / 1000.0);
        if (at_ns > $realtime)
          #(at_ns - $realtime);
        rst_pix_n = word[56];
      end
    end
  end

  // PIXEL INPUTS
  int pix_index = 0;
  int idle_left = 0;

  task automatic drive_pixels();
    logic [31:0] word;
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    pix_in_eol = 1'b0;
    pix_in_data0 = '0;
    pix_in_data1 = '0;
    if (idle_left > 0) begin
      idle_left--;
      return;
    end
    if (pix_index >= pix_count)
      return;
    word = pix_words[pix_index];
    pix_index++;
    if (word[31]) begin
      idle_left = int'(word[23:0]) - 1;
      return;
    end
    pix_in_valid = word[26];
    pix_in_sof = word[25];
    pix_in_eol = word[24];
    pix_in_data1 = word[23:12];
    pix_in_data0 = word[11:0];
  endtask

  // CLOCK GATES
  // Each gate file span gives a gate's state from one edge of its clock on: open (the gated clock
  // must rise with it), closed (it must not) or not judged. Fabric gates count clk_fab edges.
  localparam logic [1:0] GateClosed = 2'd0;
  localparam logic [1:0] GateOpen = 2'd1;
  localparam logic [1:0] GateFree = 2'd2;
  localparam int PixelGates = 3;

  string gate_name [clock_gate_watch::Gates] = '{"pipeline", "refinement", "CAC", "CTRL", "CFG", "COL",
                                                 "VPS", "VSZ", "HPS", "HSZ"};
  bit gates_started = 1'b0;
  bit gates_watched = 1'b0;
  int gate_next [clock_gate_watch::Gates];
  int gate_end [clock_gate_watch::Gates];
  logic [1:0] gate_state [clock_gate_watch::Gates];
  int gate_seen [clock_gate_watch::Gates];
  int gate_open_edges [clock_gate_watch::Gates];
  int gate_closed_edges [clock_gate_watch::Gates];

  // The probes are bound only where tb/clock_gate_watch.sv is compiled, and +gates demands them.
  function automatic void start_gates();
    int found = 0;
    int gate;
    gates_started = 1'b1;
    for (int g = 0; g < clock_gate_watch::Gates; g++) begin
      found += clock_gate_watch::probes[g] > 0;
      gate_next[g] = 0;
      gate_end[g] = 0;
      gate_state[g] = GateFree;
      gate_seen[g] = clock_gate_watch::rises[g];
      gate_open_edges[g] = 0;
      gate_closed_edges[g] = 0;
    end
    if (found == 0 && clock_gate_watch::strays == 0 && !$test$plusargs("gates")) begin
      $display("clock gates not watched: no probe is bound in this build");
      return;
    end
    for (int g = 0; g < clock_gate_watch::Gates; g++)
      if (clock_gate_watch::probes[g] != 1)
        fail($sformatf("clock gates: %0d probes on the %s gate, expected one", clock_gate_watch::probes[g],
                       gate_name[g]));
    if (clock_gate_watch::strays > 0)
      fail($sformatf("clock gates: %0d probes on ICG cells of no known gate", clock_gate_watch::strays));
    if (gate_count == 0)
      fail("clock gates: the case data have no gate spans");
    for (int i = gate_count - 1; i >= 0; i--) begin
      gate = int'(gate_words[i][63:60]);
      if (gate < clock_gate_watch::Gates) begin
        if (gate_end[gate] == 0)
          gate_end[gate] = i + 1;
        gate_next[gate] = i;
      end
    end
    gates_watched = errors == 0;
  endfunction

  function automatic void judge_gate(int gate, int edge_number);
    bit rose;
    string where;
    while (gate_next[gate] < gate_end[gate] && int'(gate_words[gate_next[gate]][31:0]) <= edge_number) begin
      gate_state[gate] = gate_words[gate_next[gate]][57:56];
      gate_next[gate]++;
    end
    rose = clock_gate_watch::rises[gate] != gate_seen[gate];
    gate_seen[gate] = clock_gate_watch::rises[gate];
    where = $sformatf("%s %0d: %s gate", gate < PixelGates ? "cycle" : "fabric cycle", edge_number, gate_name[gate]);
    if (gate_state[gate] == GateOpen) begin
      gate_open_edges[gate]++;
      if (!rose)
        fail($sformatf("%s passed no clock edge where it must be open", where));
    end else if (gate_state[gate] == GateClosed) begin
      gate_closed_edges[gate]++;
      if (rose)
        fail($sformatf("%s passed a clock edge where it must be closed", where));
    end
  endfunction

  function automatic void judge_gates(int first, int last, int edge_number);
    if (!gates_started)
      start_gates();
    if (gates_watched)
      for (int g = first; g <= last; g++)
        judge_gate(g, edge_number);
  endfunction

  // EXPECTED OUTPUTS
  int latency = -1;
  int first_in = -1;
  int segment = 0;
  int seg_start [SegWords];
  int alt_count;
  bit alive [Alts];
  int next_entry [Alts];
  int end_entry [Alts];
  string last_miss [Alts];
  int pairs_seen = 0;
  int throughput_pairs = 0;

  function automatic int entry_in(int index);
    return int'(exp_words[index][127:104]);
  endfunction

  function automatic string pair_text(logic valid, logic sof, logic eol, logic [35:0] data0, logic [35:0] data1);
    return $sformatf("valid %0d sof %0d eol %0d data0 %09h data1 %09h", valid, sof, eol, data0, data1);
  endfunction

  function automatic void open_segment(int index);
    logic [191:0] word;
    word = seg_words[index];
    alt_count = int'(word[167:164]);
    for (int a = 0; a < Alts; a++) begin
      alive[a] = a < alt_count;
      next_entry[a] = int'(word[40 * a + 20 +: 20]);
      end_entry[a] = next_entry[a] + int'(word[40 * a +: 20]);
      last_miss[a] = "";
    end
  endfunction

  function automatic bit segment_closed();
    for (int a = 0; a < alt_count; a++) begin
      if (alive[a]) begin
        bit owed = 1'b0;
        for (int i = next_entry[a]; i < end_entry[a]; i++)
          if (!exp_words[i][102])
            owed = 1'b1;
        if (!owed)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void report_outcome();
    string taken = "";
    for (int a = 0; a < alt_count; a++)
      if (alive[a])
        taken = {taken, $sformatf(" %0d", a)};
    $display("segment %0d (from input cycle %0d): outcome%s of %0d", segment, seg_start[segment], taken, alt_count);
  endfunction

  function automatic void report_segment(int now);
    fail($sformatf("cycle %0d: output matches no expected outcome of segment %0d (from input cycle %0d)",
                   now, segment, seg_start[segment]));
    for (int a = 0; a < alt_count; a++)
      if (errors <= ErrorLimit)
        $display("  outcome %0d: %s", a, last_miss[a]);
  endfunction

  function automatic void check_outputs(int now);
    logic [127:0] word;
    bit any_alive;
    bit quiet;
    int due;

    quiet = pix_out_sof == 1'b0 && pix_out_eol == 1'b0 && pix_out_data0 == '0 && pix_out_data1 == '0;
    if (pix_out_valid)
      pairs_seen++;

    // latency from the first pair
    if (latency < 0) begin
      if (pix_out_valid) begin
        if (first_in < 0) begin
          fail($sformatf("cycle %0d: output where none is expected: %s", now,
                         pair_text(pix_out_valid, pix_out_sof, pix_out_eol, pix_out_data0, pix_out_data1)));
          return;
        end
        latency = now - FlushCycles - first_in;
        $display("cycle %0d: first output pair, L measured as %0d", now, latency);
        if (latency < 0 || latency > LatencyMax)
          fail($sformatf("cycle %0d: first pair gives L = %0d, outside 0 to %0d", now, latency, LatencyMax));
      end else begin
        if (!quiet)
          fail($sformatf("cycle %0d: output not zero while valid is low: %s", now,
                         pair_text(pix_out_valid, pix_out_sof, pix_out_eol, pix_out_data0, pix_out_data1)));
        if (first_in >= 0 && now == first_in + FlushCycles + LatencyMax + 1)
          fail($sformatf("cycle %0d: no output yet, the first pair was due by cycle %0d",
                         now, first_in + FlushCycles + LatencyMax));
        return;
      end
    end

    // segment by input time
    while (segment + 1 < seg_count && seg_start[segment + 1] <= now - FlushCycles - latency) begin
      if (alt_count > 0 && !segment_closed())
        report_segment(now);
      else if (alt_count > 1)
        report_outcome();
      segment++;
      open_segment(segment);
    end

    any_alive = 1'b0;
    for (int a = 0; a < alt_count; a++) begin
      if (!alive[a])
        continue;
      if (next_entry[a] < end_entry[a]) begin
        word = exp_words[next_entry[a]];
        due = int'(word[127:104]) + FlushCycles + latency;
      end else begin
        word = '0;
        due = -1;
      end
      if (due >= 0 && due < now) begin
        last_miss[a] = $sformatf("pair due at cycle %0d never came", due);
        alive[a] = 1'b0;
      end else if (due == now) begin
        if (pix_out_valid) begin
          if (pix_out_sof != word[101] || pix_out_eol != word[100]
              || pix_out_data0 != word[35:0] || pix_out_data1 != word[71:36]) begin
            last_miss[a] = $sformatf("got %s, expected %s (input cycle %0d)",
                                     pair_text(pix_out_valid, pix_out_sof, pix_out_eol, pix_out_data0, pix_out_data1),
                                     pair_text(1'b1, word[101], word[100], word[35:0], word[71:36]),
                                     int'(word[127:104]));
            alive[a] = 1'b0;
          end else begin
            next_entry[a]++;
          end
        end else if (word[102]) begin
          next_entry[a]++;
          if (!quiet) begin
            last_miss[a] = $sformatf("output not zero while valid is low: %s",
                                     pair_text(pix_out_valid, pix_out_sof, pix_out_eol, pix_out_data0, pix_out_data1));
            alive[a] = 1'b0;
          end
        end else begin
          last_miss[a] = $sformatf("missing pair, expected %s (input cycle %0d)",
                                   pair_text(1'b1, word[101], word[100], word[35:0], word[71:36]),
                                   int'(word[127:104]));
          alive[a] = 1'b0;
        end
      end else if (pix_out_valid) begin
        last_miss[a] = $sformatf("unexpected pair %s",
                                 pair_text(pix_out_valid, pix_out_sof, pix_out_eol, pix_out_data0, pix_out_data1));
        alive[a] = 1'b0;
      end else if (!quiet) begin
        last_miss[a] = $sformatf("output not zero while valid is low: %s",
                                 pair_text(pix_out_valid, pix_out_sof, pix_out_eol, pix_out_data0, pix_out_data1));
        alive[a] = 1'b0;
      end
      any_alive |= alive[a];
    end

    if (!any_alive && alt_count > 0) begin
      report_segment(now);
      // carry on from the next segment, so that one fault is reported once
      alt_count = 0;
    end

    if (throughput_start >= 0 && pix_out_valid
        && now >= throughput_start + FlushCycles + latency && now <= throughput_end + FlushCycles + latency)
      throughput_pairs++;
  endfunction

  always @(negedge clk_pix) begin
    if (loaded && cycle >= 0 && !finished) begin
      judge_gates(0, PixelGates - 1, cycle);
      if (cycle >= 2)
        check_outputs(cycle);
      drive_pixels();
      if (cycle == last_cycle || errors >= ErrorLimit)
        finish_run();
    end
  end

  // AHB MASTER
  int command = 0;
  int data_command = -1;
  int data_stage = 0;
  int held_cycles = 0;
  int transfers = 0;
  logic [31:0] noise = 32'h1D87_2B41;

  function automatic logic [159:0] command_word(int index);
    return ahb_words[index];
  endfunction

  // in_reset is set when the edge that started this cycle saw rst_fab_n low.
  function automatic void check_response(int now, bit in_reset);
    logic [159:0] word;
    logic [3:0] expect_code;
    logic [31:0] expect_data;
    logic [31:0] mask;
    string what;

    if (data_command < 0) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)
        fail($sformatf("fabric cycle %0d: %s bus gives hreadyout %0d hresp %0d hrdata %08h", now,
                       in_reset ? "reset" : "idle", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      return;
    end

    word = command_word(data_command);
    expect_code = word[135:132];
    expect_data = word[63:32];
    mask = word[31:0];
    what = $sformatf("fabric cycle %0d: transfer %0d (%s %03h, size %0d, trans %0d, sel %0d)", now, data_command,
                     word[130] ? "write" : "read", word[123:112], word[126:124], word[129:128], word[131]);

    // a held transfer waits out the reset, then ends like any ERROR
    if (expect_code == ExpectHeld && data_stage == 0 && in_reset) begin
      if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)
        fail($sformatf("%s: held through the reset gives hreadyout %0d hresp %0d hrdata %08h, expected 0 0 0",
                       what, ahb_hreadyout, ahb_hresp, ahb_hrdata));
      held_cycles++;
      return;
    end
    if (expect_code == ExpectHeld) begin
      if (held_cycles == 0)
        fail($sformatf("%s: taken during the reset but never held", what));
      expect_code = ExpectError;
    end

    case (expect_code)
      ExpectOkay: begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("%s: hreadyout %0d hresp %0d, expected OKAY with no wait", what, ahb_hreadyout, ahb_hresp));
        else if (!word[130] && ((ahb_hrdata ^ expect_data) & ~mask) != '0)
          fail($sformatf("%s: read %08h, expected %08h (don't care %08h)", what, ahb_hrdata, expect_data, mask));
        else if (word[130] && ahb_hrdata !== '0)
          fail($sformatf("%s: hrdata %08h in a write data phase", what, ahb_hrdata));
        data_command = -1;
      end
      ExpectError: begin
        if (data_stage == 0) begin
          if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1 || ahb_hrdata !== '0)
            fail($sformatf("%s: first ERROR cycle gives hreadyout %0d hresp %0d hrdata %08h",
                           what, ahb_hreadyout, ahb_hresp, ahb_hrdata));
          data_stage = 1;
        end else begin
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1 || ahb_hrdata !== '0)
            fail($sformatf("%s: second ERROR cycle gives hreadyout %0d hresp %0d hrdata %08h",
                           what, ahb_hreadyout, ahb_hresp, ahb_hrdata));
          data_command = -1;
        end
      end
      default: begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)
          fail($sformatf("%s: no-effect transfer gives hreadyout %0d hresp %0d hrdata %08h",
                         what, ahb_hreadyout, ahb_hresp, ahb_hrdata));
        data_command = -1;
      end
    endcase
  endfunction

  always @(negedge clk_fab) begin
    logic [159:0] word;
    logic [63:0] reset_word;
    int take;
    int shown;
    int now;

    if (loaded && fab_cycle >= 0 && !finished) begin
      now = fab_cycle;

      // data phase, judged before this cycle's reset level is driven
      if (data_command >= 0) begin
        word = command_word(data_command);
        ahb_hwdata = word[95:64];
      end else begin
        ahb_hwdata = noise;
      end
      // From power-up the AHB outputs are defined from the second clk_fab edge, so the
      // cycle after the first one is not judged.
      if (now > 0)
        check_response(now, !rst_fab_n);
      judge_gates(PixelGates, clock_gate_watch::Gates - 1, now);

      // fabric reset, applied in the cycle it names
      for (int i = 0; i < reset_count; i++) begin
        reset_word = reset_words[i];
        if (reset_word[63:60] == 4'd2 && int'(reset_word[55:32]) == now)
          rst_fab_n = reset_word[56];
      end

      // address phase
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      hready_low = 1'b0;
      ahb_hsel = noise[3] & noise[7];
      ahb_htrans = 2'b00;
      ahb_hwrite = noise[5];
      ahb_hsize = noise[10:8];
      ahb_haddr = noise[23:12];
      if (command < ahb_count && int'(command_word(command)[159:136]) < now) begin
        fail($sformatf("fabric cycle %0d: transfer %0d was due at cycle %0d", now, command,
                       int'(command_word(command)[159:136])));
        command = ahb_count;
      end

      // A transfer is shown from the cycle after the previous address phase and must be taken
      // exactly in its cycle, so every wait state that holds it is checked as well.
      if (command < ahb_count) begin
        word = command_word(command);
        take = int'(word[159:136]);
        shown = take - int'(word[111:96]);
        if (now >= shown) begin
          ahb_hsel = word[131];
          ahb_hwrite = word[130];
          ahb_htrans = word[129:128];
          ahb_hsize = word[126:124];
          ahb_haddr = word[123:112];
        end
        if (now == take) begin
          if (ahb_hreadyout !== 1'b1 || data_command >= 0)
            fail($sformatf("fabric cycle %0d: transfer %0d cannot start, the bus is not ready", now, command));
          hready_low = word[127];
          data_command = command;
          data_stage = 0;
          held_cycles = 0;
          command++;
          transfers++;
        end else if (now >= shown && ahb_hreadyout !== 1'b0) begin
          fail($sformatf("fabric cycle %0d: transfer %0d is taken here, but it was due at cycle %0d",
                         now, command, take));
        end
      end
    end
  end

  // END OF RUN
  task automatic finish_run();
    real throughput;
    finished = 1'b1;
    if (errors >= ErrorLimit)
      $display("stopped at cycle %0d after %0d errors", cycle, errors);
    if (latency < 0 && first_in >= 0)
      fail("no output pair came");
    if (latency >= 0 && alt_count > 0 && !segment_closed())
      report_segment(cycle);
    else if (alt_count > 1)
      report_outcome();
    for (int s = segment + 1; s < seg_count && errors < ErrorLimit; s++) begin
      open_segment(s);
      if (!segment_closed())
        fail($sformatf("segment %0d was never reached", s));
    end
    if (errors < ErrorLimit && (command < ahb_count || data_command >= 0))
      fail($sformatf("only %0d of %0d bus transfers completed", command, ahb_count));
    if (latency >= 0) begin
      $display("FIGURE latency_extra_cycles %0d", latency);
      if (latency != latency_generated)
        fail($sformatf("L is %0d but the cases were generated with L = %0d: regenerate them with the frozen figure",
                       latency, latency_generated));
    end
    if (throughput_start >= 0) begin
      throughput = 2.0 * real'(throughput_pairs) / real'(throughput_end - throughput_start + 1);
      $display("FIGURE throughput_ppc %.4f", throughput);
      if (throughput < 2.0)
        fail($sformatf("throughput %.4f pixels per cycle over the full-rate lines", throughput));
    end
    if (gates_watched)
      for (int g = 0; g < clock_gate_watch::Gates; g++)
        $display("clock gate %s: %0d open and %0d closed edges judged", gate_name[g], gate_open_edges[g],
                 gate_closed_edges[g]);
    $display("%0d output pairs and %0d bus transfers checked, %0d errors", pairs_seen, transfers, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // SEGMENT TABLE
  initial begin
    wait (loaded);
    for (int s = 0; s < seg_count; s++)
      seg_start[s] = int'(seg_words[s][191:168]);
    for (int i = 0; i < exp_count; i++) begin
      if (first_in < 0 || entry_in(i) < first_in)
        first_in = entry_in(i);
    end
    open_segment(0);
  end

endmodule
