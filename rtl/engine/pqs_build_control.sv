// ============================================================================
// pqs_build_control.sv  Table build issue and codebook SRAM port
// ============================================================================

module pqs_build_control (
  input  logic       clk,
  input  logic       reset,
  input  logic       build,
  input  logic       op_go,
  input  logic       op_write,
  input  logic [1:0] op_sram,
  input  logic [7:0] op_centroid,
  output logic [3:0] sram_ce,
  output logic       sram_we,
  output logic [7:0] sram_addr,
  output logic [7:2] stage_valid,
  output logic       field_first,
  output logic [1:0] field_phase
);

  logic [9:0] issue_count;
  logic       issue_finished;
  logic       issuing;
  logic [7:1] valid_q;
  logic [1:0] phase_1;
  logic [1:0] phase_2;

  // --------------------------------------------------------------------------
  // Issue counter, write cycle w = 4c + j
  // --------------------------------------------------------------------------

  assign issuing = build && !issue_finished;

  always_ff @(posedge clk) begin
    if (reset || !build) begin
      issue_count    <= 10'd0;
      issue_finished <= 1'b0;
    end else if (issuing) begin
      issue_count    <= issue_count + 10'd1;
      issue_finished <= (issue_count == 10'd1023);
    end
  end

  // --------------------------------------------------------------------------
  // SRAM request registers
  // --------------------------------------------------------------------------

  // Each unit reads its SRAM once per centroid and takes the four fields in
  // turn, so ce is high only in the first of four cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      sram_ce   <= 4'd0;
      sram_we   <= 1'b0;
      sram_addr <= 8'd0;
    end else if (issuing) begin
      sram_ce   <= (issue_count[1:0] == 2'd0) ? 4'hF : 4'h0;
      sram_we   <= 1'b0;
      sram_addr <= issue_count[9:2];
    end else if (op_go) begin
      sram_ce   <= 4'b0001 << op_sram;
      sram_we   <= op_write;
      sram_addr <= op_centroid;
    end else begin
      sram_ce   <= 4'd0;
      sram_we   <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline valids and field phase
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      phase_1 <= 2'd0;
      phase_2 <= 2'd0;
    end else begin
      valid_q <= {valid_q[6:1], issuing};
      phase_1 <= issue_count[1:0];
      phase_2 <= phase_1;
    end
  end

  assign stage_valid = valid_q[7:2];
  assign field_first = valid_q[2] && (phase_2 == 2'd0);
  assign field_phase = phase_2;

endmodule
