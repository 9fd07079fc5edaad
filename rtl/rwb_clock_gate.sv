// Latch-based clock gate on the kit's integrated gating cell.
module rwb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_n,      // synchronized reset of the gated registers' domain
  output logic gated_clk
);

  // The gate is held open while its domain is in reset, so that the registers behind it see clock edges during
  // the reset. Their asynchronous reset does not depend on it, but a simulator that starts them from a random
  // state applies that reset only on an edge of the reset or of the clock, and a closed gate would keep the
  // random value through the whole reset.
  logic open;

  assign open = test_enable || !reset_n;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (open),
    .GCLK (gated_clk)
  );

endmodule
