// ============================================================================
// pqs_subspace_select.sv  Stage 3 subspace choice and bank address
// ============================================================================

module pqs_subspace_select (
  input  logic [2:0]   bank,
  input  logic [15:0]  mask,
  input  logic [127:0] codes,
  output logic [15:0]  select,
  output logic [6:0]   address,
  output logic [1:0]   slot
);

  logic [15:0] match;
  logic [15:0] seen;
  logic [3:0]  subspace;
  logic [4:0]  code_high;

  // Remaining subspaces whose code lies in the granted bank
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      match[s] = mask[s] && codes[8*s +: 3] == bank;
    end
  end

  // Lowest-numbered match
  always_comb begin
    seen = match << 1;
    for (int span = 1; span < 16; span = span * 2) begin
      seen = seen | (seen << span);
    end
  end

  assign select = match & ~seen;

  // Word {s[1:0], c[7:3]} and slot s[3:2]
  always_comb begin
    subspace  = '0;
    code_high = '0;
    for (int s = 0; s < 16; s++) begin
      subspace  = subspace | ({4{select[s]}} & 4'(s));
      code_high = code_high | ({5{select[s]}} & codes[8*s+3 +: 5]);
    end
  end

  assign address = {subspace[1:0], code_high};
  assign slot    = subspace[3:2];

endmodule
