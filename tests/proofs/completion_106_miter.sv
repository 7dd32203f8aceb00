// ============================================================================
// completion_106_miter.sv  Completion pick uses lane 1's ID only when valid
// ============================================================================
// Two copies of the RTL completion pick with shared inputs, except that the
// completion ID of lane 1 may differ between them in any cycle where lane 1
// has no valid completion. Reset is high in the first cycle, where both
// start from the same state. Asserted: every output and register is equal.

`define SAME(path) (o.path == m.path)

module completion_106_miter (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       completion_valid,
  input  logic [7:0][19:0] completion_distance,
  input  logic [7:0][23:0] o_completion_id,
  input  logic [7:0][23:0] m_completion_id
);

  logic [7:0]  o_completion_taken, m_completion_taken;
  logic        o_insert_valid,     m_insert_valid;
  logic [19:0] o_insert_distance,  m_insert_distance;
  logic [23:0] o_insert_id,        m_insert_id;

  pqs_completion #(.LANES(8)) o (
    .clk                 (clk),
    .rst                 (rst),
    .completion_valid    (completion_valid),
    .completion_distance (completion_distance),
    .completion_id       (o_completion_id),
    .completion_taken    (o_completion_taken),
    .insert_valid        (o_insert_valid),
    .insert_distance     (o_insert_distance),
    .insert_id           (o_insert_id)
  );

  pqs_completion #(.LANES(8)) m (
    .clk                 (clk),
    .rst                 (rst),
    .completion_valid    (completion_valid),
    .completion_distance (completion_distance),
    .completion_id       (m_completion_id),
    .completion_taken    (m_completion_taken),
    .insert_valid        (m_insert_valid),
    .insert_distance     (m_insert_distance),
    .insert_id           (m_insert_id)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic same_state;

  assign same_state = `SAME(pointer) && `SAME(insert_valid) && `SAME(insert_distance) && `SAME(insert_id);

  always_comb begin
    if (first) begin
      assume (rst);
      assume (same_state);
    end
    for (int l = 0; l < 8; l++) begin
      if (l != 1 || completion_valid[1]) begin
        assume (o_completion_id[l] == m_completion_id[l]);
      end
    end
  end

  always_comb begin
    p_completion_taken : assert (o_completion_taken == m_completion_taken);
    p_insert_valid     : assert (o_insert_valid == m_insert_valid);
    p_insert_distance  : assert (o_insert_distance == m_insert_distance);
    p_insert_id        : assert (o_insert_id == m_insert_id);
    p_same_state       : assert (same_state);
  end

endmodule
