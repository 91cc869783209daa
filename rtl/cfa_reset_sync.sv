// Pixel reset synchronizer with a scan bypass.
module cfa_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic reset_stage1_n;
  logic reset_stage2_n;
  logic reset_stage3_n;
  logic reset_stage4_n;

  // Asserts at once, releases on the second clk edge after rst_in_n rises
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      reset_stage1_n <= 1'b0;
      reset_stage2_n <= 1'b0;
    end else begin
      reset_stage1_n <= 1'b1;
      reset_stage2_n <= reset_stage1_n;
    end
  end

  // The asynchronous assertion stops here. Every synchronous reset and gate enable is driven
  // from a clocked flop, so all of them see the reset at the same edge.
  always_ff @(posedge clk) begin
    reset_stage3_n <= reset_stage2_n;
    reset_stage4_n <= reset_stage3_n;
  end

  // Scan test drives the reset straight from the pin
  assign rst_out_n = scan_mode ? rst_in_n : reset_stage4_n;

endmodule
