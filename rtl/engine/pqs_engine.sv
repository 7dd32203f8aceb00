// ============================================================================
// pqs_engine.sv  Babol-PQS engine top level
// ============================================================================

module pqs_engine (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic [255:0] code_tdata,
  input  logic [31:0]  code_tkeep,
  input  logic [23:0]  code_tuser,
  input  logic         code_tlast,
  input  logic         code_tvalid,
  output logic         code_tready,
  input  logic [127:0] query_tdata,
  input  logic         query_tlast,
  input  logic         query_tvalid,
  output logic         query_tready,
  output logic [63:0]  result_tdata,
  output logic         result_tlast,
  output logic         result_tvalid,
  input  logic         result_tready,
  input  logic         ahb_hsel,
  input  logic         ahb_hwrite,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] BUILD = 3'd2;
  localparam logic [2:0] SCAN  = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;
  localparam logic [2:0] MERGE = 3'd5;

  logic              core_reset;
  logic              fabric_reset;
  logic              slice_run;
  logic              slice_reset;

  logic [2:0]        state;
  logic [2:0]        state_next;
  logic              ctl_start;
  logic              ctl_end;
  logic              list_end;
  logic              build_done;
  logic              result_done;

  logic              query_beat_valid;
  logic              query_beat_last;
  logic [511:0]      query;
  logic              query_short;
  logic              query_long;

  logic              head_pop;
  logic              head_valid;
  logic [255:0]      head_codes;
  logic [23:0]       head_id;
  logic              head_low;
  logic              head_high;
  logic              head_last;
  logic              keep_error;

  logic [3:0]        vec_valid;
  logic [3:0]        vec_ready;
  logic [3:0][127:0] vec_codes;
  logic [3:0][23:0]  vec_id;

  logic [3:0]        sram_ce;
  logic              sram_we;
  logic [7:0]        sram_addr;
  logic [3:0][127:0] sram_rd;
  logic [7:2]        stage_valid;
  logic              field_first;
  logic [1:0]        field_phase;
  logic [1:0]        shift;
  logic [63:0]       table_word;

  logic              tbl_valid;
  logic [2:0]        tbl_bank;
  logic [6:0]        tbl_addr;
  logic [63:0]       tbl_data;

  logic [3:0]        ctl_idle;
  logic [3:0]        res_valid;
  logic [3:0]        res_ready;
  logic [3:0][19:0]  res_dist;
  logic [3:0][23:0]  res_id;
  logic [3:0][5:0]   res_count;
  logic [3:0]        idle_q;
  logic [3:0][5:0]   count_q;
  logic              slices_idle;

  logic              merge_push;
  logic [44:0]       merge_data;
  logic              merge_last;
  logic              result_space;

  logic              request;
  logic              ready_echo;
  logic [1:0]        hold_op;
  logic [13:2]       hold_addr;
  logic [127:0]      hold_data;
  logic              core_ready;
  logic              core_acknowledge;
  logic [31:0]       core_read_data;
  logic              op_state_allows;
  logic              op_go;
  logic              op_write;
  logic [1:0]        op_sram;
  logic [7:0]        op_centroid;
  logic              register_write;
  logic [1:0]        register_index;
  logic [31:0]       register_value;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  pqs_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_reset)
  );

  pqs_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_pin (fabric_rst_n),
    .test_mode (test_mode),
    .rst       (fabric_reset)
  );

  // The copy for the slices is held active low, so a simulation that starts
  // from zeros sees the slices in reset from the first edge.
  always_ff @(posedge core_clk) begin
    slice_run <= !core_reset;
  end

  assign slice_reset = !slice_run;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  pqs_sequencer u_sequencer (
    .clk              (core_clk),
    .reset            (core_reset),
    .query_beat_valid (query_beat_valid),
    .query_beat_last  (query_beat_last),
    .build_done       (build_done),
    .list_end         (list_end),
    .slices_idle      (slices_idle),
    .result_done      (result_done),
    .state            (state),
    .state_next       (state_next),
    .ctl_start        (ctl_start)
  );

  // --------------------------------------------------------------------------
  // Query
  // --------------------------------------------------------------------------

  pqs_query_store u_query_store (
    .clk          (core_clk),
    .reset        (core_reset),
    .query_tdata  (query_tdata),
    .query_tlast  (query_tlast),
    .query_tvalid (query_tvalid),
    .query_tready (query_tready),
    .accept_next  ((state_next == IDLE) || (state_next == 3'd1)),
    .beat_valid   (query_beat_valid),
    .beat_last    (query_beat_last),
    .query        (query),
    .query_short  (query_short),
    .query_long   (query_long)
  );

  // --------------------------------------------------------------------------
  // Table build
  // --------------------------------------------------------------------------

  pqs_build_control u_build_control (
    .clk         (core_clk),
    .reset       (core_reset),
    .build       (state == BUILD),
    .op_go       (op_go),
    .op_write    (op_write),
    .op_sram     (op_sram),
    .op_centroid (op_centroid),
    .sram_ce     (sram_ce),
    .sram_we     (sram_we),
    .sram_addr   (sram_addr),
    .stage_valid (stage_valid),
    .field_first (field_first),
    .field_phase (field_phase)
  );

  // Write data comes straight from the held line, which stays stable while
  // the request is high.
  pqs_codebook_ram u_codebook_0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (sram_ce[0]),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (hold_data),
    .rdata       (sram_rd[0])
  );

  pqs_codebook_ram u_codebook_1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (sram_ce[1]),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (hold_data),
    .rdata       (sram_rd[1])
  );

  pqs_codebook_ram u_codebook_2 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (sram_ce[2]),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (hold_data),
    .rdata       (sram_rd[2])
  );

  pqs_codebook_ram u_codebook_3 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (sram_ce[3]),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (hold_data),
    .rdata       (sram_rd[3])
  );

  pqs_distance_unit u_distance_0 (
    .clk         (core_clk),
    .sram_word   (sram_rd[0]),
    .query_beat  (query[127:0]),
    .stage_valid (stage_valid[6:2]),
    .field_first (field_first),
    .field_phase (field_phase),
    .shift       (shift),
    .entry       (table_word[15:0])
  );

  pqs_distance_unit u_distance_1 (
    .clk         (core_clk),
    .sram_word   (sram_rd[1]),
    .query_beat  (query[255:128]),
    .stage_valid (stage_valid[6:2]),
    .field_first (field_first),
    .field_phase (field_phase),
    .shift       (shift),
    .entry       (table_word[31:16])
  );

  pqs_distance_unit u_distance_2 (
    .clk         (core_clk),
    .sram_word   (sram_rd[2]),
    .query_beat  (query[383:256]),
    .stage_valid (stage_valid[6:2]),
    .field_first (field_first),
    .field_phase (field_phase),
    .shift       (shift),
    .entry       (table_word[47:32])
  );

  pqs_distance_unit u_distance_3 (
    .clk         (core_clk),
    .sram_word   (sram_rd[3]),
    .query_beat  (query[511:384]),
    .stage_valid (stage_valid[6:2]),
    .field_first (field_first),
    .field_phase (field_phase),
    .shift       (shift),
    .entry       (table_word[63:48])
  );

  pqs_table_broadcast u_table_broadcast (
    .clk        (core_clk),
    .reset      (core_reset),
    .build      (state == BUILD),
    .word_valid (stage_valid[7]),
    .word_data  (table_word),
    .build_done (build_done),
    .tbl_valid  (tbl_valid),
    .tbl_bank   (tbl_bank),
    .tbl_addr   (tbl_addr),
    .tbl_data   (tbl_data)
  );

  // --------------------------------------------------------------------------
  // Code stream and distribution
  // --------------------------------------------------------------------------

  pqs_code_intake u_code_intake (
    .clk         (core_clk),
    .reset       (core_reset),
    .code_tdata  (code_tdata),
    .code_tkeep  (code_tkeep),
    .code_tuser  (code_tuser),
    .code_tlast  (code_tlast),
    .code_tvalid (code_tvalid),
    .code_tready (code_tready),
    .scan_next   (state_next == SCAN),
    .head_pop    (head_pop),
    .head_valid  (head_valid),
    .head_codes  (head_codes),
    .head_id     (head_id),
    .head_low    (head_low),
    .head_high   (head_high),
    .head_last   (head_last),
    .keep_error  (keep_error)
  );

  pqs_distributor u_distributor (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan       (state == SCAN),
    .head_valid (head_valid),
    .head_codes (head_codes),
    .head_id    (head_id),
    .head_low   (head_low),
    .head_high  (head_high),
    .head_last  (head_last),
    .head_pop   (head_pop),
    .vec_ready  (vec_ready),
    .vec_valid  (vec_valid),
    .vec_codes  (vec_codes),
    .vec_id     (vec_id),
    .list_end   (list_end),
    .ctl_end    (ctl_end)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  pqs_slice u_slice_0 (
    .core_clk    (core_clk),
    .core_rst    (slice_reset),
    .tbl_valid   (tbl_valid),
    .tbl_bank    (tbl_bank),
    .tbl_addr    (tbl_addr),
    .tbl_data    (tbl_data),
    .vec_valid   (vec_valid[0]),
    .vec_ready   (vec_ready[0]),
    .vec_codes   (vec_codes[0]),
    .vec_id      (vec_id[0]),
    .ctl_start   (ctl_start),
    .ctl_end     (ctl_end),
    .ctl_idle    (ctl_idle[0]),
    .res_valid   (res_valid[0]),
    .res_ready   (res_ready[0]),
    .res_dist    (res_dist[0]),
    .res_id      (res_id[0]),
    .res_last    (),
    .res_count   (res_count[0]),
    .trace_valid (),
    .trace_lane  (),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  pqs_slice u_slice_1 (
    .core_clk    (core_clk),
    .core_rst    (slice_reset),
    .tbl_valid   (tbl_valid),
    .tbl_bank    (tbl_bank),
    .tbl_addr    (tbl_addr),
    .tbl_data    (tbl_data),
    .vec_valid   (vec_valid[1]),
    .vec_ready   (vec_ready[1]),
    .vec_codes   (vec_codes[1]),
    .vec_id      (vec_id[1]),
    .ctl_start   (ctl_start),
    .ctl_end     (ctl_end),
    .ctl_idle    (ctl_idle[1]),
    .res_valid   (res_valid[1]),
    .res_ready   (res_ready[1]),
    .res_dist    (res_dist[1]),
    .res_id      (res_id[1]),
    .res_last    (),
    .res_count   (res_count[1]),
    .trace_valid (),
    .trace_lane  (),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  pqs_slice u_slice_2 (
    .core_clk    (core_clk),
    .core_rst    (slice_reset),
    .tbl_valid   (tbl_valid),
    .tbl_bank    (tbl_bank),
    .tbl_addr    (tbl_addr),
    .tbl_data    (tbl_data),
    .vec_valid   (vec_valid[2]),
    .vec_ready   (vec_ready[2]),
    .vec_codes   (vec_codes[2]),
    .vec_id      (vec_id[2]),
    .ctl_start   (ctl_start),
    .ctl_end     (ctl_end),
    .ctl_idle    (ctl_idle[2]),
    .res_valid   (res_valid[2]),
    .res_ready   (res_ready[2]),
    .res_dist    (res_dist[2]),
    .res_id      (res_id[2]),
    .res_last    (),
    .res_count   (res_count[2]),
    .trace_valid (),
    .trace_lane  (),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  pqs_slice u_slice_3 (
    .core_clk    (core_clk),
    .core_rst    (slice_reset),
    .tbl_valid   (tbl_valid),
    .tbl_bank    (tbl_bank),
    .tbl_addr    (tbl_addr),
    .tbl_data    (tbl_data),
    .vec_valid   (vec_valid[3]),
    .vec_ready   (vec_ready[3]),
    .vec_codes   (vec_codes[3]),
    .vec_id      (vec_id[3]),
    .ctl_start   (ctl_start),
    .ctl_end     (ctl_end),
    .ctl_idle    (ctl_idle[3]),
    .res_valid   (res_valid[3]),
    .res_ready   (res_ready[3]),
    .res_dist    (res_dist[3]),
    .res_id      (res_id[3]),
    .res_last    (),
    .res_count   (res_count[3]),
    .trace_valid (),
    .trace_lane  (),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  // The flow stitches the engine's own chains.
  assign scan_out[3:0] = 4'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      idle_q <= 4'd0;
    end else begin
      idle_q <= ctl_idle;
    end
  end

  always_ff @(posedge core_clk) begin
    count_q <= res_count;
  end

  assign slices_idle = (idle_q == 4'hF);

  // --------------------------------------------------------------------------
  // Merge and result
  // --------------------------------------------------------------------------

  pqs_merge u_merge (
    .clk        (core_clk),
    .reset      (core_reset),
    .start      ((state == DRAIN) && slices_idle),
    .merge      (state == MERGE),
    .merge_next (state_next == MERGE),
    .counts     (count_q),
    .res_valid  (res_valid),
    .res_dist   (res_dist),
    .res_id     (res_id),
    .res_ready  (res_ready),
    .out_space  (result_space),
    .push       (merge_push),
    .push_data  (merge_data),
    .push_last  (merge_last)
  );

  pqs_result_out u_result_out (
    .clk           (core_clk),
    .reset         (core_reset),
    .push          (merge_push),
    .push_data     (merge_data),
    .push_last     (merge_last),
    .space         (result_space),
    .result_done   (result_done),
    .result_tdata  (result_tdata),
    .result_tlast  (result_tlast),
    .result_tvalid (result_tvalid),
    .result_tready (result_tready)
  );

  // --------------------------------------------------------------------------
  // Registers and crossing
  // --------------------------------------------------------------------------

  pqs_registers u_registers (
    .clk         (core_clk),
    .reset       (core_reset),
    .write       (register_write),
    .index       (register_index),
    .write_data  (hold_data[31:0]),
    .state       (state),
    .code_keep   (keep_error),
    .query_short (query_short),
    .query_long  (query_long),
    .shift       (shift),
    .read_data   (register_value)
  );

  assign op_state_allows = (state == IDLE) || (state == SCAN) || (state == DRAIN) || (state == MERGE);

  pqs_crossing_core u_crossing_core (
    .clk            (core_clk),
    .reset          (core_reset),
    .request        (request),
    .ready_echo     (ready_echo),
    .hold_op        (hold_op),
    .hold_addr      (hold_addr),
    .state_allows   (op_state_allows),
    .query_busy     (query_beat_valid),
    .sram_rd        (sram_rd),
    .register_value (register_value),
    .ready          (core_ready),
    .acknowledge    (core_acknowledge),
    .read_data      (core_read_data),
    .op_go          (op_go),
    .op_write       (op_write),
    .op_sram        (op_sram),
    .op_centroid    (op_centroid),
    .register_write (register_write),
    .register_index (register_index)
  );

  pqs_ahb_slave u_ahb_slave (
    .clk              (fabric_clk),
    .reset            (fabric_reset),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .core_ready       (core_ready),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .request          (request),
    .ready_echo       (ready_echo),
    .hold_op          (hold_op),
    .hold_addr        (hold_addr),
    .hold_data        (hold_data)
  );

endmodule
