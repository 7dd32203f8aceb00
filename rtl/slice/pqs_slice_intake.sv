// ============================================================================
// pqs_slice_intake.sv  Vector link register, intake queue and shadow fill
// ============================================================================

module pqs_slice_intake #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  vec_valid,
  output logic                  vec_ready,
  input  logic [127:0]          vec_codes,
  input  logic [23:0]           vec_id,

  input  logic [LANES-1:0]      shadow_free,
  output logic [LANES-1:0]      fill,
  output logic [127:0]          fill_codes,
  output logic [23:0]           fill_id,
  output logic [7:0][4:0]       fill_count,

  output logic                  busy
);

  localparam int BANKS = 8;
  localparam int DEPTH = 4;

  typedef struct packed {
    logic [127:0]          codes;
    logic [23:0]           id;
    logic [BANKS-1:0][4:0] count;
  } entry_t;

  logic         transfer;
  logic         link_valid;
  logic [127:0] link_codes;
  logic [23:0]  link_id;

  logic [BANKS-1:0][4:0] link_count;

  entry_t       queue [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   used;
  logic [2:0]   used_next;
  logic         pop;
  entry_t       head;

  // --------------------------------------------------------------------------
  // Link register
  // --------------------------------------------------------------------------

  assign transfer = vec_valid && vec_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      link_codes <= vec_codes;
      link_id    <= vec_id;
    end
  end

  // --------------------------------------------------------------------------
  // Per-bank code counts
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      link_count[b] = '0;
      for (int s = 0; s < 16; s++) begin
        link_count[b] = link_count[b] + 5'(link_codes[8*s +: 3] == 3'(b));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (link_valid) begin
      queue[write_pointer] <= '{codes: link_codes, id: link_id, count: link_count};
    end
  end

  assign head = queue[read_pointer];
  assign pop  = (used != 3'd0) && (shadow_free != '0);

  assign used_next = used + 3'(link_valid) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(link_valid);
      read_pointer  <= read_pointer + 2'(pop);
      used          <= used_next;
    end
  end

  // Ready only while the queue has room for the link register and for a
  // vector that may be sent in this cycle. A high ready counts as a
  // transfer, so the ready register takes no input pin.
  always_ff @(posedge clk) begin
    if (rst) begin
      vec_ready <= 1'b0;
    end else begin
      vec_ready <= (used_next + 3'(vec_ready)) <= 3'd3;
    end
  end

  // --------------------------------------------------------------------------
  // Head to the lowest-numbered FREE shadow
  // --------------------------------------------------------------------------

  assign fill = (used != 3'd0) ? (shadow_free & (~shadow_free + 1'b1)) : '0;

  assign fill_codes = head.codes;
  assign fill_id    = head.id;
  assign fill_count = head.count;

  assign busy = link_valid || (used != 3'd0);

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  a_queue_room : assert property (@(posedge clk) disable iff (rst !== 1'b0) !link_valid || (used - 3'(pop)) < 3'(DEPTH));

endmodule
