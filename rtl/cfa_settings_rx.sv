// Pixel side of the settings transfer.
module cfa_settings_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settings_req,        // clk_fab
  input  logic [64:0] transfer_copy,       // clk_fab, held while settings_req is high
  output logic        settings_ack,
  output logic        settings_valid,
  output logic [67:0] settings
);

  // REQUEST EDGE
  logic req_sync;
  logic capture;

  cfa_sync u_req_sync (
    .clk (clk),
    .d   (settings_req),
    .q   (req_sync)
  );

  // Not reset, so that the handshake runs to its end through a pixel reset
  always_ff @(posedge clk) begin
    settings_ack <= req_sync;
  end

  assign capture = req_sync & ~settings_ack;

  // PENDING SET
  logic [64:0] pending;

  always_ff @(posedge clk) begin
    if (capture) pending <= transfer_copy;
  end

  // A capture during the reset leaves the flag low, so the refresh request stays up and the copy comes again
  always_ff @(posedge clk) begin
    if (!rst_n)       settings_valid <= 1'b0;
    else if (capture) settings_valid <= 1'b1;
  end

  // Fixed bits: VSZ and HSZ bit 0 read 1, HPS bit 0 reads 0
  assign settings = {pending[64:53], 1'b1, pending[52:38], 1'b0, pending[37:26], 1'b1, pending[25:0]};

endmodule
