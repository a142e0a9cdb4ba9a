// Clock gate of an SRAM clock pin: the kit's integrated clock gate. Its latch
// takes the enable while the clock is low and holds it while the clock is
// high, so the gated clock passes whole pulses only. Simulation takes the
// cell's model, a latch and an AND.
module xbar_clock_gate (
  input  logic clk,
  input  logic enable,       // the access enable that the SRAM samples at this edge
  input  logic test_enable,  // tied low here; layout joins it to scan_en, as every gate's
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
