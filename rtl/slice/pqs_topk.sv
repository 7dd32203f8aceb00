// ============================================================================
// pqs_topk.sv  Sorted list of the 32 best results
// ============================================================================

module pqs_topk (
  input  logic        clk,
  input  logic        rst,

  input  logic        clear,
  input  logic        insert_valid,
  input  logic [19:0] insert_distance,
  input  logic [23:0] insert_id,

  input  logic        present,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [19:0] res_dist,
  output logic [23:0] res_id,
  output logic        res_last,
  output logic [5:0]  res_count,

  output logic        busy
);

  localparam int DEPTH = 32;

  logic [DEPTH-1:0][19:0] entry_distance;
  logic [DEPTH-1:0][23:0] entry_id;
  logic [DEPTH-1:0]       entry_valid;
  logic [5:0]             count;

  logic [DEPTH-1:0]       behind;
  logic                   behind_pending;
  logic [DEPTH-1:0]       place_next;

  logic                   pending_valid;
  logic [DEPTH-1:0]       pending_place;
  logic [DEPTH-1:0]       pending_place_before;
  logic [19:0]            pending_distance;
  logic [23:0]            pending_id;
  logic                   insert;
  logic                   advance;

  // --------------------------------------------------------------------------
  // Compare cycle
  // --------------------------------------------------------------------------

  // The new entry goes behind every entry of lower or equal distance, so its
  // place is a thermometer from the insertion point to the end of the list.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      behind[i] = !entry_valid[i] || (insert_distance < entry_distance[i]);
    end
  end

  assign behind_pending = insert_distance < pending_distance;

  // The entry in the insert cycle is not in the list yet, so its place is
  // merged in here: entries from its place on move down by one.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!insert || !pending_place[i]) begin
        place_next[i] = behind[i];
      end else if (pending_place_before[i]) begin
        place_next[i] = behind[i-1];
      end else begin
        place_next[i] = behind_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      pending_place    <= place_next;
      pending_distance <= insert_distance;
      pending_id       <= insert_id;
    end
  end

  // --------------------------------------------------------------------------
  // Insert cycle
  // --------------------------------------------------------------------------

  assign pending_place_before = {pending_place[DEPTH-2:0], 1'b0};
  assign insert               = pending_valid && pending_place[DEPTH-1];
  assign advance              = res_valid && res_ready;

  // Insertion happens only while busy and read-out only while idle
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert && pending_place[i]) begin
        if (pending_place_before[i]) begin
          entry_distance[i] <= entry_distance[i-1];
          entry_id[i]       <= entry_id[i-1];
        end else begin
          entry_distance[i] <= pending_distance;
          entry_id[i]       <= pending_id;
        end
      end else if (advance && i < DEPTH - 1) begin
        entry_distance[i] <= entry_distance[i+1];
        entry_id[i]       <= entry_id[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      entry_valid <= '0;
      count       <= '0;
    end else if (insert) begin
      entry_valid <= {entry_valid[DEPTH-2:0], 1'b1} | entry_valid;
      count       <= count + 6'(!entry_valid[DEPTH-1]);
    end else if (advance) begin
      entry_valid <= {1'b0, entry_valid[DEPTH-1:1]};
    end
  end

  assign busy = insert_valid || pending_valid;

  // --------------------------------------------------------------------------
  // Read-out, head of the list
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end else if (advance) begin
      res_valid <= present && entry_valid[1];
      res_last  <= entry_valid[1] && !entry_valid[2];
    end else begin
      res_valid <= present && entry_valid[0];
      res_last  <= entry_valid[0] && !entry_valid[1];
    end
  end

  assign res_dist  = entry_distance[0];
  assign res_id    = entry_id[0];
  assign res_count = count;

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  a_no_insert_in_read_out : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pending_valid && res_valid));

  for (genvar i = 1; i < DEPTH; i++) begin : g_check_entry
    a_valid_in_order : assert property (@(posedge clk) disable iff (rst !== 1'b0) !entry_valid[i] || entry_valid[i-1]);
    a_sorted : assert property (@(posedge clk) disable iff (rst !== 1'b0) !entry_valid[i] || entry_distance[i-1] <= entry_distance[i]);
  end

endmodule
