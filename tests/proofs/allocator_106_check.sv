// ============================================================================
// allocator_106_check.sv  Allocator grants one requested bank per lane
// ============================================================================
// The RTL allocator with free requests; reset is high in the first cycle.
// Asserted for every lane: at most one grant, and only for a requested
// bank. These are the grant assumptions of lane_106_miter.sv and
// slice_106_context.sv.

module allocator_106_check (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0][7:0] request
);

  logic [7:0][7:0] grant;

  pqs_allocator #(.LANES(8)) u (
    .clk         (clk),
    .rst         (rst),
    .request     (request),
    .grant       (grant),
    .grant_valid (),
    .grant_lane  ()
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_lane_check
    always_comb begin
      p_grant_requested : assert ((grant[l] & ~request[l]) == '0);
      p_grant_one       : assert ((grant[l] & (grant[l] - 1'b1)) == '0);
    end
  end

endmodule
