// ============================================================================
// pqs_table_ram.sv  Distance table bank, 128 x 64
// ============================================================================

module pqs_table_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clock;

  // Clock only in cycles that read or write
  pqs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (ram_clock)
  );

  fakeram7_128x64 u_sram (
    .clk     (ram_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
