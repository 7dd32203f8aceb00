// ============================================================================
// pqs_codebook_ram.sv  Codebook SRAM wrapper, 256 x 128
// ============================================================================

module pqs_codebook_ram (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic ram_clock;

  // Clock only for a table build read or a fabric access
  pqs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clock (ram_clock)
  );

  fakeram_256x128 u_sram (
    .clk     (ram_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
