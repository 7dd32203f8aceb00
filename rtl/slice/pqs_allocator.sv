// ============================================================================
// pqs_allocator.sv  Two-iteration separable lane-to-bank allocator
// ============================================================================

module pqs_allocator #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [LANES-1:0][7:0] request,
  output logic [LANES-1:0][7:0] grant,
  output logic [7:0]            grant_valid,
  output logic [7:0][2:0]       grant_lane
);

  localparam int BANKS = 8;

  logic [LANES-1:0][BANKS-1:0] loop_lane_pointer;
  logic [BANKS-1:0][LANES-1:0] loop_bank_pointer;
  logic [BANKS-1:0][LANES-1:0] bank_pointer_next;

  logic [LANES-1:0][BANKS-1:0] lane_pick_1;
  logic [BANKS-1:0][LANES-1:0] bank_request_1;
  logic [BANKS-1:0][LANES-1:0] bank_grant_1;
  logic [BANKS-1:0]            bank_taken_1;
  logic [LANES-1:0]            lane_granted_1;

  logic [LANES-1:0][BANKS-1:0] request_2;
  logic [LANES-1:0][BANKS-1:0] lane_pick_2_raw;
  logic [LANES-1:0][BANKS-1:0] lane_pick_2;
  logic [BANKS-1:0][LANES-1:0] bank_request_2;
  logic [BANKS-1:0][LANES-1:0] bank_grant_2;

  logic [BANKS-1:0][LANES-1:0] bank_grant;

  // --------------------------------------------------------------------------
  // Iteration 1
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane_1
    pqs_rotate_pick #(.N(BANKS)) u_lane_pick (
      .request (request[l]),
      .pointer (loop_lane_pointer[l]),
      .grant   (lane_pick_1[l])
    );
  end

  // A bank picked by any lane grants in this iteration, so its taken flag
  // does not wait for the bank arbiter.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        bank_request_1[b][l] = lane_pick_1[l][b];
      end
      bank_taken_1[b] = |bank_request_1[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_1
    pqs_rotate_pick #(.N(LANES)) u_bank_pick (
      .request (bank_request_1[b]),
      .pointer (loop_bank_pointer[b]),
      .grant   (bank_grant_1[b])
    );
  end

  always_comb begin
    lane_granted_1 = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane_granted_1 = lane_granted_1 | bank_grant_1[b];
    end
  end

  // --------------------------------------------------------------------------
  // Iteration 2
  // --------------------------------------------------------------------------

  // Lanes granted in iteration 1 are masked after the pick, off its path
  for (genvar l = 0; l < LANES; l++) begin : g_lane_2
    assign request_2[l] = request[l] & ~bank_taken_1;

    pqs_rotate_pick #(.N(BANKS)) u_lane_pick (
      .request (request_2[l]),
      .pointer (loop_lane_pointer[l]),
      .grant   (lane_pick_2_raw[l])
    );

    assign lane_pick_2[l] = lane_pick_2_raw[l] & {BANKS{!lane_granted_1[l]}};
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        bank_request_2[b][l] = lane_pick_2[l][b];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_2
    pqs_rotate_pick #(.N(LANES)) u_bank_pick (
      .request (bank_request_2[b]),
      .pointer (loop_bank_pointer[b]),
      .grant   (bank_grant_2[b])
    );
  end

  // --------------------------------------------------------------------------
  // Grants
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_grant[b] = bank_grant_1[b] | bank_grant_2[b];
      for (int l = 0; l < LANES; l++) begin
        grant[l][b] = bank_grant[b][l];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_pointer
    pqs_bank_pointer_next #(.LANES(LANES)) u_bank_pointer_next (
      .pointer      (loop_bank_pointer[b]),
      .grant        (bank_grant[b]),
      .pointer_next (bank_pointer_next[b])
    );
  end

  // Lane pointer l starts at bank l, bank pointer b at lane b mod LANES
  always_ff @(posedge clk) begin : loop_pointer_update
    if (rst) begin
      for (int l = 0; l < LANES; l++) begin
        loop_lane_pointer[l] <= BANKS'(1) << l;
      end
      for (int b = 0; b < BANKS; b++) begin
        loop_bank_pointer[b] <= LANES'(1) << (b % LANES);
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        loop_lane_pointer[l] <= {loop_lane_pointer[l][BANKS-2:0], loop_lane_pointer[l][BANKS-1]};
      end
      loop_bank_pointer <= bank_pointer_next;
    end
  end

  // --------------------------------------------------------------------------
  // Grant registers, the trace port and the stage 3 input
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][2:0] bank_lane;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_lane[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        bank_lane[b] = bank_lane[b] | ({3{bank_grant[b][l]}} & 3'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= '0;
      grant_lane  <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        grant_valid[b] <= |bank_grant[b];
      end
      grant_lane <= bank_lane;
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_check_bank
    a_bank_one_lane : assert property (@(posedge clk) disable iff (rst !== 1'b0) (bank_grant[b] & (bank_grant[b] - 1'b1)) == '0);
    a_bank_pointer_one_hot : assert property (@(posedge clk) disable iff (rst !== 1'b0) loop_bank_pointer[b] != '0 && (loop_bank_pointer[b] & (loop_bank_pointer[b] - 1'b1)) == '0);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_check_lane
    a_lane_one_bank : assert property (@(posedge clk) disable iff (rst !== 1'b0) (grant[l] & (grant[l] - 1'b1)) == '0);
    a_grant_requested : assert property (@(posedge clk) disable iff (rst !== 1'b0) (grant[l] & ~request[l]) == '0);
  end

endmodule
