// ============================================================================
// pqs_completion.sv  Rotating pick of one completion per cycle
// ============================================================================

module pqs_completion #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [LANES-1:0]       completion_valid,
  input  logic [LANES-1:0][19:0] completion_distance,
  input  logic [LANES-1:0][23:0] completion_id,
  output logic [LANES-1:0]       completion_taken,

  output logic                   insert_valid,
  output logic [19:0]            insert_distance,
  output logic [23:0]            insert_id
);

  logic [LANES-1:0] pointer;
  logic [19:0]      pick_distance;
  logic [23:0]      pick_id;

  pqs_rotate_pick #(.N(LANES)) u_pick (
    .request (completion_valid),
    .pointer (pointer),
    .grant   (completion_taken)
  );

  always_comb begin
    pick_distance = '0;
    pick_id       = '0;
    for (int l = 0; l < LANES; l++) begin
      pick_distance = pick_distance | ({20{completion_taken[l]}} & completion_distance[l]);
      pick_id       = pick_id | ({24{completion_taken[l]}} & completion_id[l]);
    end
  end

  // Pointer moves to one past the lane taken
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer      <= LANES'(1);
      insert_valid <= 1'b0;
    end else begin
      if (completion_valid != '0) begin
        pointer <= {completion_taken[LANES-2:0], completion_taken[LANES-1]};
      end
      insert_valid <= completion_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_valid != '0) begin
      insert_distance <= pick_distance;
      insert_id       <= pick_id;
    end
  end

endmodule
