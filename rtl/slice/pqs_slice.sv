// ============================================================================
// pqs_slice.sv  Babol-PQS scan slice
// ============================================================================

module pqs_slice #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst,

  input  logic         tbl_valid,
  input  logic [2:0]   tbl_bank,
  input  logic [6:0]   tbl_addr,
  input  logic [63:0]  tbl_data,

  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [127:0] vec_codes,
  input  logic [23:0]  vec_id,

  input  logic         ctl_start,
  input  logic         ctl_end,
  output logic         ctl_idle,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [19:0]  res_dist,
  output logic [23:0]  res_id,
  output logic         res_last,
  output logic [5:0]   res_count,

  output logic [7:0]   trace_valid,
  output logic [23:0]  trace_lane,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int BANKS = 8;

  logic                   table_valid;
  logic [2:0]             table_bank;
  logic [6:0]             table_address;
  logic [63:0]            table_data;

  logic [LANES-1:0]       shadow_free;
  logic [LANES-1:0]       fill;
  logic [127:0]           fill_codes;
  logic [23:0]            fill_id;
  logic [BANKS-1:0][4:0]  fill_count;
  logic                   intake_busy;

  logic [LANES-1:0][7:0]  request;
  logic [LANES-1:0][7:0]  grant;
  logic [BANKS-1:0]       grant_valid;
  logic [BANKS-1:0][2:0]  grant_lane;

  logic [LANES-1:0][6:0]  read_address;
  logic [LANES-1:0][1:0]  read_slot;
  logic [LANES-1:0]       read_first;
  logic [LANES-1:0]       read_last;
  logic [LANES-1:0][23:0] completion_id;
  logic [LANES-1:0]       lane_busy;

  logic [BANKS-1:0]       ram_enable;
  logic [BANKS-1:0]       ram_write;
  logic [BANKS-1:0][6:0]  ram_address;
  logic [BANKS-1:0][63:0] ram_data;
  logic [BANKS-1:0][LANES-1:0] entry_lane;
  logic [BANKS-1:0]       entry_first;
  logic [BANKS-1:0]       entry_last;
  logic [BANKS-1:0][15:0] entry_value;
  logic [BANKS-1:0]       bank_busy;

  logic [LANES-1:0]       completion_valid;
  logic [LANES-1:0][19:0] completion_distance;
  logic [LANES-1:0]       completion_taken;
  logic                   insert_valid;
  logic [19:0]            insert_distance;
  logic [23:0]            insert_id;

  logic                   topk_busy;
  logic                   busy;
  logic                   present;

  // --------------------------------------------------------------------------
  // Table write register
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= tbl_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tbl_valid) begin
      table_bank    <= tbl_bank;
      table_address <= tbl_addr;
      table_data    <= tbl_data;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: intake
  // --------------------------------------------------------------------------

  pqs_slice_intake #(.LANES(LANES)) u_intake (
    .clk         (core_clk),
    .rst         (core_rst),
    .vec_valid   (vec_valid),
    .vec_ready   (vec_ready),
    .vec_codes   (vec_codes),
    .vec_id      (vec_id),
    .shadow_free (shadow_free),
    .fill        (fill),
    .fill_codes  (fill_codes),
    .fill_id     (fill_id),
    .fill_count  (fill_count),
    .busy        (intake_busy)
  );

  // --------------------------------------------------------------------------
  // Lanes, with stage 3
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pqs_lane u_lane (
      .clk           (core_clk),
      .rst           (core_rst),
      .fill          (fill[l]),
      .fill_codes    (fill_codes),
      .fill_id       (fill_id),
      .fill_count    (fill_count),
      .shadow_free   (shadow_free[l]),
      .request       (request[l]),
      .grant         (grant[l]),
      .read_address  (read_address[l]),
      .read_slot     (read_slot[l]),
      .read_first    (read_first[l]),
      .read_last     (read_last[l]),
      .completion_id (completion_id[l]),
      .busy          (lane_busy[l])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 2: allocation
  // --------------------------------------------------------------------------

  pqs_allocator #(.LANES(LANES)) u_allocator (
    .clk         (core_clk),
    .rst         (core_rst),
    .request     (request),
    .grant       (grant),
    .grant_valid (grant_valid),
    .grant_lane  (grant_lane)
  );

  assign trace_valid = grant_valid;
  assign trace_lane  = grant_lane;

  // --------------------------------------------------------------------------
  // Stage 4: bank read
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    pqs_bank_read #(.LANES(LANES)) u_bank_read (
      .clk           (core_clk),
      .rst           (core_rst),
      .grant_valid   (grant_valid[b]),
      .grant_lane    (grant_lane[b]),
      .lane_address  (read_address),
      .lane_slot     (read_slot),
      .lane_first    (read_first),
      .lane_last     (read_last),
      .table_write   (table_valid && table_bank == 3'(b)),
      .table_address (table_address),
      .ram_enable    (ram_enable[b]),
      .ram_write     (ram_write[b]),
      .ram_address   (ram_address[b]),
      .ram_data      (ram_data[b]),
      .entry_lane    (entry_lane[b]),
      .entry_first   (entry_first[b]),
      .entry_last    (entry_last[b]),
      .entry_value   (entry_value[b]),
      .busy          (bank_busy[b])
    );
  end

  // Table banks
  pqs_table_ram u_bank_0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (ram_enable[0]),
    .write       (ram_write[0]),
    .address     (ram_address[0]),
    .write_data  (table_data),
    .read_data   (ram_data[0])
  );

  pqs_table_ram u_bank_1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (ram_enable[1]),
    .write       (ram_write[1]),
    .address     (ram_address[1]),
    .write_data  (table_data),
    .read_data   (ram_data[1])
  );

  pqs_table_ram u_bank_2 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (ram_enable[2]),
    .write       (ram_write[2]),
    .address     (ram_address[2]),
    .write_data  (table_data),
    .read_data   (ram_data[2])
  );

  pqs_table_ram u_bank_3 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (ram_enable[3]),
    .write       (ram_write[3]),
    .address     (ram_address[3]),
    .write_data  (table_data),
    .read_data   (ram_data[3])
  );

  pqs_table_ram u_bank_4 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (ram_enable[4]),
    .write       (ram_write[4]),
    .address     (ram_address[4]),
    .write_data  (table_data),
    .read_data   (ram_data[4])
  );

  pqs_table_ram u_bank_5 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (ram_enable[5]),
    .write       (ram_write[5]),
    .address     (ram_address[5]),
    .write_data  (table_data),
    .read_data   (ram_data[5])
  );

  pqs_table_ram u_bank_6 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (ram_enable[6]),
    .write       (ram_write[6]),
    .address     (ram_address[6]),
    .write_data  (table_data),
    .read_data   (ram_data[6])
  );

  pqs_table_ram u_bank_7 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (ram_enable[7]),
    .write       (ram_write[7]),
    .address     (ram_address[7]),
    .write_data  (table_data),
    .read_data   (ram_data[7])
  );

  // --------------------------------------------------------------------------
  // Stage 5: crossbar and accumulation
  // --------------------------------------------------------------------------

  pqs_crossbar #(.LANES(LANES)) u_crossbar (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .entry_lane          (entry_lane),
    .entry_first         (entry_first),
    .entry_last          (entry_last),
    .entry_value         (entry_value),
    .completion_taken    (completion_taken),
    .completion_valid    (completion_valid),
    .completion_distance (completion_distance)
  );

  // --------------------------------------------------------------------------
  // Stage 6: completion and top-k list
  // --------------------------------------------------------------------------

  pqs_completion #(.LANES(LANES)) u_completion (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .completion_valid    (completion_valid),
    .completion_distance (completion_distance),
    .completion_id       (completion_id),
    .completion_taken    (completion_taken),
    .insert_valid        (insert_valid),
    .insert_distance     (insert_distance),
    .insert_id           (insert_id)
  );

  pqs_topk u_topk (
    .clk             (core_clk),
    .rst             (core_rst),
    .clear           (ctl_start),
    .insert_valid    (insert_valid),
    .insert_distance (insert_distance),
    .insert_id       (insert_id),
    .present         (present),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_dist        (res_dist),
    .res_id          (res_id),
    .res_last        (res_last),
    .res_count       (res_count),
    .busy            (topk_busy)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  assign busy = intake_busy || (lane_busy != '0) || (grant_valid != '0) || (bank_busy != '0) || (completion_valid != '0) || topk_busy;

  pqs_slice_control u_control (
    .clk       (core_clk),
    .rst       (core_rst),
    .ctl_start (ctl_start),
    .ctl_end   (ctl_end),
    .busy      (busy),
    .ctl_idle  (ctl_idle),
    .present   (present)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
