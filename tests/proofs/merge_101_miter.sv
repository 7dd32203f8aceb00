// ============================================================================
// merge_101_miter.sv  Merge against merge mutant 101, assumed inputs
// ============================================================================
// Two merges with shared inputs: o is the RTL, m has mutant 101. Reset is
// high in the first cycle, where both copies start from the same state.
//
// Assumed from the second cycle on, as the engine drives the merge (not
// proved on the engine):
// - start comes after a cycle with neither reset nor start, and the counts
//   equal those of that cycle;
// - merge comes only in the cycle after a start or a merge cycle without
//   reset, and the counts equal those of the cycle before.
//
// Asserted: push and res_ready are always equal, push_data and push_last
// whenever merge is high (push is high only then), and every register but
// the limit is equal. The result stream reads push_data and push_last only
// with push (result_101_miter.sv). The fault run (FAULT_RUN) leaves out the
// helpers, so that its counterexample shows an output.

`define SAME(path) (o.path == m.path)

module merge_101_miter (
  input  logic                clk,
  input  logic                reset,
  input  logic                start,
  input  logic                merge,
  input  logic                merge_next,
  input  logic [3:0][5:0]     counts,
  input  logic [3:0]          res_valid,
  input  logic [3:0][19:0]    res_dist,
  input  logic [3:0][23:0]    res_id,
  input  logic                out_space
);

  logic [3:0]  o_res_ready, m_res_ready;
  logic        o_push,      m_push;
  logic [44:0] o_push_data, m_push_data;
  logic        o_push_last, m_push_last;

  pqs_merge o (
    .clk        (clk),
    .reset      (reset),
    .start      (start),
    .merge      (merge),
    .merge_next (merge_next),
    .counts     (counts),
    .res_valid  (res_valid),
    .res_dist   (res_dist),
    .res_id     (res_id),
    .res_ready  (o_res_ready),
    .out_space  (out_space),
    .push       (o_push),
    .push_data  (o_push_data),
    .push_last  (o_push_last)
  );

  pqs_merge_mutant m (
    .clk        (clk),
    .reset      (reset),
    .start      (start),
    .merge      (merge),
    .merge_next (merge_next),
    .counts     (counts),
    .res_valid  (res_valid),
    .res_dist   (res_dist),
    .res_id     (res_id),
    .res_ready  (m_res_ready),
    .out_space  (out_space),
    .push       (m_push),
    .push_data  (m_push_data),
    .push_last  (m_push_last)
  );

  // --------------------------------------------------------------------------
  // First cycle, reset and inputs
  // --------------------------------------------------------------------------

  logic            first = 1'b1;
  logic [3:0][5:0] counts_before;
  logic            reset_before;
  logic            start_before;
  logic            merge_before;

  always_ff @(posedge clk) begin
    first         <= 1'b0;
    counts_before <= counts;
    reset_before  <= reset;
    start_before  <= start;
    merge_before  <= merge;
  end

  logic same_state;

  assign same_state = `SAME(buffer_dist) && `SAME(buffer_id) && `SAME(fill) && `SAME(remaining)
                   && `SAME(candidate) && `SAME(res_ready) && `SAME(sent) && `SAME(done);

  always_comb begin
    if (first) begin
      assume (reset);
      assume (same_state && `SAME(limit));
    end else begin
      if (start) begin
        assume (!reset_before && !start_before && counts == counts_before);
      end
      if (merge) begin
        assume (!reset_before && (start_before || merge_before) && counts == counts_before);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  logic [7:0] total;
  logic [5:0] length;

  assign total  = 8'(counts[0]) + 8'(counts[1]) + 8'(counts[2]) + 8'(counts[3]);
  assign length = (total > 8'd32) ? 6'd32 : total[5:0];

  always_comb begin
    p_push       : assert (o_push == m_push);
    p_res_ready  : assert (o_res_ready == m_res_ready);
    p_same_state : assert (same_state);
    if (merge) begin
      p_push_data : assert (o_push_data == m_push_data);
      p_push_last : assert (o_push_last == m_push_last);
    end
`ifndef FAULT_RUN
    if (!first) begin
      // Helpers: the mutant's limit is that of the counts one cycle back
      // unless that cycle had a reset or start; in a merge both are equal
      if (!reset_before && !start_before) begin
        p_limit_before : assert (m.limit == ((8'(counts_before[0]) + 8'(counts_before[1]) + 8'(counts_before[2])
                                              + 8'(counts_before[3]) > 8'd32) ? 6'd32
                                             : 6'(8'(counts_before[0]) + 8'(counts_before[1])
                                                  + 8'(counts_before[2]) + 8'(counts_before[3]))));
      end
      if (merge) begin
        p_limit_merge : assert (`SAME(limit) && o.limit == length);
      end
    end
`endif
  end

endmodule
