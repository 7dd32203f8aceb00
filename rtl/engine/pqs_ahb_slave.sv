// ============================================================================
// pqs_ahb_slave.sv  AHB-Lite slave and fabric side of the crossing
// ============================================================================

module pqs_ahb_slave (
  input  logic         clk,
  input  logic         reset,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         core_ready,
  input  logic         core_acknowledge,
  input  logic [31:0]  core_read_data,
  output logic         request,
  output logic         ready_echo,
  output logic [1:0]   hold_op,
  output logic [13:2]  hold_addr,
  output logic [127:0] hold_data
);

  localparam logic [1:0] CODEBOOK_WRITE = 2'd0;
  localparam logic [1:0] CODEBOOK_READ  = 2'd1;
  localparam logic [1:0] REGISTER_WRITE = 2'd2;
  localparam logic [1:0] REGISTER_READ  = 2'd3;

  typedef enum logic [2:0] {
    S_IDLE,
    S_DECODE,
    S_LAUNCH,
    S_WAIT,
    S_ERROR1,
    S_ERROR2
  } phase_t;

  phase_t       phase;
  phase_t       phase_next;
  logic         ready_sync;
  logic         acknowledge_sync;
  logic         hreadyout_q;
  logic         hresp_q;
  logic         accept;
  logic [15:0]  data_addr;
  logic [2:0]   data_size;
  logic         data_write;
  logic [31:0]  write_word;
  logic [1:0]   pending_op;
  logic [1:0]   decoded_op;
  logic         line_open;
  logic         line_lost;
  logic [13:4]  line_addr;
  logic [3:0]   word_valid;
  logic [3:0]   word_select;
  logic [127:0] line_data;
  logic         codebook;
  logic         mapped;
  logic         aligned;
  logic         codebook_write;
  logic         other_line;
  logic         decode_error;
  logic         line_clear;
  logic         line_complete;
  logic         store;
  logic         launch;

  // --------------------------------------------------------------------------
  // Crossing synchronizers
  // --------------------------------------------------------------------------

  // The ready level's synchronizer has no reset, so a request flop that
  // powers up high is cleared while the core is in reset.
  pqs_sync u_ready_sync (
    .clk      (clk),
    .data_in  (core_ready),
    .data_out (ready_sync)
  );

  pqs_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_sync)
  );

  // Echo of the ready level back to the core, no reset
  always_ff @(posedge clk) begin
    ready_echo <= ready_sync;
  end

  // --------------------------------------------------------------------------
  // Address phase registers
  // --------------------------------------------------------------------------

  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout && !reset;

  always_ff @(posedge clk) begin
    if (accept) begin
      data_addr  <= ahb_haddr;
      data_size  <= ahb_hsize;
      data_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == S_DECODE) && data_write && !codebook) begin
      write_word <= ahb_hwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  assign codebook       = (data_addr[15:14] == 2'd0);
  assign mapped         = codebook || ((data_addr[15:4] == 12'h800) && (data_addr[3:2] != 2'd3));
  assign aligned        = (data_size == 3'd2) && (data_addr[1:0] == 2'd0);
  assign codebook_write = codebook && data_write;
  assign other_line     = line_open && (line_addr != data_addr[13:4]);
  assign decode_error   = !mapped || !aligned || !ready_sync || (codebook_write && (other_line || line_lost));

  always_comb begin
    if (codebook) begin
      decoded_op = data_write ? CODEBOOK_WRITE : CODEBOOK_READ;
    end else begin
      decoded_op = data_write ? REGISTER_WRITE : REGISTER_READ;
    end
  end

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  assign word_select   = 4'b0001 << data_addr[3:2];
  assign line_complete = ((word_valid | word_select) == 4'hF);
  assign store         = (phase == S_DECODE) && codebook_write && !decode_error;
  assign launch        = (phase == S_LAUNCH) && ready_sync && !request && !acknowledge_sync && !reset;

  always_comb begin
    phase_next = phase;
    unique case (phase)
      S_IDLE, S_ERROR2: begin
        phase_next = accept ? S_DECODE : S_IDLE;
      end
      S_DECODE: begin
        if (decode_error) begin
          phase_next = S_ERROR1;
        end else if (codebook_write && !line_complete) begin
          phase_next = S_IDLE;
        end else begin
          phase_next = S_LAUNCH;
        end
      end
      S_LAUNCH: begin
        if (!ready_sync) begin
          phase_next = S_ERROR1;
        end else if (launch) begin
          phase_next = S_WAIT;
        end
      end
      S_WAIT: begin
        if (!ready_sync) begin
          phase_next = S_ERROR1;
        end else if (acknowledge_sync) begin
          phase_next = S_IDLE;
        end
      end
      S_ERROR1: begin
        phase_next = S_ERROR2;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase       <= S_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else begin
      phase       <= phase_next;
      hreadyout_q <= (phase_next == S_IDLE) || (phase_next == S_ERROR2);
      hresp_q     <= (phase_next == S_ERROR1) || (phase_next == S_ERROR2);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_op <= CODEBOOK_WRITE;
    end else if (phase == S_DECODE) begin
      pending_op <= decoded_op;
    end
  end

  assign ahb_hreadyout = hreadyout_q || reset;
  assign ahb_hresp     = hresp_q && !reset;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      ahb_hrdata <= 32'd0;
    end else if ((phase == S_WAIT) && ready_sync && acknowledge_sync && pending_op[0]) begin
      ahb_hrdata <= core_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Codebook line collector
  // --------------------------------------------------------------------------

  always_comb begin
    line_clear = reset || !ready_sync;
    if ((phase == S_DECODE) && codebook_write && decode_error) begin
      line_clear = 1'b1;
    end
    if ((phase == S_WAIT) && acknowledge_sync && (pending_op == CODEBOOK_WRITE)) begin
      line_clear = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_clear) begin
      line_open  <= 1'b0;
      word_valid <= 4'd0;
    end else if (store) begin
      line_open  <= 1'b1;
      word_valid <= word_valid | word_select;
    end
  end

  // A line that a low ready level clears is reported to the next codebook
  // write, which gets ERROR, so software writes the whole line again.
  always_ff @(posedge clk) begin
    if (reset) begin
      line_lost <= 1'b0;
    end else if ((phase == S_DECODE) && codebook_write) begin
      line_lost <= 1'b0;
    end else if (line_open && !ready_sync) begin
      line_lost <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      line_addr <= data_addr[13:4];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_word
    always_ff @(posedge clk) begin
      if (store && word_select[j]) begin
        line_data[32*j +: 32] <= ahb_hwdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request and held operation
  // --------------------------------------------------------------------------

  // Neither flop takes the fabric reset. A raised request stays until the
  // acknowledge is seen, so the core finishes with the held operation.
  always_ff @(posedge clk) begin
    if (request) begin
      request <= ready_sync && !acknowledge_sync;
    end else begin
      request <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      hold_op   <= pending_op;
      hold_addr <= data_addr[13:2];
    end
  end

  always_ff @(posedge clk) begin
    if (launch && !pending_op[0]) begin
      hold_data[31:0]   <= (pending_op == REGISTER_WRITE) ? write_word : line_data[31:0];
      hold_data[127:32] <= line_data[127:32];
    end
  end

endmodule
