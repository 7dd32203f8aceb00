// ============================================================================
// pqs_query_store.sv  Query stream intake and query store
// ============================================================================

module pqs_query_store (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] query_tdata,
  input  logic         query_tlast,
  input  logic         query_tvalid,
  output logic         query_tready,
  input  logic         accept_next,
  output logic         beat_valid,
  output logic         beat_last,
  output logic [511:0] query,
  output logic         query_short,
  output logic         query_long
);

  logic         ready_q;
  logic         query_take;
  logic [127:0] beat_data;
  logic [2:0]   beat_count;

  // --------------------------------------------------------------------------
  // Input register at the pins
  // --------------------------------------------------------------------------

  assign query_tready = ready_q && !reset;
  assign query_take   = query_tvalid && query_tready;

  // Ready comes out of reset high, so a query is taken in the first cycle
  // after the reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q    <= 1'b1;
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      ready_q    <= accept_next && !(query_take && query_tlast);
      beat_valid <= query_take;
      beat_last  <= query_tlast;
    end
  end

  // The data register loads in every cycle, so the pins reach it through no
  // gate, and beat_valid qualifies it.
  always_ff @(posedge clk) begin
    beat_data <= query_tdata;
  end

  // --------------------------------------------------------------------------
  // Beat count and length errors
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count  <= 3'd0;
      query_short <= 1'b0;
      query_long  <= 1'b0;
    end else begin
      query_short <= beat_valid && beat_last && (beat_count < 3'd3);
      query_long  <= beat_valid && !beat_last && (beat_count == 3'd3);
      if (beat_valid && beat_last) begin
        beat_count <= 3'd0;
      end else if (beat_valid && (beat_count != 3'd4)) begin
        beat_count <= beat_count + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Store, four beats
  // --------------------------------------------------------------------------

  // A short query zero-fills the beats that did not arrive.
  for (genvar n = 0; n < 4; n++) begin : g_beat
    logic this_beat;
    logic pad_beat;

    assign this_beat = beat_valid && (beat_count == 3'(n));

    if (n == 0) begin : g_first
      assign pad_beat = 1'b0;
    end else begin : g_later
      assign pad_beat = beat_valid && beat_last && (beat_count < 3'(n));
    end

    always_ff @(posedge clk) begin
      if (this_beat || pad_beat) begin
        query[128*n +: 128] <= this_beat ? beat_data : 128'd0;
      end
    end
  end

endmodule
