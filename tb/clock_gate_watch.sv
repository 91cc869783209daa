// Probe of the gated clock of every ICG cell in the design, for the testbench's gate checks.
module clock_gate_probe (
  input wire gclk
);

  int gate = -1;

  initial begin
    gate = clock_gate_watch::gate_of($sformatf("%m"));
    if (gate >= 0)
      clock_gate_watch::probes[gate]++;
    else
      clock_gate_watch::strays++;
  end

  always @(posedge gclk)
    if (gate >= 0)
      clock_gate_watch::rises[gate]++;

endmodule

bind ICGx1_ASAP7_75t_L clock_gate_probe u_gate_probe (.gclk(GCLK));
