// ============================================================================
// pqs_merge.sv  Prefetch and merge of the four sorted lists
// ============================================================================

module pqs_merge (
  input  logic                clk,
  input  logic                reset,
  input  logic                start,
  input  logic                merge,
  input  logic                merge_next,
  input  logic [3:0][5:0]     counts,
  input  logic [3:0]          res_valid,
  input  logic [3:0][19:0]    res_dist,
  input  logic [3:0][23:0]    res_id,
  output logic [3:0]          res_ready,
  input  logic                out_space,
  output logic                push,
  output logic [44:0]         push_data,
  output logic                push_last
);

  logic [3:0][2:0][19:0] buffer_dist;
  logic [3:0][2:0][23:0] buffer_id;
  logic [3:0][1:0]       fill;
  logic [3:0][5:0]       remaining;
  logic [5:0]            limit;
  logic [5:0]            sent;
  logic                  done;
  logic [7:0]            total;
  logic [3:0]            candidate;
  logic [3:0]            waiting;
  logic [3:0]            winner;
  logic [3:0]            pop;
  logic                  empty_list;
  logic [19:0]           win_dist;
  logic [23:0]           win_id;

  // --------------------------------------------------------------------------
  // Prefetch buffers, three entries per slice
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : g_slice
    logic       arrive;
    logic [1:0] fill_next;
    logic [1:0] place;

    assign arrive    = res_valid[i] && res_ready[i];
    assign fill_next = fill[i] + {1'b0, arrive} - {1'b0, pop[i]};
    assign place     = fill[i] - {1'b0, pop[i]};

    always_ff @(posedge clk) begin
      if (reset || start) begin
        fill[i] <= 2'd0;
      end else begin
        fill[i] <= fill_next;
      end
    end

    // Ready is registered, so one slot stays free for an entry that arrives
    // in the next cycle.
    always_ff @(posedge clk) begin
      if (reset) begin
        res_ready[i] <= 1'b0;
      end else begin
        res_ready[i] <= merge_next && (start || (fill_next <= 2'd2));
      end
    end

    // Shift register, head in entry 0
    for (genvar p = 0; p < 2; p++) begin : g_entry
      always_ff @(posedge clk) begin
        if (arrive && (place == 2'(p))) begin
          buffer_dist[i][p] <= res_dist[i];
          buffer_id[i][p]   <= res_id[i];
        end else if (pop[i]) begin
          buffer_dist[i][p] <= buffer_dist[i][p + 1];
          buffer_id[i][p]   <= buffer_id[i][p + 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (arrive && (place == 2'd2)) begin
        buffer_dist[i][2] <= res_dist[i];
        buffer_id[i][2]   <= res_id[i];
      end
    end

    // The non-empty flag is kept as a register beside the count, so the
    // emit decision starts from a flop.
    always_ff @(posedge clk) begin
      if (reset) begin
        remaining[i] <= 6'd0;
        candidate[i] <= 1'b0;
      end else if (start) begin
        remaining[i] <= counts[i];
        candidate[i] <= (counts[i] != 6'd0);
      end else if (pop[i]) begin
        remaining[i] <= remaining[i] - 6'd1;
        candidate[i] <= (remaining[i] != 6'd1);
      end
    end

    assign waiting[i] = candidate[i] && (fill[i] == 2'd0);
  end

  // --------------------------------------------------------------------------
  // Head compare, lower slice first among equal distances
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : g_winner
    logic [3:0] beaten;
    for (genvar j = 0; j < 4; j++) begin : g_other
      if (j < i) begin : g_lower
        assign beaten[j] = candidate[j] && (buffer_dist[j][0] <= buffer_dist[i][0]);
      end else if (j > i) begin : g_higher
        assign beaten[j] = candidate[j] && (buffer_dist[j][0] < buffer_dist[i][0]);
      end else begin : g_self
        assign beaten[j] = 1'b0;
      end
    end
    assign winner[i] = candidate[i] && (beaten == 4'd0);
  end

  always_comb begin
    win_dist = '0;
    win_id   = '0;
    for (int i = 0; i < 4; i++) begin
      win_dist = win_dist | (winner[i] ? buffer_dist[i][0] : 20'd0);
      win_id   = win_id | (winner[i] ? buffer_id[i][0] : 24'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Emit
  // --------------------------------------------------------------------------

  assign empty_list = (limit == 6'd0);
  assign push       = merge && !done && out_space && (empty_list || (waiting == 4'd0));
  assign push_last  = empty_list || (sent == limit - 6'd1);
  assign push_data  = empty_list ? {1'b1, 44'd0} : {1'b0, win_id, win_dist};
  assign pop        = (push && !empty_list) ? winner : 4'd0;

  assign total = {2'd0, counts[0]} + {2'd0, counts[1]} + {2'd0, counts[2]} + {2'd0, counts[3]};

  always_ff @(posedge clk) begin
    if (reset) begin
      limit <= 6'd0;
      sent  <= 6'd0;
      done  <= 1'b0;
    end else if (start) begin
      limit <= (total > 8'd32) ? 6'd32 : total[5:0];
      sent  <= 6'd0;
      done  <= 1'b0;
    end else if (push) begin
      sent <= sent + 6'd1;
      done <= push_last;
    end
  end

endmodule
