// ============================================================================
// pqs_clock_gate.sv  Integrated clock gate wrapper
// ============================================================================

module pqs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // Kit cell, so that the enable latch and the gate are one timed cell
  ICGx4_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
