// ============================================================================
// intake_106_check.sv  Slice intake fills only free shadows, 16 codes
// ============================================================================
// The RTL intake with free inputs; reset is high in the first cycle.
// Asserted: a fill goes only to free shadows, and the fill counts of a fill
// add up to 16. These are the fill assumptions of lane_106_miter.sv and
// slice_106_context.sv.

module intake_106_check (
  input  logic         clk,
  input  logic         rst,
  input  logic         vec_valid,
  input  logic [127:0] vec_codes,
  input  logic [23:0]  vec_id,
  input  logic [7:0]   shadow_free
);

  logic [7:0]      fill;
  logic [7:0][4:0] fill_count;

  pqs_slice_intake #(.LANES(8)) u (
    .clk         (clk),
    .rst         (rst),
    .vec_valid   (vec_valid),
    .vec_ready   (),
    .vec_codes   (vec_codes),
    .vec_id      (vec_id),
    .shadow_free (shadow_free),
    .fill        (fill),
    .fill_codes  (),
    .fill_id     (),
    .fill_count  (fill_count),
    .busy        ()
  );

  logic first = 1'b1;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    first   <= 1'b0;
    started <= started || rst;
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end
  end

  logic [7:0] fill_total;

  always_comb begin
    fill_total = '0;
    for (int b = 0; b < 8; b++) begin
      fill_total = fill_total + 8'(fill_count[b]);
    end
  end

  always_comb begin
    p_fill_free  : assert ((fill & ~shadow_free) == '0);
    if (started) begin
      p_fill_total : assert (fill == '0 || fill_total == 8'd16);

      // Helpers: the queue
      p_queue_pointers : assert (u.write_pointer == u.read_pointer + 2'(u.used));
      p_queue_used     : assert (u.used <= 3'd4);
      p_queue_link     : assert (!u.link_valid || u.used <= 3'd3);
      p_queue_ready    : assert (!u.vec_ready || u.used + 3'(u.link_valid) <= 3'd3);
    end
  end

  // Queue entries in use hold counts of 16 codes
  for (genvar e = 0; e < 4; e++) begin : g_queue_check
    logic [7:0] queue_total;
    logic [1:0] queue_place;

    always_comb begin
      queue_total = '0;
      for (int b = 0; b < 8; b++) begin
        queue_total = queue_total + 8'(u.queue[e].count[b]);
      end
    end

    assign queue_place = 2'(e) - u.read_pointer;

    always_comb begin
      if (started) begin
        p_queue_total : assert (3'(queue_place) >= u.used || queue_total == 8'd16);
      end
    end
  end

endmodule
