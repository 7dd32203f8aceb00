// ============================================================================
// lane_106_miter.sv  Lane against lane mutant 106, free inputs
// ============================================================================
// Two lanes with shared inputs: o is the RTL, m the mutant of lane 1. Reset
// is high in the first cycle, where both copies start from the same state.
// Assumed, as the slice drives the lane (asserted in allocator_106_check.sv
// and intake_106_check.sv):
// at most one grant, only for a bank that the lane requests, a fill only
// into a free shadow, and fill counts that add up to the 16 codes of a
// vector.
//
// Asserted: every output is equal except read_last and completion_id, and
// those two differ only where the slice does not read them: read_last only
// when o had no grant in the cycle before (loop_granted low), the ID only
// while o waits for the last code of a vector (loop_one_left), in the cycle
// after that code (loop_last_grant), or before the first last code since
// reset (fresh). The fault run (FAULT_RUN) leaves out the helpers, so that
// its counterexample shows an output.

`define SAME(path) (o.path == m.path)

module lane_106_miter (
  input  logic            clk,
  input  logic            rst,
  input  logic            fill,
  input  logic [127:0]    fill_codes,
  input  logic [23:0]     fill_id,
  input  logic [7:0][4:0] fill_count,
  input  logic [7:0]      grant
);

  logic            o_shadow_free,   m_shadow_free;
  logic [7:0]      o_request,       m_request;
  logic [6:0]      o_read_address,  m_read_address;
  logic [1:0]      o_read_slot,     m_read_slot;
  logic            o_read_first,    m_read_first;
  logic            o_read_last,     m_read_last;
  logic [23:0]     o_completion_id, m_completion_id;
  logic            o_busy,          m_busy;

  pqs_lane o (
    .clk           (clk),
    .rst           (rst),
    .fill          (fill),
    .fill_codes    (fill_codes),
    .fill_id       (fill_id),
    .fill_count    (fill_count),
    .shadow_free   (o_shadow_free),
    .request       (o_request),
    .grant         (grant),
    .read_address  (o_read_address),
    .read_slot     (o_read_slot),
    .read_first    (o_read_first),
    .read_last     (o_read_last),
    .completion_id (o_completion_id),
    .busy          (o_busy)
  );

  pqs_lane_mutant #(.MUTANT(1'b1)) m (
    .clk           (clk),
    .rst           (rst),
    .fill          (fill),
    .fill_codes    (fill_codes),
    .fill_id       (fill_id),
    .fill_count    (fill_count),
    .shadow_free   (m_shadow_free),
    .request       (m_request),
    .grant         (grant),
    .read_address  (m_read_address),
    .read_slot     (m_read_slot),
    .read_first    (m_read_first),
    .read_last     (m_read_last),
    .completion_id (m_completion_id),
    .busy          (m_busy)
  );

  // --------------------------------------------------------------------------
  // First cycle, reset and inputs
  // --------------------------------------------------------------------------

  logic first = 1'b1;
  logic started = 1'b0;
  logic fresh;

  always_ff @(posedge clk) begin
    first   <= 1'b0;
    started <= started || rst;
  end

  // fresh: no last grant flag in o since the last reset
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b1;
    end else if (o.loop_last_grant) begin
      fresh <= 1'b0;
    end
  end

  logic [7:0] fill_total;
  logic [7:0] count_total;
  logic [7:0] shadow_total;
  logic       count_flags;

  always_comb begin
    fill_total  = '0;
    count_total = '0;
    shadow_total = '0;
    count_flags = 1'b1;
    for (int b = 0; b < 8; b++) begin
      fill_total  = fill_total + 8'(fill_count[b]);
      count_total = count_total + 8'(o.count[b]);
      shadow_total = shadow_total + 8'(o.shadow_count[b]);
      count_flags = count_flags && o.has_one[b] == (o.count[b] != '0) && o.has_two[b] == (o.count[b] > 5'd1);
    end
  end

  logic same_state;

  assign same_state = `SAME(shadow_codes) && `SAME(shadow_id) && `SAME(shadow_count)
                   && `SAME(loop_count) && `SAME(loop_has_one) && `SAME(loop_has_two)
                   && `SAME(loop_remaining) && `SAME(loop_one_left) && `SAME(loop_active)
                   && `SAME(loop_shadow_full) && `SAME(loop_shadow_loading) && `SAME(loop_shadow_request)
                   && `SAME(loop_granted) && `SAME(loop_granted_bank)
                   && `SAME(lane_codes) && `SAME(lane_id) && `SAME(lane_mask);

  always_comb begin
    if (first) begin
      assume (rst);
      assume (same_state && `SAME(loop_last_grant) && `SAME(completion_id));
    end
    assume ((grant & ~o_request) == '0);
    assume ((grant & (grant - 1'b1)) == '0);
    assume (!fill || o_shadow_free);
    assume (!fill || fill_total == 8'd16);
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  always_comb begin
    p_shadow_free  : assert (o_shadow_free == m_shadow_free);
    p_request      : assert (o_request == m_request);
    p_read_address : assert (o_read_address == m_read_address);
    p_read_slot    : assert (o_read_slot == m_read_slot);
    p_read_first   : assert (o_read_first == m_read_first);
    p_busy         : assert (o_busy == m_busy);
    p_same_state   : assert (same_state);
  end

  always_comb begin
    if (started) begin
      p_read_last     : assert (o_read_last == m_read_last || !o.loop_granted);
      p_completion_id : assert (o_completion_id == m_completion_id
                                || o.loop_one_left || o.loop_last_grant || fresh);

`ifndef FAULT_RUN
      // Helpers
      p_last_mutant   : assert (!o.loop_last_grant || m.loop_last_grant);
      p_last_early    : assert (`SAME(loop_last_grant) || o.loop_one_left);
      p_one_left      : assert (!o.loop_one_left || (o.loop_active && !o.loop_shadow_loading));
      p_one_left_code : assert (!o.loop_one_left || o.remaining == 5'd1);
      p_request_copy  : assert (o.loop_shadow_request == o.loop_shadow_loading);
      p_idle_requests : assert (o.loop_active || o.loop_has_one == '0);
      p_idle_codes    : assert (o.loop_active || o.remaining == '0);
      p_count_total   : assert (8'(o.remaining) == count_total);
      p_count_flags   : assert (count_flags);
      p_shadow_total  : assert (!(o.loop_shadow_full || o.loop_shadow_loading) || shadow_total == 8'd16);
`endif
    end
  end

endmodule
