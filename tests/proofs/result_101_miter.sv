// ============================================================================
// result_101_miter.sv  Result stream reads merge data only with push
// ============================================================================
// Two copies of the RTL result stream with shared inputs, except that
// push_data and push_last may differ between them in any cycle without
// push. Reset is high in the first cycle, where both start from the same
// state. Asserted: every output and register is equal.

`define SAME(path) (o.path == m.path)

module result_101_miter (
  input  logic        clk,
  input  logic        reset,
  input  logic        push,
  input  logic [44:0] o_push_data,
  input  logic [44:0] m_push_data,
  input  logic        o_push_last,
  input  logic        m_push_last,
  input  logic        result_tready
);

  logic        o_space,         m_space;
  logic        o_result_done,   m_result_done;
  logic [63:0] o_result_tdata,  m_result_tdata;
  logic        o_result_tlast,  m_result_tlast;
  logic        o_result_tvalid, m_result_tvalid;

  pqs_result_out o (
    .clk           (clk),
    .reset         (reset),
    .push          (push),
    .push_data     (o_push_data),
    .push_last     (o_push_last),
    .space         (o_space),
    .result_done   (o_result_done),
    .result_tdata  (o_result_tdata),
    .result_tlast  (o_result_tlast),
    .result_tvalid (o_result_tvalid),
    .result_tready (result_tready)
  );

  pqs_result_out m (
    .clk           (clk),
    .reset         (reset),
    .push          (push),
    .push_data     (m_push_data),
    .push_last     (m_push_last),
    .space         (m_space),
    .result_done   (m_result_done),
    .result_tdata  (m_result_tdata),
    .result_tlast  (m_result_tlast),
    .result_tvalid (m_result_tvalid),
    .result_tready (result_tready)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic same_state;

  assign same_state = `SAME(out_valid) && `SAME(out_data) && `SAME(out_last) && `SAME(skid_valid)
                   && `SAME(skid_data) && `SAME(skid_last) && `SAME(result_done) && `SAME(space);

  always_comb begin
    if (first) begin
      assume (reset);
      assume (same_state);
    end
    if (push) begin
      assume (o_push_data == m_push_data && o_push_last == m_push_last);
    end
  end

  always_comb begin
    p_space        : assert (o_space == m_space);
    p_result_done  : assert (o_result_done == m_result_done);
    p_result_tdata : assert (o_result_tdata == m_result_tdata);
    p_result_tlast : assert (o_result_tlast == m_result_tlast);
    p_result_valid : assert (o_result_tvalid == m_result_tvalid);
    p_same_state   : assert (same_state);
  end

endmodule
