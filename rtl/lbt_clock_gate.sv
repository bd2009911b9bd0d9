// Clock gate around the kit's integrated clock-gating cell
module lbt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  logic gate_enable;

  // The clock runs while the domain is in reset, so gated registers see the synchronous reset.
  assign gate_enable = enable | reset;

  // SLVT like the buffers of the clock tree, of which the gate is a level
  ICGx2_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
