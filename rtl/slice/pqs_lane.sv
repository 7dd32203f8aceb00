// ============================================================================
// pqs_lane.sv  Code lane with shadow, count flags and stage 3
// ============================================================================

module pqs_lane (
  input  logic           clk,
  input  logic           rst,

  input  logic           fill,
  input  logic [127:0]   fill_codes,
  input  logic [23:0]    fill_id,
  input  logic [7:0][4:0] fill_count,
  output logic           shadow_free,

  output logic [7:0]     request,
  input  logic [7:0]     grant,

  input  logic [7:0]     read_bank,
  output logic [6:0]     read_address,
  output logic [1:0]     read_slot,
  output logic           read_first,
  output logic           read_last,

  output logic [23:0]    completion_id,
  output logic           busy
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
  logic                  loop_last_grant;

  logic [BANKS-1:0][4:0] count_next;
  logic [BANKS-1:0]      has_one_next;
  logic [BANKS-1:0]      has_two_next;
  logic [4:0]            remaining_next;
  logic                  one_left_next;
  logic                  active_next;
  logic                  shadow_full_next;

  logic [127:0]          shadow_codes;
  logic [23:0]           shadow_id;
  logic [BANKS-1:0][4:0] shadow_count;
  logic [BANKS-1:0]      shadow_has_one;
  logic [BANKS-1:0]      shadow_has_two;

  logic [127:0]          lane_codes;
  logic [23:0]           lane_id;
  logic [15:0]           lane_mask;

  logic [BANKS-1:0][4:0] count_less;
  logic [BANKS-1:0]      has_three;
  logic                  remaining_two;
  logic                  load_empty;
  logic                  load_on_grant;
  logic                  granted;
  logic                  load;

  logic                  read_valid;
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
  // Terms from registers alone, ahead of the grant
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      count_less[b] = loop_count[b] - 5'd1;
      has_three[b]  = |loop_count[b][4:2] | &loop_count[b][1:0];
    end
  end

  assign remaining_two = loop_remaining == 5'd2;
  assign load_empty    = loop_shadow_full && !loop_active;
  assign load_on_grant = loop_shadow_full && loop_one_left;

  // --------------------------------------------------------------------------
  // Loop tail: grant to counts, flags and reload
  // --------------------------------------------------------------------------

  assign request = loop_has_one;
  assign granted = |grant;
  assign load    = load_empty || (load_on_grant && granted);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (load) begin
        count_next[b]   = shadow_count[b];
        has_one_next[b] = shadow_has_one[b];
        has_two_next[b] = shadow_has_two[b];
      end else if (grant[b]) begin
        count_next[b]   = count_less[b];
        has_one_next[b] = loop_has_two[b];
        has_two_next[b] = has_three[b];
      end else begin
        count_next[b]   = loop_count[b];
        has_one_next[b] = loop_has_one[b];
        has_two_next[b] = loop_has_two[b];
      end
    end
  end

  always_comb begin
    if (load) begin
      remaining_next = 5'd16;
      one_left_next  = 1'b0;
      active_next    = 1'b1;
    end else if (granted) begin
      remaining_next = loop_remaining - 5'd1;
      one_left_next  = remaining_two;
      active_next    = !loop_one_left;
    end else begin
      remaining_next = loop_remaining;
      one_left_next  = loop_one_left;
      active_next    = loop_active;
    end
  end

  // A fill comes only to a FREE shadow and a load only from a FULL one
  assign shadow_full_next = fill || (loop_shadow_full && !load);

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
      loop_last_grant     <= 1'b0;
    end else begin
      loop_count          <= count_next;
      loop_has_one        <= has_one_next;
      loop_has_two        <= has_two_next;
      loop_remaining      <= remaining_next;
      loop_one_left       <= one_left_next;
      loop_active         <= active_next;
      loop_shadow_full    <= shadow_full_next;
      loop_shadow_loading <= load;
      loop_last_grant     <= loop_one_left && granted;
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
    end else if (read_valid) begin
      lane_mask <= lane_mask & ~read_select;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: subspace select
  // --------------------------------------------------------------------------

  assign read_valid = |read_bank;

  pqs_subspace_select u_subspace_select (
    .bank    (read_bank),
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

  a_request_active : assert property (@(posedge clk) disable iff (rst) loop_has_one == '0 || loop_active);
  a_one_left_count : assert property (@(posedge clk) disable iff (rst) !loop_one_left || loop_remaining == 5'd1);
  a_stage_3_match : assert property (@(posedge clk) disable iff (rst) !read_valid || (read_select != '0 && (read_select & (read_select - 1'b1)) == '0));

endmodule
