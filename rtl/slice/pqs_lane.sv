// ============================================================================
// pqs_lane.sv  Code lane with shadow, count flags and stage 3
// ============================================================================

module pqs_lane (
  input  logic            clk,
  input  logic            rst,

  input  logic            fill,
  input  logic [127:0]    fill_codes,
  input  logic [23:0]     fill_id,
  input  logic [7:0][4:0] fill_count,
  output logic            shadow_free,

  output logic [7:0]      request,
  input  logic [7:0]      grant,

  output logic [6:0]      read_address,
  output logic [1:0]      read_slot,
  output logic            read_first,
  output logic            read_last,

  output logic [23:0]     completion_id,
  output logic            busy
);

  localparam int BANKS = 8;

  // Allocation loop state, held by a select and never clock-gated
  logic [BANKS-1:0][4:0] loop_count;
  logic [BANKS-1:0]      loop_has_one;
  logic [BANKS-1:0]      loop_has_two;
  logic [4:0]            loop_remaining;
  logic                  loop_one_left;
  logic                  loop_active;
  logic                  loop_shadow_full;
  logic                  loop_shadow_loading;
  logic                  loop_shadow_request;
  logic                  loop_last_grant;
  logic                  loop_granted;
  logic [2:0]            loop_granted_bank;

  logic [BANKS-1:0][4:0] count_next;
  logic [BANKS-1:0]      has_one_next;
  logic [BANKS-1:0]      has_two_next;
  logic [4:0]            remaining_next;
  logic                  one_left_next;
  logic                  active_next;
  logic                  shadow_full_next;
  logic [2:0]            granted_bank;

  logic [127:0]          shadow_codes;
  logic [23:0]           shadow_id;
  logic [BANKS-1:0][4:0] shadow_count;
  logic [BANKS-1:0]      shadow_has_one;
  logic [BANKS-1:0]      shadow_has_two;

  logic [BANKS-1:0][4:0] count;
  logic [BANKS-1:0]      has_one;
  logic [BANKS-1:0]      has_two;
  logic [BANKS-1:0]      has_three;
  logic [BANKS-1:0][4:0] count_less;
  logic [4:0]            remaining;
  logic                  one_left;
  logic                  two_left;

  logic [127:0]          lane_codes;
  logic [23:0]           lane_id;
  logic [15:0]           lane_mask;

  logic                  granted;
  logic                  load;

  logic [15:0]           read_select;

  // --------------------------------------------------------------------------
  // Shadow register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (fill) begin
      shadow_codes <= fill_codes;
      shadow_id    <= fill_id;
      shadow_count <= fill_count;
    end
  end

  assign shadow_free = !loop_shadow_full && !loop_shadow_loading;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      shadow_has_one[b] = |shadow_count[b];
      shadow_has_two[b] = |shadow_count[b][4:1];
    end
  end

  // --------------------------------------------------------------------------
  // Loop head: counts and flags in force this cycle
  // --------------------------------------------------------------------------

  // In the cycle after a load the counts are taken from the shadow through
  // this select, and the registers catch up at its end. The reload then
  // stays out of the loop tail, where it would load about 60 flops from a
  // late signal. The request select has a copy of the loading flag of its
  // own, so that it sees a fanout of eight and not the whole lane.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      count[b]      = loop_shadow_loading ? shadow_count[b] : loop_count[b];
      has_one[b]    = loop_shadow_request ? shadow_has_one[b] : loop_has_one[b];
      has_two[b]    = loop_shadow_loading ? shadow_has_two[b] : loop_has_two[b];
      count_less[b] = count[b] - 5'd1;
      has_three[b]  = |count[b][4:2] | &count[b][1:0];
    end
  end

  assign remaining = loop_shadow_loading ? 5'd16 : loop_remaining;
  assign one_left  = loop_one_left;
  assign two_left  = remaining == 5'd2;

  assign request = has_one;

  // --------------------------------------------------------------------------
  // Loop tail: grant to counts, flags and lane state
  // --------------------------------------------------------------------------

  assign granted = |grant;
  assign load    = loop_shadow_full && (!loop_active || (one_left && granted));

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      count_next[b]   = grant[b] ? count_less[b] : count[b];
      has_one_next[b] = grant[b] ? has_two[b] : has_one[b];
      has_two_next[b] = grant[b] ? has_three[b] : has_two[b];
    end
  end

  assign remaining_next   = granted ? remaining - 5'd1 : remaining;
  assign one_left_next    = granted ? two_left : one_left;
  assign active_next      = load || (loop_active && !(granted && one_left));

  // A fill comes only to a FREE shadow and a load only from a FULL one
  assign shadow_full_next = fill || (loop_shadow_full && !load);

  always_comb begin
    granted_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted_bank = granted_bank | ({3{grant[b]}} & 3'(b));
    end
  end

  always_ff @(posedge clk) begin : loop_lane_state
    if (rst) begin
      loop_count          <= '0;
      loop_has_one        <= '0;
      loop_has_two        <= '0;
      loop_remaining      <= '0;
      loop_one_left       <= 1'b0;
      loop_active         <= 1'b0;
      loop_shadow_full    <= 1'b0;
      loop_shadow_loading <= 1'b0;
      loop_shadow_request <= 1'b0;
      loop_last_grant     <= 1'b0;
      loop_granted        <= 1'b0;
      loop_granted_bank   <= '0;
    end else begin
      loop_count          <= count_next;
      loop_has_one        <= has_one_next;
      loop_has_two        <= has_two_next;
      loop_remaining      <= remaining_next;
      loop_one_left       <= one_left_next;
      loop_active         <= active_next;
      loop_shadow_full    <= shadow_full_next;
      loop_shadow_loading <= load;
      loop_shadow_request <= load;
      loop_last_grant     <= one_left && granted;
      loop_granted        <= granted;
      loop_granted_bank   <= granted_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Codes, mask and ID, one cycle after the counts
  // --------------------------------------------------------------------------

  // Stage 3 still reads the old codes in the cycle after the last grant,
  // so the new vector's codes land one cycle after its counts.
  always_ff @(posedge clk) begin
    if (loop_shadow_loading) begin
      lane_codes <= shadow_codes;
      lane_id    <= shadow_id;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_mask <= '0;
    end else if (loop_shadow_loading) begin
      lane_mask <= '1;
    end else if (loop_granted) begin
      lane_mask <= lane_mask & ~read_select;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: subspace select
  // --------------------------------------------------------------------------

  pqs_subspace_select u_subspace_select (
    .bank    (loop_granted_bank),
    .mask    (lane_mask),
    .codes   (lane_codes),
    .select  (read_select),
    .address (read_address),
    .slot    (read_slot)
  );

  assign read_first = &lane_mask;
  assign read_last  = loop_last_grant;

  // Taken in the cycle after the last grant, before the ID can be reloaded
  always_ff @(posedge clk) begin
    if (loop_last_grant) begin
      completion_id <= lane_id;
    end
  end

  assign busy = loop_active || loop_shadow_full || loop_shadow_loading;

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  a_request_active : assert property (@(posedge clk) disable iff (rst !== 1'b0) has_one == '0 || loop_active);
  a_one_left_count : assert property (@(posedge clk) disable iff (rst !== 1'b0) !one_left || remaining == 5'd1);
  a_one_left_bank : assert property (@(posedge clk) disable iff (rst !== 1'b0) !one_left || (has_one != '0 && (has_one & (has_one - 1'b1)) == '0 && has_two == '0));
  a_empty_no_codes : assert property (@(posedge clk) disable iff (rst !== 1'b0) loop_active || remaining == '0);
  a_stage_3_match : assert property (@(posedge clk) disable iff (rst !== 1'b0) !loop_granted || (read_select != '0 && (read_select & (read_select - 1'b1)) == '0));

endmodule
