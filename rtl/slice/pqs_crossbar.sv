// ============================================================================
// pqs_crossbar.sv  Bank-to-lane crossbar, accumulation and completion
// ============================================================================

module pqs_crossbar #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [7:0][LANES-1:0]  entry_lane,
  input  logic [7:0]             entry_first,
  input  logic [7:0]             entry_last,
  input  logic [7:0][15:0]       entry_value,

  input  logic [LANES-1:0]       completion_taken,
  output logic [LANES-1:0]       completion_valid,
  output logic [LANES-1:0][19:0] completion_distance
);

  localparam int BANKS = 8;

  logic [LANES-1:0][7:0]  lane_column;
  logic [LANES-1:0]       lane_hit;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0]       lane_last;
  logic [LANES-1:0][15:0] lane_value;
  logic [LANES-1:0][19:0] lane_sum;
  logic [LANES-1:0][19:0] sum_next;

  // --------------------------------------------------------------------------
  // Crossbar, at most one entry per lane and cycle
  // --------------------------------------------------------------------------

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        lane_column[l][b] = entry_lane[b][l];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_hit[l]   = 1'b0;
      lane_first[l] = 1'b0;
      lane_last[l]  = 1'b0;
      lane_value[l] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (entry_lane[b][l]) begin
          lane_hit[l]   = 1'b1;
          lane_first[l] = lane_first[l] | entry_first[b];
          lane_last[l]  = lane_last[l] | entry_last[b];
          lane_value[l] = lane_value[l] | entry_value[b];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulation
  // --------------------------------------------------------------------------

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      sum_next[l] = (lane_first[l] ? 20'd0 : lane_sum[l]) + 20'(lane_value[l]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (lane_hit[l]) begin
        lane_sum[l] <= sum_next[l];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Completion registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (lane_hit[l] && lane_last[l]) begin
        completion_distance[l] <= sum_next[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      completion_valid <= '0;
    end else begin
      completion_valid <= (completion_valid & ~completion_taken) | (lane_hit & lane_last);
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_check_lane
    a_completion_empty : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(lane_hit[l] && lane_last[l] && completion_valid[l]));
  end

  for (genvar l = 0; l < LANES; l++) begin : g_check_hit
    a_one_entry : assert property (@(posedge clk) disable iff (rst !== 1'b0) (lane_column[l] & (lane_column[l] - 1'b1)) == '0);
  end

endmodule
