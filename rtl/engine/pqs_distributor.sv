// ============================================================================
// pqs_distributor.sv  Vector links to the four slices
// ============================================================================

module pqs_distributor (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan,
  input  logic         head_valid,
  input  logic [255:0] head_codes,
  input  logic [23:0]  head_id,
  input  logic         head_low,
  input  logic         head_high,
  input  logic         head_last,
  output logic         head_pop,
  input  logic [3:0]   vec_ready,
  output logic [3:0]   vec_valid,
  output logic [3:0][127:0] vec_codes,
  output logic [3:0][23:0]  vec_id,
  output logic         list_end,
  output logic         ctl_end
);

  logic [1:0] pointer;
  logic       low_sent;
  logic       list_done;
  logic [3:0] available;
  logic [3:0] first_link;
  logic [3:0] second_link;
  logic       need_low;
  logic       need_high;
  logic       sent_low;
  logic       sent_high;
  logic [3:0] take_low;
  logic [3:0] take_high;
  logic [3:0] last_link;
  logic [1:0] last_index;
  logic [23:0] high_id;

  // First set bit of request in rotating order from pointer
  function automatic logic [3:0] first_from(input logic [3:0] request, input logic [1:0] start);
    logic [7:0] doubled;
    logic [3:0] rotated;
    logic [3:0] pick;
    doubled = {request, request} >> start;
    rotated = doubled[3:0];
    pick    = rotated & (~rotated + 4'd1);
    doubled = {pick, pick} << start;
    return doubled[7:4];
  endfunction

  // --------------------------------------------------------------------------
  // Link choice
  // --------------------------------------------------------------------------

  assign available   = ~vec_valid | vec_ready;
  assign first_link  = first_from(available, pointer);
  assign second_link = first_from(available & ~first_link, pointer);

  assign need_low  = head_valid && head_low && !low_sent;
  assign need_high = head_valid && head_high;

  assign take_low  = need_low ? first_link : 4'd0;
  assign take_high = !need_high ? 4'd0 : (need_low ? second_link : first_link);

  assign sent_low  = |take_low;
  assign sent_high = |take_high;
  assign head_pop  = head_valid && (sent_low || !need_low) && (sent_high || !need_high);
  assign last_link  = sent_high ? take_high : take_low;
  assign last_index = {last_link[2] | last_link[3], last_link[1] | last_link[3]};

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer  <= 2'd0;
      low_sent <= 1'b0;
    end else begin
      if (|last_link) begin
        pointer <= last_index + 2'd1;
      end
      low_sent <= !head_pop && (low_sent || sent_low);
    end
  end

  // --------------------------------------------------------------------------
  // Link registers
  // --------------------------------------------------------------------------

  assign high_id = head_id + 24'd1;

  for (genvar i = 0; i < 4; i++) begin : g_link
    always_ff @(posedge clk) begin
      if (reset) begin
        vec_valid[i] <= 1'b0;
      end else if (take_low[i] || take_high[i]) begin
        vec_valid[i] <= 1'b1;
      end else if (vec_ready[i]) begin
        vec_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (take_low[i] || take_high[i]) begin
        vec_codes[i] <= take_high[i] ? head_codes[255:128] : head_codes[127:0];
        vec_id[i]    <= take_high[i] ? high_id : head_id;
      end
    end
  end

  // --------------------------------------------------------------------------
  // End of list
  // --------------------------------------------------------------------------

  assign list_end = scan && list_done && (vec_valid == 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      list_done <= 1'b0;
      ctl_end   <= 1'b0;
    end else begin
      list_done <= scan && (list_done || (head_pop && head_last));
      ctl_end   <= list_end;
    end
  end

endmodule
