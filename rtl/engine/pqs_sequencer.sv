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

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] QUERY = 3'd1;
  localparam logic [2:0] BUILD = 3'd2;
  localparam logic [2:0] SCAN  = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;
  localparam logic [2:0] MERGE = 3'd5;

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (query_beat_valid) begin
          state_next = query_beat_last ? BUILD : QUERY;
        end
      end
      QUERY: begin
        if (query_beat_valid && query_beat_last) begin
          state_next = BUILD;
        end
      end
      BUILD: begin
        if (build_done) begin
          state_next = SCAN;
        end
      end
      SCAN: begin
        if (list_end) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (slices_idle) begin
          state_next = MERGE;
        end
      end
      MERGE: begin
        if (result_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // State and start pulse
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      state     <= IDLE;
      ctl_start <= 1'b0;
    end else begin
      state     <= state_next;
      ctl_start <= (state_next == BUILD) && (state != BUILD);
    end
  end

endmodule
