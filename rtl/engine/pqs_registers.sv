// ============================================================================
// pqs_registers.sv  CONTROL, ERROR and STATUS registers
// ============================================================================

module pqs_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        write,
  input  logic [1:0]  index,
  input  logic [31:0] write_data,
  input  logic [2:0]  state,
  input  logic        code_keep,
  input  logic        query_short,
  input  logic        query_long,
  output logic [1:0]  shift,
  output logic [31:0] read_data
);

  localparam logic [1:0] CONTROL = 2'd0;
  localparam logic [1:0] ERROR   = 2'd1;

  logic [2:0] error_bits;
  logic [2:0] error_set;
  logic [2:0] error_clear;

  // --------------------------------------------------------------------------
  // CONTROL
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      shift <= 2'd2;
    end else if (write && (index == CONTROL)) begin
      shift <= write_data[1:0];
    end
  end

  // --------------------------------------------------------------------------
  // ERROR, write one to clear
  // --------------------------------------------------------------------------

  // A bit that is set and cleared in the same cycle stays set.
  assign error_set   = {query_long, query_short, code_keep};
  assign error_clear = (write && (index == ERROR)) ? write_data[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_bits <= 3'd0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  // Index 3 is not mapped and never reaches this block.
  always_comb begin
    if (index == CONTROL) begin
      read_data = {30'd0, shift};
    end else if (index == ERROR) begin
      read_data = {29'd0, error_bits};
    end else begin
      read_data = {29'd0, state};
    end
  end

endmodule
