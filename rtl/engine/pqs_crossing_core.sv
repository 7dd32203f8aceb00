// ============================================================================
// pqs_crossing_core.sv  Core side of the fabric-to-core crossing
// ============================================================================

module pqs_crossing_core (
  input  logic              clk,
  input  logic              reset,
  input  logic              request,
  input  logic              ready_echo,
  input  logic [1:0]        hold_op,
  input  logic [13:2]       hold_addr,
  input  logic              state_allows,
  input  logic              query_busy,
  input  logic [3:0][127:0] sram_rd,
  input  logic [31:0]       register_value,
  output logic              ready,
  output logic              acknowledge,
  output logic [31:0]       read_data,
  output logic              op_go,
  output logic              op_write,
  output logic [1:0]        op_sram,
  output logic [7:0]        op_centroid,
  output logic              register_write,
  output logic [1:0]        register_index
);

  localparam logic [1:0] CODEBOOK_WRITE = 2'd0;
  localparam logic [1:0] CODEBOOK_READ  = 2'd1;
  localparam logic [1:0] REGISTER_WRITE = 2'd2;
  localparam logic [1:0] REGISTER_READ  = 2'd3;

  logic       request_sync;
  logic       echo_sync;
  logic [4:0] settle_count;
  logic       held;
  logic       fire;
  logic       waiting;
  logic [4:1] stage;
  logic [1:0] word;
  logic [127:0] sram_word;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  pqs_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  pqs_sync u_echo_sync (
    .clk      (clk),
    .data_in  (ready_echo),
    .data_out (echo_sync)
  );

  // --------------------------------------------------------------------------
  // Ready level and acknowledge
  // --------------------------------------------------------------------------

  // After a core reset the ready level stays low for at least 16 cycles, then
  // until both the request and the echo are seen low. The wait outlasts an
  // echo left high from before the reset, so the fabric side has withdrawn
  // every request that it raised before it saw the level low.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= 5'd0;
    end else if (!settle_count[4]) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (settle_count[4] && !request_sync && !echo_sync) begin
        ready <= 1'b1;
      end
      if (!request_sync) begin
        acknowledge <= 1'b0;
      end else if (stage[4]) begin
        acknowledge <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operation
  // --------------------------------------------------------------------------

  // Codebook accesses and CONTROL writes start only in IDLE, SCAN, DRAIN or
  // MERGE, and not in the cycle after a query beat was taken. The sequencer
  // leaves IDLE one cycle after that beat, so an operation that starts in a
  // permitted cycle is performed at stage 1 before any build issues.
  assign held    = (hold_op == CODEBOOK_WRITE) || (hold_op == CODEBOOK_READ) || ((hold_op == REGISTER_WRITE) && (hold_addr[3:2] == 2'd0));
  assign waiting = ready && request_sync && !acknowledge && (stage == 4'd0);
  assign fire    = waiting && (!held || (state_allows && !query_busy));

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= 4'd0;
    end else begin
      stage <= {stage[3:1], fire};
    end
  end

  // Every use of the held operation is qualified by the synchronized request,
  // which stays high until the acknowledge has been seen.
  assign op_go          = stage[1] && request_sync && !hold_op[1];
  assign op_write       = (hold_op == CODEBOOK_WRITE);
  assign op_sram        = hold_addr[13:12];
  assign op_centroid    = hold_addr[11:4];
  assign register_write = stage[1] && request_sync && (hold_op == REGISTER_WRITE);
  assign register_index = hold_addr[3:2];

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  assign word      = hold_addr[3:2];
  assign sram_word = sram_rd[hold_addr[13:12]];

  always_ff @(posedge clk) begin
    if (stage[1] && request_sync && (hold_op == REGISTER_READ)) begin
      read_data <= register_value;
    end else if (stage[3] && request_sync && (hold_op == CODEBOOK_READ)) begin
      read_data <= sram_word[32*word +: 32];
    end
  end

endmodule
