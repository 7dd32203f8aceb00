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
  output logic [5:0]  res_count
);

  localparam int DEPTH = 32;

  logic [DEPTH-1:0][19:0] entry_distance;
  logic [DEPTH-1:0][23:0] entry_id;
  logic [DEPTH-1:0]       entry_valid;
  logic [5:0]             count;

  logic [DEPTH-1:0]       place;
  logic [DEPTH-1:0]       place_before;
  logic                   insert;
  logic                   advance;

  // --------------------------------------------------------------------------
  // Insertion point
  // --------------------------------------------------------------------------

  // The new entry goes behind every entry of lower or equal distance.
  // Because the list is sorted, place is a thermometer from the insertion
  // point to the end.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      place[i] = !entry_valid[i] || (insert_distance < entry_distance[i]);
    end
  end

  assign place_before = {place[DEPTH-2:0], 1'b0};
  assign insert       = insert_valid && place[DEPTH-1];
  assign advance      = res_valid && res_ready;

  // --------------------------------------------------------------------------
  // List entries
  // --------------------------------------------------------------------------

  // Insertion happens only while busy and read-out only while idle
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert && place[i]) begin
        if (place_before[i]) begin
          entry_distance[i] <= entry_distance[i-1];
          entry_id[i]       <= entry_id[i-1];
        end else begin
          entry_distance[i] <= insert_distance;
          entry_id[i]       <= insert_id;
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

  a_no_insert_in_read_out : assert property (@(posedge clk) disable iff (rst) !(insert_valid && res_valid));

endmodule
