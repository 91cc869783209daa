// Integrated clock gate, one ASAP7 ICG cell.
module cfa_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // Instantiated, not inferred, so that synthesis and simulation both see the kit cell
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
