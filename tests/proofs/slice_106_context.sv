// ============================================================================
// slice_106_context.sv  Lane 1 as the slice drives and reads it
// ============================================================================
// One slice of the RTL with free inputs and free SRAM read data (which
// covers every content of the SRAMs). Reset is high in the first cycle.
//
// Assumed: the guarantees of allocator_106_check.sv and intake_106_check.sv
// for lane 1 (at most one grant, only for a requested bank; a fill only into
// a free shadow, with fill counts of 16).
//
// Asserted, for lane 1:
// - a bank that holds a grant of lane 1 (grant_valid, grant_lane 1), and so
//   reads its read_last, sees loop_granted high in lane 1;
// - while a completion of lane 1 is valid, and so may be taken with its ID,
//   lane 1 neither waits for a last code (loop_one_left) nor holds its last
//   grant flag, and has had a last grant flag since reset (not fresh).
// The second rests on timing: age counts the cycles since the last grant
// flag of lane 1. A vector's last code comes at least 15 cycles after the
// flag of the one before, the flag takes 4 cycles through a bank and the
// crossbar, and the completion pick takes lane 1 within 8 cycles.

module slice_106_context (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         tbl_valid,
  input  logic [2:0]   tbl_bank,
  input  logic [6:0]   tbl_addr,
  input  logic [63:0]  tbl_data,
  input  logic         vec_valid,
  input  logic [127:0] vec_codes,
  input  logic [23:0]  vec_id,
  input  logic         ctl_start,
  input  logic         ctl_end,
  input  logic         res_ready,
  input  logic         scan_en,
  input  logic [3:0]   scan_in
);

  localparam int LANES = 8;
  localparam int BANKS = 8;

  pqs_slice o (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .tbl_valid   (tbl_valid),
    .tbl_bank    (tbl_bank),
    .tbl_addr    (tbl_addr),
    .tbl_data    (tbl_data),
    .vec_valid   (vec_valid),
    .vec_ready   (),
    .vec_codes   (vec_codes),
    .vec_id      (vec_id),
    .ctl_start   (ctl_start),
    .ctl_end     (ctl_end),
    .ctl_idle    (),
    .res_valid   (),
    .res_ready   (res_ready),
    .res_dist    (),
    .res_id      (),
    .res_last    (),
    .res_count   (),
    .trace_valid (),
    .trace_lane  (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    ()
  );

  // --------------------------------------------------------------------------
  // First cycle and reset
  // --------------------------------------------------------------------------

  logic first = 1'b1;
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    first   <= 1'b0;
    started <= started || core_rst;
  end

  // --------------------------------------------------------------------------
  // Lane 1: age since its last grant flag
  // --------------------------------------------------------------------------

  logic       last_grant;
  logic [4:0] age_register;
  logic [4:0] age;
  logic       fresh;
  logic [2:0] pointer_index;
  logic [2:0] distance;
  logic [7:0] fill_total;
  logic [7:0] count_total;
  logic [7:0] shadow_total;
  logic       count_flags;

  assign last_grant = o.g_lane[1].u_lane.loop_last_grant;
  assign age        = last_grant ? 5'd0 : age_register;

  // 31 stands for none since reset and for any age from 31 on
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      age_register <= 5'd31;
      fresh        <= 1'b1;
    end else begin
      age_register <= (age == 5'd31) ? 5'd31 : age + 5'd1;
      fresh        <= fresh && !last_grant;
    end
  end

  // Steps from the completion pick's pointer to lane 1 in its order
  always_comb begin
    pointer_index = '0;
    for (int l = 0; l < LANES; l++) begin
      pointer_index = pointer_index | ({3{o.u_completion.pointer[l]}} & 3'(l));
    end
  end

  assign distance = 3'd1 - pointer_index;

  always_comb begin
    fill_total   = '0;
    count_total  = '0;
    shadow_total = '0;
    count_flags  = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      fill_total   = fill_total + 8'(o.fill_count[b]);
      count_total  = count_total + 8'(o.g_lane[1].u_lane.count[b]);
      shadow_total = shadow_total + 8'(o.g_lane[1].u_lane.shadow_count[b]);
      count_flags  = count_flags
                  && o.g_lane[1].u_lane.has_one[b] == (o.g_lane[1].u_lane.count[b] != '0)
                  && o.g_lane[1].u_lane.has_two[b] == (o.g_lane[1].u_lane.count[b] > 5'd1);
    end
  end

  // The guarantees of the allocator and intake (allocator_106_check.sv,
  // intake_106_check.sv)
  always_comb begin
    if (first) begin
      assume (core_rst);
    end
    if (started) begin
      assume ((o.grant[1] & ~o.request[1]) == '0);
      assume ((o.grant[1] & (o.grant[1] - 1'b1)) == '0);
      assume ((o.fill & ~o.shadow_free) == '0);
      assume (o.fill == '0 || fill_total == 8'd16);
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      // Readers of read_last and completion_id
      p_completion_read : assert (!o.u_crossbar.completion_valid[1]
                                  || !(o.g_lane[1].u_lane.loop_one_left || last_grant || fresh));

      // Lane 1
      p_one_left        : assert (!o.g_lane[1].u_lane.loop_one_left
                                  || (o.g_lane[1].u_lane.loop_active && o.g_lane[1].u_lane.remaining == 5'd1));
      p_request_copy    : assert (o.g_lane[1].u_lane.loop_shadow_request == o.g_lane[1].u_lane.loop_shadow_loading);
      p_loading_active  : assert (!o.g_lane[1].u_lane.loop_shadow_loading || o.g_lane[1].u_lane.loop_active);
      p_idle_requests   : assert (o.g_lane[1].u_lane.loop_active || o.g_lane[1].u_lane.loop_has_one == '0);
      p_idle_codes      : assert (o.g_lane[1].u_lane.loop_active || o.g_lane[1].u_lane.remaining == '0);
      p_count_total     : assert (8'(o.g_lane[1].u_lane.remaining) == count_total);
      p_count_flags     : assert (count_flags);
      p_shadow_total    : assert (!(o.g_lane[1].u_lane.loop_shadow_full || o.g_lane[1].u_lane.loop_shadow_loading)
                                  || shadow_total == 8'd16);

      // Timing of lane 1
      p_fresh_age       : assert (!fresh || age_register == 5'd31);
      p_age_vector      : assert (!o.g_lane[1].u_lane.loop_active
                                  || 7'(o.g_lane[1].u_lane.remaining) + 7'(age) >= 7'd16);
      p_age_one_left    : assert (!o.g_lane[1].u_lane.loop_one_left || age >= 5'd15);
      p_pointer_one_hot : assert (o.u_completion.pointer != '0
                                  && (o.u_completion.pointer & (o.u_completion.pointer - 1'b1)) == '0);
      p_completion_age  : assert (!o.u_crossbar.completion_valid[1]
                                  || (age >= 5'd4 && 6'(age) + 6'(distance) <= 6'd11));
    end
  end

  // The last flag of lane 1 on its way through each bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    always_comb begin
      if (started) begin
        p_grant_read : assert (!(o.grant_valid[b] && o.grant_lane[b] == 3'd1) || o.g_lane[1].u_lane.loop_granted);
        p_read_age   : assert (!(o.g_bank[b].u_bank_read.read_valid && o.g_bank[b].u_bank_read.read_lane == 3'd1
                                 && o.g_bank[b].u_bank_read.read_last) || age == 5'd1);
        p_data_age   : assert (!(o.g_bank[b].u_bank_read.data_valid && o.g_bank[b].u_bank_read.data_lane == 3'd1
                                 && o.g_bank[b].u_bank_read.data_last) || age == 5'd2);
        p_entry_age  : assert (!(o.g_bank[b].u_bank_read.entry_lane[1] && o.g_bank[b].u_bank_read.entry_last)
                               || age == 5'd3);
      end
    end
  end

endmodule
