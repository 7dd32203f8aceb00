// ============================================================================
// pqs_result_out.sv  Result stream output registers
// ============================================================================

module pqs_result_out (
  input  logic        clk,
  input  logic        reset,
  input  logic        push,
  input  logic [44:0] push_data,
  input  logic        push_last,
  output logic        space,
  output logic        result_done,
  output logic [63:0] result_tdata,
  output logic        result_tlast,
  output logic        result_tvalid,
  input  logic        result_tready
);

  logic        out_valid;
  logic [44:0] out_data;
  logic        out_last;
  logic        skid_valid;
  logic [44:0] skid_data;
  logic        skid_last;
  logic        send;
  logic        out_free;
  logic [1:0]  count_next;

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------

  assign result_tvalid = out_valid && !reset;
  assign result_tdata  = {19'd0, out_data};
  assign result_tlast  = out_last;
  assign send          = result_tvalid && result_tready;
  assign out_free      = !out_valid || send;

  // --------------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid || push;
      skid_valid <= skid_valid && push;
    end else begin
      skid_valid <= skid_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && (skid_valid || push)) begin
      out_data <= skid_valid ? skid_data : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_done <= 1'b0;
    end else begin
      result_done <= send && out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_last <= 1'b0;
    end else if (out_free && (skid_valid || push)) begin
      out_last <= skid_valid ? skid_last : push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (skid_valid || !out_free)) begin
      skid_data <= push_data;
      skid_last <= push_last;
    end
  end

  // Space is registered, so it is raised only while one slot stays free for
  // a push in the next cycle.
  assign count_next = {1'b0, out_valid} + {1'b0, skid_valid} + {1'b0, push} - {1'b0, send};

  always_ff @(posedge clk) begin
    if (reset) begin
      space <= 1'b0;
    end else begin
      space <= (count_next <= 2'd1);
    end
  end

endmodule
