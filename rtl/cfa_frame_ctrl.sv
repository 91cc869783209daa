// Line-slot grid, input contract checks, and per-slot frame records that carry each row's settings.
module cfa_frame_ctrl #(
  parameter int LATENCY = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sof_port,      // pix_in_sof with pix_in_valid, straight from the pins
  input  logic        sof_s01,
  input  logic        valid_s01,
  input  logic        eol_s01,
  input  logic        settings_valid,
  input  logic [67:0] settings,
  output logic [7:0]  pos_s01,       // slot position of the pair in s01
  output logic        busy,
  output logic [7:0]  fe_col,
  output logic        fe_odd,
  output logic        fe_bypass,
  output logic        fe_row,
  output logic        fe_sel_load,
  output logic [5:0]  fe_sel,
  output logic [7:0]  be_first,
  output logic [7:0]  be_last,
  output logic        be_top,
  output logic        be_row,
  output logic [2:0]  be_tag,
  output logic        be_bypass,
  output logic        be_sel_load,
  output logic [5:0]  be_sel,
  output logic        kill_all,
  output logic        kill_one,
  output logic [2:0]  kill_tag,
  output logic [4:0]  status_event
);

  localparam int RECORDS = 5;

  // SLOT GRID
  logic pstart_s01;    // pos_s01 == 0
  logic plast_s01;     // pos_s01 == 255
  logic ongrid_s01;    // the s01 pair falls on a slot start of the running grid
  logic tail_load;     // pos_s01 == 254
  logic be_load;       // pos_s01 == 11

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_s01 <= 8'd0;
      pstart_s01 <= 1'b0;
      plast_s01 <= 1'b0;
      ongrid_s01 <= 1'b0;
      tail_load <= 1'b0;
      be_load <= 1'b0;
      be_sel_load <= 1'b0;
    end else begin
      pos_s01 <= sof_port ? 8'd0 : pos_s01 + 8'd1;
      pstart_s01 <= sof_port || pos_s01 == 8'd255;
      plast_s01 <= !sof_port && pos_s01 == 8'd254;
      ongrid_s01 <= pos_s01 == 8'd255;
      tail_load <= !sof_port && pos_s01 == 8'd253;
      be_load <= !sof_port && pos_s01 == 8'd10;
      be_sel_load <= !sof_port && pos_s01 == 8'd11;
    end
  end

  assign fe_sel_load = pstart_s01;

  // SETTINGS AT THE SOF
  // Taken in the sof's port cycle so that the record of line 0 can be built in s01.
  logic [67:0] in_set;
  logic        in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_set <= '0;
      in_valid <= 1'b0;
    end else if (sof_port) begin
      in_set <= settings;
      in_valid <= settings_valid;
    end
  end

  logic        set_bypass_cac;
  logic        set_bypass_refine;
  logic [7:0]  set_col;
  logic [15:0] set_vps;
  logic [12:0] set_vsz;
  logic [15:0] set_hps;
  logic [12:0] set_hsz;
  logic [16:0] win_bottom;
  logic [16:0] win_right;
  logic        col_ok;
  logic        set_ok;
  logic [7:0]  set_first;
  logic [7:0]  set_last;

  assign set_bypass_cac = in_set[0];
  assign set_bypass_refine = in_set[1];
  assign set_col = in_set[9:2];
  assign set_vps = in_set[25:10];
  assign set_vsz = in_set[38:26];
  assign set_hps = in_set[54:39];
  assign set_hsz = in_set[67:55];

  assign win_bottom = {1'b0, set_vps} + {4'd0, set_vsz};
  assign win_right = {1'b0, set_hps} + {4'd0, set_hsz};
  assign col_ok = set_col == 8'hE4 || set_col == 8'hB1 || set_col == 8'h4E || set_col == 8'h1B;
  assign set_ok = in_valid && win_right <= 17'd511 && set_hsz >= 13'd15 && set_vsz >= 13'd7 && col_ok;
  assign set_first = set_hps[8:1];
  assign set_last = set_hps[8:1] + set_hsz[8:1];

  // RECEIVING FRAME
  logic        rx;            // lines of the current frame are arriving
  logic        rx_ok;
  logic [2:0]  rx_tag;
  logic [16:0] rx_next;       // line index of the next line, held once past the window
  logic        rx_cur_last;   // the line arriving is the window's last
  logic        rx_done;       // the window's last line has been received

  // Window row bounds
  logic [16:0] row_top1;
  logic [16:0] row_top2;
  logic [16:0] row_bottom;

  always_ff @(posedge clk) begin
    row_top1 <= {1'b0, set_vps} + 17'd1;
    row_top2 <= {1'b0, set_vps} + 17'd2;
    row_bottom <= win_bottom;
  end

  // Next line against the window
  logic nx_win;
  logic nx_y0;
  logic nx_y1;
  logic nx_y2;
  logic nx_ylast;
  logic nx_line1;
  logic nx_past;

  always_ff @(posedge clk) begin
    nx_win <= rx_next >= {1'b0, set_vps} && rx_next <= row_bottom;
    nx_y0 <= rx_next == {1'b0, set_vps};
    nx_y1 <= rx_next == row_top1;
    nx_y2 <= rx_next == row_top2;
    nx_ylast <= rx_next == row_bottom;
    nx_line1 <= rx_next == 17'd1;
    nx_past <= rx_next > row_bottom;
  end

  // CONTRACT CHECKS
  logic       offgrid;
  logic       line_next;
  logic       frame_end;
  logic       rx_eff;
  logic       line_error;
  logic [2:0] error_tag;
  logic       line_complete;
  logic       short_frame;

  assign offgrid = sof_s01 && !ongrid_s01;
  assign line_next = pstart_s01 && !sof_s01 && rx && valid_s01;
  assign frame_end = rx && (sof_s01 || (pstart_s01 && !valid_s01));

  // An sof starts the frame that the same beat is checked against. A frame without settings,
  // or with invalid ones, has no rows but is held to the contract all the same.
  assign rx_eff = sof_s01 || rx;
  assign line_error = rx_eff && (pstart_s01 ? valid_s01 && eol_s01 : !valid_s01 || eol_s01 != plast_s01);
  assign error_tag = sof_s01 ? rx_tag + 3'd1 : rx_tag;
  assign line_complete = rx_cur_last && !offgrid;
  assign short_frame = frame_end && rx_ok && !rx_done && !line_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx <= 1'b0;
      rx_ok <= 1'b0;
      rx_tag <= 3'd0;
      rx_next <= 17'd0;
      rx_cur_last <= 1'b0;
      rx_done <= 1'b0;
    end else if (sof_s01) begin
      rx <= !line_error;
      rx_ok <= set_ok;
      rx_tag <= rx_tag + 3'd1;
      rx_next <= 17'd1;
      rx_cur_last <= 1'b0;
      rx_done <= 1'b0;
    end else if (line_error || frame_end) begin
      rx <= 1'b0;
    end else if (line_next) begin
      rx_next <= nx_past ? rx_next : rx_next + 17'd1;
      rx_cur_last <= nx_ylast;
      rx_done <= rx_done || rx_cur_last;
    end
  end

  // SLOT RECORDS
  // Record 0 is the line arriving in the current slot, record k the line of k slots before.
  logic       rec_line [RECORDS];    // a line of a live frame with valid settings
  logic       rec_start [RECORDS];   // line 0 of its frame
  logic [2:0] rec_tag [RECORDS];
  logic       rec_win [RECORDS];
  logic       rec_y0 [RECORDS];
  logic       rec_y1 [RECORDS];
  logic       rec_y2 [RECORDS];
  logic       rec_line1 [RECORDS];   // line 1 of its frame
  logic       rec_odd [RECORDS];
  logic       rec_out [RECORDS];     // the row will be output
  logic [7:0] rec_first [RECORDS];
  logic [7:0] rec_last [RECORDS];
  logic [7:0] rec_col [RECORDS];
  logic       rec_bref [RECORDS];
  logic       rec_bcac [RECORDS];

  logic hit [RECORDS];
  logic line_live [RECORDS];
  logic out_live [RECORDS];
  logic out_next [RECORDS];
  logic third_line;

  for (genvar k = 0; k < RECORDS; k++) begin : g_hit
    assign hit[k] = offgrid || (line_error && rec_tag[k] == error_tag);
    assign line_live[k] = rec_line[k] && !hit[k];
    assign out_live[k] = rec_out[k] && !hit[k];
  end

  // Rows 0 and 1 are output once line 2 of the window has been received.
  assign third_line = line_live[0] && rec_y2[0];

  assign out_next[0] = 1'b0;
  assign out_next[1] = pstart_s01 ? line_live[0] && rec_win[0] && !rec_y0[0] && !rec_y1[0] : out_live[1];
  assign out_next[2] = pstart_s01 ? out_live[1] || (third_line && line_live[1]) : out_live[2];
  assign out_next[3] = pstart_s01 ? out_live[2] || (third_line && line_live[2]) : out_live[3];
  assign out_next[4] = pstart_s01 ? out_live[3] : out_live[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < RECORDS; k++) begin
        rec_line[k] <= 1'b0;
        rec_start[k] <= 1'b0;
        rec_tag[k] <= 3'd0;
        rec_win[k] <= 1'b0;
        rec_y0[k] <= 1'b0;
        rec_y1[k] <= 1'b0;
        rec_y2[k] <= 1'b0;
        rec_line1[k] <= 1'b0;
        rec_odd[k] <= 1'b0;
        rec_out[k] <= 1'b0;
        rec_first[k] <= 8'd0;
        rec_last[k] <= 8'd0;
        rec_col[k] <= 8'd0;
        rec_bref[k] <= 1'b0;
        rec_bcac[k] <= 1'b0;
      end
    end else if (pstart_s01) begin
      for (int k = 1; k < RECORDS; k++) begin
        rec_line[k] <= line_live[k - 1];
        rec_start[k] <= rec_start[k - 1];
        rec_tag[k] <= rec_tag[k - 1];
        rec_win[k] <= rec_win[k - 1];
        rec_y0[k] <= rec_y0[k - 1];
        rec_y1[k] <= rec_y1[k - 1];
        rec_y2[k] <= rec_y2[k - 1];
        rec_line1[k] <= rec_line1[k - 1];
        rec_odd[k] <= rec_odd[k - 1];
        rec_out[k] <= out_next[k];
        rec_first[k] <= rec_first[k - 1];
        rec_last[k] <= rec_last[k - 1];
        rec_col[k] <= rec_col[k - 1];
        rec_bref[k] <= rec_bref[k - 1];
        rec_bcac[k] <= rec_bcac[k - 1];
      end
      rec_out[0] <= 1'b0;
      rec_first[0] <= set_first;
      rec_last[0] <= set_last;
      rec_col[0] <= set_col;
      rec_bref[0] <= set_bypass_refine;
      rec_bcac[0] <= set_bypass_cac;
      if (sof_s01) begin
        rec_line[0] <= set_ok && !line_error;
        rec_start[0] <= 1'b1;
        rec_tag[0] <= rx_tag + 3'd1;
        rec_win[0] <= set_vps == 16'd0;
        rec_y0[0] <= set_vps == 16'd0;
        rec_y1[0] <= 1'b0;
        rec_y2[0] <= 1'b0;
        rec_line1[0] <= 1'b0;
        rec_odd[0] <= set_vps[0];
      end else begin
        rec_line[0] <= line_next && rx_ok && !line_error;
        rec_start[0] <= 1'b0;
        rec_tag[0] <= rx_tag;
        rec_win[0] <= nx_win;
        rec_y0[0] <= nx_y0;
        rec_y1[0] <= nx_y1;
        rec_y2[0] <= nx_y2;
        rec_line1[0] <= nx_line1;
        rec_odd[0] <= !rec_odd[0];   // rx_next stops past the window, the parity goes on
      end
    end else begin
      for (int k = 0; k < RECORDS; k++) begin
        rec_line[k] <= line_live[k];
        rec_out[k] <= out_live[k];
      end
    end
  end

  // FRONT-END CONTEXT
  // Centre row is record 1 until the shift at pos 0, row s-1 record 0, row s the pair in s01.
  // Rows are mirrored at the frame's first and last received line, and every line of the
  // frame is processed, because rows around the window are its real neighbours.
  logic fe_below1;
  logic fe_below2;

  assign fe_below1 = line_live[0] && !rec_start[0];
  assign fe_below2 = fe_below1 && line_next && rx_ok && !line_error;
  assign fe_sel = {fe_below1 && !fe_below2, !fe_below1, !fe_below1, rec_start[1], rec_line1[1], rec_start[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_col <= 8'd0;
      fe_odd <= 1'b0;
      fe_bypass <= 1'b0;
      fe_row <= 1'b0;
    end else if (plast_s01) begin
      fe_col <= rec_col[1];
      fe_odd <= rec_odd[1];
      fe_bypass <= rec_bref[1];
      fe_row <= line_live[1];
    end
  end

  // BACK-END CONTEXT
  logic be_below1;
  logic be_below2;
  logic be_hit;

  assign be_below1 = rec_line[3] && !rec_start[3];
  assign be_below2 = be_below1 && rec_line[2] && !rec_start[2];
  assign be_sel = {be_below1 && !be_below2, !be_below1, !be_below1, rec_start[4], rec_line1[4], rec_start[4]};
  assign be_hit = offgrid || (line_error && be_tag == error_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      be_first <= 8'd0;
      be_last <= 8'd0;
      be_top <= 1'b0;
      be_row <= 1'b0;
      be_tag <= 3'd0;
      be_bypass <= 1'b0;
    end else if (be_load) begin
      be_first <= rec_first[4];
      be_last <= rec_last[4];
      be_top <= rec_y0[4];
      be_row <= out_live[4];
      be_tag <= rec_tag[4];
      be_bypass <= rec_bcac[4];
    end else if (be_hit) begin
      be_row <= 1'b0;
    end
  end

  // OWED OUTPUT
  // Each tail counts the port cycles left until the last output pair of a back-end row.
  logic [8:0] tail_a;
  logic [2:0] tail_a_tag;
  logic [8:0] tail_b;
  logic [2:0] tail_b_tag;
  logic       tail_a_hit;
  logic       tail_b_hit;
  logic       owed_s01;

  assign tail_a_hit = offgrid || (line_error && tail_a_tag == error_tag);
  assign tail_b_hit = offgrid || (line_error && tail_b_tag == error_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_a <= 9'd0;
      tail_a_tag <= 3'd0;
      tail_b <= 9'd0;
      tail_b_tag <= 3'd0;
    end else if (tail_load) begin
      tail_a <= out_live[3] ? 9'(rec_last[3]) + 9'(LATENCY + 1) : 9'd0;
      tail_a_tag <= rec_tag[3];
      tail_b <= tail_a_hit || tail_a < 9'd2 ? 9'd0 : tail_a - 9'd1;
      tail_b_tag <= tail_a_tag;
    end else begin
      tail_a <= tail_a_hit || tail_a == 9'd0 ? 9'd0 : tail_a - 9'd1;
      tail_b <= tail_b_hit || tail_b == 9'd0 ? 9'd0 : tail_b - 9'd1;
    end
  end

  // Owed at the port cycle of the pair now entering s01
  always_ff @(posedge clk) begin
    if (!rst_n)
      owed_s01 <= 1'b0;
    else
      owed_s01 <= (tail_a != 9'd0 && !tail_a_hit) || (tail_b != 9'd0 && !tail_b_hit) || out_next[1] || out_next[2] || out_next[3];
  end

  // ACTIVITY
  logic any_line;

  always_comb begin
    any_line = 1'b0;
    for (int k = 0; k < RECORDS; k++)
      any_line = any_line || rec_line[k];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= sof_s01 || (rx && rx_ok) || any_line || tail_a != 9'd0 || tail_b != 9'd0;
  end

  // DROPS AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill_all <= 1'b0;
      kill_one <= 1'b0;
      kill_tag <= 3'd0;
      status_event <= 5'd0;
    end else begin
      kill_all <= offgrid;
      kill_one <= line_error;
      kill_tag <= error_tag;
      status_event[0] <= short_frame;
      status_event[1] <= offgrid && owed_s01;
      status_event[2] <= line_error;
      status_event[3] <= sof_s01 && in_valid && !set_ok;
      status_event[4] <= sof_s01 && !in_valid;
    end
  end

endmodule
