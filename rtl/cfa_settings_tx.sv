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
  localparam logic [64:0] RESET_SET = {12'h0FF, 15'h0000, 12'h01F, 16'h0000, 8'hE4, 2'b00};  // register file reset values

  logic changed;
  logic fresh;   // copy not loaded since the fabric reset
  logic idle;
  logic load;
  logic start;

  // A pixel side without valid settings gets the copy again, whatever HOLD is
  assign idle  = settled & ~settings_req & ~ack_sync;
  assign load  = idle & ((changed & ~hold) | fresh);
  assign start = load | (idle & ~valid_sync);

  always_ff @(posedge clk) begin
    if (!rst_n)                changed <= 1'b0;
    else if (programmed_write) changed <= 1'b1;
    else if (load & ~hold)     changed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)    fresh <= 1'b1;
    else if (load) fresh <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) settings_req <= 1'b0;
    else        settings_req <= start | (settings_req & ~ack_sync);
  end

  // Not reset, so that a fabric reset cannot change the copy under a capture. The first load
  // after the reset ignores HOLD. Under HOLD it takes the reset values rather than the
  // register file, which may already hold a write of the held group.
  always_ff @(posedge clk) begin
    if (load) transfer_copy <= hold ? RESET_SET : programmed_set;
  end

  // RESET_SET repeats the register file's reset values, so check them at the first load after a reset
  always_ff @(posedge clk) begin
    if (load && fresh && !changed) assert (programmed_set == RESET_SET);
  end

  assign busy = changed | fresh | settings_req | ack_sync;

endmodule
