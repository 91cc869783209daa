// AHB-Lite slave and register file on clk_fab.
module cfa_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // Only htrans[1] and the low half of hwdata carry anything here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        hold,
  output logic [64:0] programmed_set,   // settings layout without its fixed bits
  output logic        programmed_write,
  input  logic        settings_busy,
  input  logic        settings_valid,
  input  logic [4:0]  status_flags,
  output logic [4:0]  status_clear
);

  // REGISTER INDEX
  localparam int CTRL   = 0;
  localparam int CFG    = 1;
  localparam int COL    = 2;
  localparam int VPS    = 3;
  localparam int VSZ    = 4;
  localparam int HPS    = 5;
  localparam int HSZ    = 6;
  localparam int STATUS = 7;

  // ADDRESS PHASE
  logic       transfer;
  logic [7:0] select;
  logic       allowed;

  assign transfer = hsel & hready & htrans[1];

  always_comb begin
    select = '0;
    case (haddr)
      12'h000: select[CTRL]   = 1'b1;
      12'h004: select[CFG]    = 1'b1;
      12'h00C: select[COL]    = 1'b1;
      12'h010: select[VPS]    = 1'b1;
      12'h014: select[VSZ]    = 1'b1;
      12'h018: select[HPS]    = 1'b1;
      12'h01C: select[HSZ]    = 1'b1;
      12'h024: select[STATUS] = 1'b1;
      default: select = '0;
    endcase
  end

  assign allowed = (hsize == 3'd2) & (|select);

  // DATA PHASE
  logic [7:0] data_select;   // one-hot, OKAY transfers only
  logic       data_write;
  logic       error_first;
  logic       error_second;
  logic       held;          // taken during the reset, waiting for its ERROR

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_select <= '0;
      data_write  <= 1'b0;
      error_first <= 1'b0;
    end else if (held) begin
      error_first <= 1'b1;
    end else if (hready) begin
      data_select <= (transfer & allowed) ? select : '0;
      data_write  <= hwrite;
      error_first <= transfer & ~allowed;
    end else begin
      error_first <= 1'b0;
    end
  end

  // Not reset, so that a transfer taken in the reset is answered after it and an ERROR in
  // progress gets its second cycle. Both take known values at the first edge with hready high.
  always_ff @(posedge clk) begin
    held <= !rst_n && (hready ? transfer : held);
    error_second <= error_first;
  end

  assign hreadyout = ~error_first & ~held;
  assign hresp     = error_first | error_second;

  // WRITE STROBES AND CLOCK GATES
  logic [7:0] write_strobe;
  logic [6:0] register_clock;

  assign write_strobe = data_write ? data_select : '0;

  // The reset opens every gate so that the synchronous reset reaches the registers
  for (genvar i = CTRL; i <= HSZ; i++) begin : g_gate
    cfa_clock_gate u_gate (
      .clk     (clk),
      .en      (write_strobe[i] | ~rst_n),
      .test_en (scan_en),
      .gclk    (register_clock[i])
    );
  end

  // REGISTERS
  logic [1:0]  bypass;
  logic [7:0]  col;
  logic [15:0] vps;
  logic [12:1] vsz;
  logic [15:1] hps;
  logic [12:1] hsz;

  always_ff @(posedge register_clock[CTRL]) begin
    if (!rst_n) hold <= 1'b0;
    else        hold <= hwdata[0];
  end

  always_ff @(posedge register_clock[CFG]) begin
    if (!rst_n) bypass <= 2'b00;
    else        bypass <= hwdata[1:0];
  end

  always_ff @(posedge register_clock[COL]) begin
    if (!rst_n) col <= 8'hE4;
    else        col <= hwdata[7:0];
  end

  always_ff @(posedge register_clock[VPS]) begin
    if (!rst_n) vps <= 16'h0000;
    else        vps <= hwdata[15:0];
  end

  always_ff @(posedge register_clock[VSZ]) begin
    if (!rst_n) vsz <= 12'h01F;
    else        vsz <= hwdata[12:1];
  end

  always_ff @(posedge register_clock[HPS]) begin
    if (!rst_n) hps <= 15'h0000;
    else        hps <= hwdata[15:1];
  end

  always_ff @(posedge register_clock[HSZ]) begin
    if (!rst_n) hsz <= 12'h0FF;
    else        hsz <= hwdata[12:1];
  end

  assign programmed_set   = {hsz, hps, vsz, vps, col, bypass};
  assign programmed_write = |write_strobe[HSZ:CFG];
  assign status_clear     = write_strobe[STATUS] ? hwdata[4:0] : 5'd0;

  // READ DATA
  logic [7:0] read_select;

  assign read_select = data_write ? '0 : data_select;

  assign hrdata = ({32{read_select[CTRL]}}   & {31'd0, hold})
                | ({32{read_select[CFG]}}    & {30'd0, bypass})
                | ({32{read_select[COL]}}    & {24'd0, col})
                | ({32{read_select[VPS]}}    & {16'd0, vps})
                | ({32{read_select[VSZ]}}    & {19'd0, vsz, 1'b1})
                | ({32{read_select[HPS]}}    & {16'd0, hps, 1'b0})
                | ({32{read_select[HSZ]}}    & {19'd0, hsz, 1'b1})
                | ({32{read_select[STATUS]}} & {22'd0, settings_busy, settings_valid, 3'd0, status_flags});

endmodule
