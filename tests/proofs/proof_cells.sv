// ============================================================================
// proof_cells.sv  Proof models of the clock gate cell and SRAMs
// ============================================================================

// The gate passes the clock while enabled or in test. The SRAM models below
// do not use their clock, so the gated clock drives nothing in a proof.
module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK && (ENA || SE);

endmodule

// Read data is left undriven and becomes a free value in every cycle
// (setundef -undriven -anyseq in the proof scripts). That covers every
// behaviour of the real macro. A miter ties the read data of its two copies
// together and asserts that their SRAM inputs are equal, so both copies see
// what two real SRAMs with the same write history would return.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule
