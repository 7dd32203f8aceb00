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

  // Pin sampled as data, so assertion and release are both synchronous
  always_ff @(posedge clk) begin
    stage_1 <= rst_n_pin;
    stage_2 <= stage_1;
  end

  // Test bypass
  assign rst = test_mode ? !rst_n_pin : !stage_2;

endmodule
