// Fabric side of the settings transfer.
module cfa_settings_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        programmed_write,
  input  logic [64:0] programmed_set,
  input  logic        settings_ack,        // clk_pix
  input  logic        settings_valid,      // clk_pix
  output logic        settings_req,
  output logic [64:0] transfer_copy,
  output logic        busy,
  output logic        valid_sync
);

  // SYNCHRONIZERS
  logic ack_sync;

  cfa_sync u_ack_sync (
    .clk (clk),
    .d   (settings_ack),
    .q   (ack_sync)
  );

  cfa_sync u_valid_sync (
    .clk (clk),
    .d   (settings_valid),
    .q   (valid_sync)
  );

  // SETTLING AFTER RESET
  // The reset drops the request, but a pixel side that was about to capture can still take the copy and
  // acknowledge for a few cycles. Loading waits three cycles after the reset so that the synchronized
  // acknowledge shows the drained handshake, not a stale level.
  logic [1:0] settle_count;
  logic       settled;

  assign settled = &settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n)        settle_count <= 2'd0;
    else if (!settled) settle_count <= settle_count + 2'd1;
  end

  // HANDSHAKE
  logic changed;
  logic idle;
  logic load;
  logic start;

  // A pixel side without valid settings gets the copy again, whatever HOLD is
  assign idle  = settled & ~settings_req & ~ack_sync;
  assign load  = idle & changed & ~hold;
  assign start = load | (idle & ~valid_sync);

  always_ff @(posedge clk) begin
    if (!rst_n)                changed <= 1'b1;
    else if (programmed_write) changed <= 1'b1;
    else if (load)             changed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) settings_req <= 1'b0;
    else        settings_req <= start | (settings_req & ~ack_sync);
  end

  // Not reset, so that a fabric reset cannot change the copy under a capture
  always_ff @(posedge clk) begin
    if (load) transfer_copy <= programmed_set;
  end

  assign busy = changed | settings_req | ack_sync;

endmodule
