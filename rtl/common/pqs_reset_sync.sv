// ============================================================================
// pqs_reset_sync.sv  Reset synchronizer with test bypass
// ============================================================================

module pqs_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic stage_1;
  logic stage_2;

  (* keep *) logic pin_reset;

  // Pin sampled as data, so assertion and release are both synchronous
  always_ff @(posedge clk) begin
    stage_1 <= rst_n_pin;
    stage_2 <= stage_1;
  end

  // Test bypass
  // The pin is gated by test_mode on a kept net before the select. A plain
  // select of the pin lets synthesis add the redundant term of pin and second
  // stage, which joins the raw pin to every register of the domain with
  // test_mode at 0.
  assign pin_reset = test_mode && !rst_n_pin;
  assign rst       = test_mode ? pin_reset : !stage_2;

endmodule
