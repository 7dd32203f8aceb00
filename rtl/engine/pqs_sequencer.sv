// ============================================================================
// pqs_sequencer.sv  Operation sequence of one query
// ============================================================================

module pqs_sequencer (
  input  logic       clk,
  input  logic       reset,
  input  logic       query_beat_valid,
  input  logic       query_beat_last,
  input  logic       build_done,
  input  logic       list_end,
  input  logic       slices_idle,
  input  logic       result_done,
  output logic [2:0] state,
  output logic [2:0] state_next,
  output logic       ctl_start
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    QUERY = 3'd1,
    BUILD = 3'd2,
    SCAN  = 3'd3,
    DRAIN = 3'd4,
    MERGE = 3'd5
  } state_t;

  state_t current;
  state_t next;

  assign state      = current;
  assign state_next = next;

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  always_comb begin
    next = current;
    unique case (current)
      IDLE: begin
        if (query_beat_valid) begin
          next = query_beat_last ? BUILD : QUERY;
        end
      end
      QUERY: begin
        if (query_beat_valid && query_beat_last) begin
          next = BUILD;
        end
      end
      BUILD: begin
        if (build_done) begin
          next = SCAN;
        end
      end
      SCAN: begin
        if (list_end) begin
          next = DRAIN;
        end
      end
      DRAIN: begin
        if (slices_idle) begin
          next = MERGE;
        end
      end
      MERGE: begin
        if (result_done) begin
          next = IDLE;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // State and start pulse
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      current   <= IDLE;
      ctl_start <= 1'b0;
    end else begin
      current   <= next;
      ctl_start <= (next == BUILD) && (current != BUILD);
    end
  end

endmodule
