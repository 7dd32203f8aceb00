// ============================================================================
// pqs_bank_pointer_next.sv  Next value of one bank pointer
// ============================================================================

module pqs_bank_pointer_next #(
  parameter int LANES = 8
) (
  input  logic [LANES-1:0] pointer,
  input  logic [LANES-1:0] grant,
  output logic [LANES-1:0] pointer_next
);

  // Base rule: one place further every cycle, whatever the bank granted
  assign pointer_next = {pointer[LANES-2:0], pointer[LANES-1]};

endmodule
