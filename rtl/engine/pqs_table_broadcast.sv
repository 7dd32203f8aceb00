// ============================================================================
// pqs_table_broadcast.sv  Table word register for all slices
// ============================================================================

module pqs_table_broadcast (
  input  logic        clk,
  input  logic        reset,
  input  logic        build,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        build_done,
  output logic        tbl_valid,
  output logic [2:0]  tbl_bank,
  output logic [6:0]  tbl_addr,
  output logic [63:0] tbl_data
);

  logic [9:0] word_count;

  // --------------------------------------------------------------------------
  // Word count, w = 4c + j
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset || !build) begin
      word_count <= 10'd0;
    end else if (word_valid) begin
      word_count <= word_count + 10'd1;
    end
  end

  assign build_done = word_valid && (word_count == 10'd1023);

  // --------------------------------------------------------------------------
  // Broadcast register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      tbl_valid <= 1'b0;
    end else begin
      tbl_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      tbl_bank <= word_count[4:2];
      tbl_addr <= {word_count[1:0], word_count[9:5]};
      tbl_data <= word_data;
    end
  end

endmodule
