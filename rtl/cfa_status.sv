// STATUS sticky flags, kept on clk_pix and read and cleared from clk_fab.
module cfa_status (
  input  logic       clk_pix,
  input  logic       rst_pix_n,
  input  logic [4:0] status_event,
  input  logic       clk_fab,
  input  logic [4:0] status_clear,
  output logic [4:0] status_flags
);

  logic [4:0] flags;
  logic [4:0] clear_request;
  logic [4:0] clear_sync;

  // SYNCHRONIZERS
  for (genvar i = 0; i < 5; i++) begin : g_bit
    cfa_sync u_clear_sync (
      .clk (clk_pix),
      .d   (clear_request[i]),
      .q   (clear_sync[i])
    );

    cfa_sync u_flag_sync (
      .clk (clk_fab),
      .d   (flags[i]),
      .q   (status_flags[i])
    );
  end

  // PIXEL SIDE
  // A clear wins over an event in the same cycle
  always_ff @(posedge clk_pix) begin
    if (!rst_pix_n) flags <= 5'd0;
    else            flags <= (flags | status_event) & ~clear_sync;
  end

  // FABRIC SIDE
  // A clear request is a level held until the flag reads low, so a reset on either side cannot raise a flag.
  // Not reset, so that a clear whose data phase ends at the first edge of a fabric reset still acts.
  always_ff @(posedge clk_fab) begin
    clear_request <= status_clear | (clear_request & status_flags);
  end

endmodule
