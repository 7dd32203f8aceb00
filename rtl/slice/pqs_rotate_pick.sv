// ============================================================================
// pqs_rotate_pick.sv  Rotating priority selector, parallel prefix
// ============================================================================

module pqs_rotate_pick #(
  parameter int N = 8
) (
  input  logic [N-1:0] request,
  input  logic [N-1:0] pointer,
  output logic [N-1:0] grant
);

  // Inclusive prefix OR in log depth
  function automatic logic [2*N-1:0] prefix_or(input logic [2*N-1:0] bits);
    logic [2*N-1:0] level;
    level = bits;
    for (int span = 1; span < 2 * N; span = span * 2) begin
      level = level | (level << span);
    end
    return level;
  endfunction

  logic [N-1:0]   upper;
  logic [2*N-1:0] doubled;
  logic [2*N-1:0] seen;
  logic [2*N-1:0] first;

  // Positions at or after the pointer
  always_comb begin
    upper = pointer;
    for (int span = 1; span < N; span = span * 2) begin
      upper = upper | (upper << span);
    end
  end

  // Upper half of the order first, then the wrap
  assign doubled = {request, request & upper};
  assign seen    = prefix_or(doubled) << 1;
  assign first   = doubled & ~seen;
  assign grant   = first[N-1:0] | first[2*N-1:N];

endmodule
