// ============================================================================
// pqs_code_intake.sv  Code stream input registers, two beats
// ============================================================================

module pqs_code_intake (
  input  logic         clk,
  input  logic         reset,
  input  logic [255:0] code_tdata,
  input  logic [31:0]  code_tkeep,
  input  logic [23:0]  code_tuser,
  input  logic         code_tlast,
  input  logic         code_tvalid,
  output logic         code_tready,
  input  logic         scan_next,
  input  logic         head_pop,
  output logic         head_valid,
  output logic [255:0] head_codes,
  output logic [23:0]  head_id,
  output logic         head_low,
  output logic         head_high,
  output logic         head_last,
  output logic         keep_error
);

  typedef struct packed {
    logic [255:0] codes;
    logic [23:0]  id;
    logic         low;
    logic         high;
    logic         last;
  } beat_t;

  beat_t      entry [2];
  beat_t      incoming;
  logic       ready_q;
  logic       take;
  logic       write_slot;
  logic       read_slot;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       closed;
  logic       closed_next;
  logic       keep_all;
  logic       keep_low;
  logic       keep_none;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  assign code_tready = ready_q && !reset;
  assign take        = code_tvalid && code_tready;

  // Ready is registered, so it is raised only while a second slot stays free
  // for a beat taken in the next cycle.
  assign count_next  = count + {1'b0, take} - {1'b0, head_pop};
  assign closed_next = scan_next && (closed || (take && code_tlast));

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      closed  <= 1'b0;
    end else begin
      ready_q <= scan_next && !closed_next && (count_next <= 2'd1);
      closed  <= closed_next;
    end
  end

  // --------------------------------------------------------------------------
  // Keep decode
  // --------------------------------------------------------------------------

  assign keep_all  = (code_tkeep == 32'hFFFF_FFFF);
  assign keep_low  = (code_tkeep == 32'h0000_FFFF);
  assign keep_none = (code_tkeep == 32'h0000_0000);

  assign incoming.codes = code_tdata;
  assign incoming.id    = code_tuser;
  assign incoming.low   = !(keep_none && code_tlast);
  assign incoming.high  = keep_all;
  assign incoming.last  = code_tlast;

  always_ff @(posedge clk) begin
    if (reset) begin
      keep_error <= 1'b0;
    end else begin
      keep_error <= take && !keep_all && !keep_low && !(keep_none && code_tlast);
    end
  end

  // --------------------------------------------------------------------------
  // Two-entry queue
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      count      <= 2'd0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      count <= count_next;
      if (take) begin
        write_slot <= !write_slot;
      end
      if (head_pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_entry
    always_ff @(posedge clk) begin
      if (take && (write_slot == 1'(n))) begin
        entry[n] <= incoming;
      end
    end
  end

  assign head_valid = (count != 2'd0);
  assign head_codes = entry[read_slot].codes;
  assign head_id    = entry[read_slot].id;
  assign head_low   = entry[read_slot].low;
  assign head_high  = entry[read_slot].high;
  assign head_last  = entry[read_slot].last;

endmodule
