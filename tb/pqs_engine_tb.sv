// ============================================================================
// pqs_engine_tb.sv  Self-checking top-level testbench of pqs_engine
// ============================================================================

module pqs_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pqs_engine_tb_pkg::*;
  import pqs_slice_tb_model::slice_model;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         core_clk      = 1'b0;
  logic         fabric_clk    = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         fabric_rst_n  = 1'b0;

  logic [255:0] code_tdata    = '0;
  logic [31:0]  code_tkeep    = '0;
  logic [23:0]  code_tuser    = '0;
  logic         code_tlast    = 1'b0;
  logic         code_tvalid   = 1'b0;
  wire          code_tready;

  logic [127:0] query_tdata   = '0;
  logic         query_tlast   = 1'b0;
  logic         query_tvalid  = 1'b0;
  wire          query_tready;

  wire  [63:0]  result_tdata;
  wire          result_tlast;
  wire          result_tvalid;
  logic         result_tready = 1'b0;

  logic         ahb_hsel      = 1'b0;
  logic [15:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = HTRANS_IDLE;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = HSIZE_WORD;
  logic [2:0]   ahb_hburst    = HBURST_SINGLE;
  logic [3:0]   ahb_hprot     = 4'b0011;
  logic         ahb_hmastlock = 1'b0;
  logic [31:0]  ahb_hwdata    = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [19:0]  scan_in       = '0;
  wire  [19:0]  scan_out;

  // The engine is the only slave on this bus
  assign ahb_hready = ahb_hreadyout;

  pqs_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .code_tdata    (code_tdata),
    .code_tkeep    (code_tkeep),
    .code_tuser    (code_tuser),
    .code_tlast    (code_tlast),
    .code_tvalid   (code_tvalid),
    .code_tready   (code_tready),
    .query_tdata   (query_tdata),
    .query_tlast   (query_tlast),
    .query_tvalid  (query_tvalid),
    .query_tready  (query_tready),
    .result_tdata  (result_tdata),
    .result_tlast  (result_tlast),
    .result_tvalid (result_tvalid),
    .result_tready (result_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a run repeats exactly in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // Bus filler values and the random result_tready draw from their own
  // generator, so that they never shift the stimulus
  longint unsigned filler_state = 64'hD1B5_4A32_D192_ED03;

  function automatic logic [31:0] filler32();
    filler_state ^= filler_state << 13;
    filler_state ^= filler_state >> 7;
    filler_state ^= filler_state << 17;
    return filler_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // Draws are made one statement at a time, because the order in which
  // operands of a concatenation or arguments of a call are evaluated is not
  // defined, and simulators differ in it
  function automatic logic [127:0] random128();
    logic [127:0] value;
    for (int i = 0; i < 4; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  // ==========================================================================
  // Run settings, clocks and failure reporting
  // ==========================================================================

  string   test_name     = "workload";
  real     core_period   = 0.909;
  real     fabric_period = 2.0;
  real     core_high     = 0.454;
  real     core_low      = 0.455;
  bit      clocks_set    = 1'b0;
  int      failures      = 0;

  initial begin : settings
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.909;
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    end
    core_high  = real'(longint'(core_period * 1000.0) / 2) / 1000.0;
    core_low   = core_period - core_high;
    clocks_set = 1'b1;
  end

  initial begin : core_clock
    wait (clocks_set);
    forever begin
      #(core_low)  core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  // Started off the core grid so that the two clocks drift through every
  // phase. A run may slow the clock, so each rising edge records its time.
  longint fabric_rise_ps = -1;

  initial begin : fabric_clock
    realtime now;
    #0.37;
    forever begin
      #(fabric_period / 2.0);
      now            = $realtime;
      fabric_rise_ps = longint'(now * 1000.0);
      fabric_clk     = 1'b1;
      #(fabric_period / 2.0) fabric_clk = 1'b0;
    end
  end

  // Inputs change a fixed time after the edge that samples the outputs
  localparam real CORE_SKEW   = 0.1;
  localparam real FABRIC_SKEW = 0.2;

  // $realtime is copied before the arithmetic, which one simulator otherwise
  // does on the whole nanoseconds alone
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic bit at_core_edge();
    longint period_ps;
    longint low_ps;
    period_ps = longint'(core_period * 1000.0);
    low_ps    = longint'(core_low * 1000.0);
    return now_ps() >= low_ps && (now_ps() - low_ps) % period_ps == 0;
  endfunction

  function automatic bit at_fabric_edge();
    return now_ps() == fabric_rise_ps;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    if (failures >= 10) begin
      $display("BENCH FAIL %s: too many failures", test_name);
      $finish;
    end
  endfunction

  // Every run ends within about half of its limit; the workload loads the
  // whole codebook first
  initial begin : watchdog
    wait (clocks_set);
    #((test_name == "workload") ? 120_000.0 : 60_000.0);
    $display("BENCH FAIL %s: watchdog expired at %0.1f ns", test_name, $realtime);
    $finish;
  end

  // ==========================================================================
  // Reset synchronizer image
  // ==========================================================================

  // Two flops per domain, like the design's own synchronizers, so that every
  // check knows in which cycles the logic behind the ports is held in reset
  logic [1:0] core_sync        = 2'b00;
  logic [1:0] fabric_sync      = 2'b00;
  int         core_edges       = 0;
  int         fabric_edges     = 0;
  longint     core_cycle       = 0;
  longint     fabric_cycle     = 0;

  // In test mode the pins drive the internal resets directly
  wire core_reset_now    = test_mode ? !core_rst_n : !core_sync[1];
  wire core_reset_next   = test_mode ? !core_rst_n : !core_sync[0];
  wire fabric_reset_now  = test_mode ? !fabric_rst_n : !fabric_sync[1];
  wire fabric_reset_next = test_mode ? !fabric_rst_n : !fabric_sync[0];

  int      core_assert_count    = 0;
  int      core_release_count   = 0;
  longint  core_release_cycle   = 0;
  realtime core_release_time    = 0.0;
  realtime core_assert_time     = 0.0;
  int      fabric_assert_count  = 0;
  int      fabric_release_count = 0;
  realtime fabric_assert_time   = 0.0;
  realtime fabric_release_time  = 0.0;

  always @(posedge core_clk) begin
    core_sync  <= {core_sync[0], core_rst_n};
    core_cycle <= core_cycle + 1;
    if (core_edges < 8) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge fabric_clk) begin
    fabric_sync  <= {fabric_sync[0], fabric_rst_n};
    fabric_cycle <= fabric_cycle + 1;
    if (fabric_edges < 8) begin
      fabric_edges <= fabric_edges + 1;
    end
  end

  // ==========================================================================
  // Reference state
  // ==========================================================================

  logic [127:0] codebook_model [4][256];
  bit           line_known     [4][256];
  bit           centroid_held  [256];
  int           shift_model = 2;
  logic [2:0]   error_model = '0;
  int           table_model    [16][256];
  int           pool [$];
  logic [23:0]  next_vector_id = 24'h000100;

  expected_list expected_queue [$];

  function automatic void refresh_pool();
    bit usable;
    pool.delete();
    for (int c = 0; c < 256; c++) begin
      usable = !centroid_held[c];
      for (int k = 0; k < 4; k++) begin
        usable &= line_known[k][c];
      end
      if (usable) begin
        pool.push_back(c);
      end
    end
  endfunction

  function automatic void compute_table(logic [511:0] query, int shift);
    int s;
    int c;
    for (int index = 0; index < 4096; index++) begin
      s = index / 256;
      c = index % 256;
      table_model[s][c] = table_entry(query[32*s +: 32], codebook_model[s/4][c][32*(s%4) +: 32], shift);
    end
  endfunction

  // Bound held in a variable, so that the helpers below stay rolled loops
  // when the simulator inlines them at each call
  int subspaces = 16;

  function automatic int vector_distance(logic [127:0] codes);
    int sum;
    sum = 0;
    for (int s = 0; s < subspaces; s++) begin
      sum += table_model[s][codes[8*s +: 8]];
    end
    return sum;
  endfunction

  function automatic logic [127:0] random_codes();
    logic [127:0] codes;
    for (int s = 0; s < subspaces; s++) begin
      codes[8*s +: 8] = 8'(pool[random_below(pool.size())]);
    end
    return codes;
  endfunction

  function automatic logic [511:0] random_query();
    logic [511:0] query;
    for (int n = 0; n < 4; n++) begin
      query[128*n +: 128] = random128();
    end
    return query;
  endfunction

  // ==========================================================================
  // Code lists
  // ==========================================================================

  // Two lists can be prepared ahead, so that the next one is offered while the
  // current one is still scanned or read.
  code_beat_t   list_beats [2][$];
  expected_list list_expected [2];

  function automatic void list_begin(int slot, string name);
    list_beats[slot].delete();
    list_expected[slot] = new(name);
  endfunction

  function automatic void list_take(int slot, logic [127:0] codes, logic [23:0] id);
    int distance;
    distance = vector_distance(codes);
    if (list_expected[slot].distance_of.exists(int'(id))) begin
      fail($sformatf("bench built list %s with ID %0h twice", list_expected[slot].name, id));
    end
    list_expected[slot].distance_of[int'(id)] = distance;
    list_expected[slot].sorted.push_back(distance);
    list_expected[slot].vectors++;
  endfunction

  // One beat; the keep rules of the code stream decide which vectors count
  function automatic void list_add_beat(int slot, logic [31:0] keep, bit last,
                                        logic [127:0] low_codes, logic [127:0] high_codes);
    code_beat_t beat;
    beat.data = {high_codes, low_codes};
    beat.keep = keep;
    beat.user = next_vector_id;
    beat.last = last;
    if (keep == 32'hFFFF_FFFF) begin
      list_take(slot, low_codes, next_vector_id);
      list_take(slot, high_codes, next_vector_id + 24'd1);
    end else if (keep == 32'h0000_FFFF) begin
      list_take(slot, low_codes, next_vector_id);
    end else if (keep == 32'h0 && last) begin
    end else begin
      list_take(slot, low_codes, next_vector_id);
      error_model[ERROR_CODE_KEEP] = 1'b1;
    end
    next_vector_id += 24'd2;
    list_beats[slot].push_back(beat);
  endfunction

  function automatic void list_add_random(int slot, logic [31:0] keep, bit last);
    logic [127:0] low_codes;
    logic [127:0] high_codes;
    low_codes  = random_codes();
    high_codes = random_codes();
    list_add_beat(slot, keep, last, low_codes, high_codes);
  endfunction

  // The beat that ends a list with no vector in it
  function automatic void list_add_empty(int slot);
    list_add_beat(slot, 32'h0, 1'b1, '0, '0);
  endfunction

  // A list of random vectors, two a beat, the odd one alone in the last beat
  function automatic void list_random(int slot, string name, int vectors);
    list_begin(slot, name);
    if (vectors == 0) begin
      list_add_empty(slot);
    end
    for (int v = 0; v < vectors; v += 2) begin
      list_add_random(slot, (v + 1 < vectors) ? 32'hFFFF_FFFF : 32'h0000_FFFF, v + 2 >= vectors);
    end
    list_end(slot);
  endfunction

  function automatic void list_end(int slot);
    list_expected[slot].sorted.sort();
  endfunction

  function automatic void expect_list(int slot);
    expected_queue.push_back(list_expected[slot]);
  endfunction

  // ==========================================================================
  // Core domain monitor and scoreboard
  // ==========================================================================

  bit      query_blocked        = 1'b0;
  bit      code_allowed         = 1'b0;
  longint  code_allowed_from    = 0;
  bit      code_scan_pending    = 1'b0;
  int      result_index         = 0;
  bit      result_open          = 1'b0;
  int      result_gap_cycles    = 0;
  bit      result_ready_dropped = 1'b0;
  bit      result_id_seen [int];
  bit      result_hold          = 1'b0;
  logic [64:0] result_held      = '0;
  int      lists_checked        = 0;
  int      result_beats         = 0;
  bit      result_barred        = 1'b0;
  bit      idle_ready_check     = 1'b0;

  longint  list_code_beats      = 0;
  longint  list_first_code      = 0;
  longint  list_first_result    = 0;
  bit      awaiting_result      = 1'b0;
  int      query_beat_count     = 0;
  realtime list_first_code_time = 0.0;
  realtime list_first_result_time = 0.0;

  function automatic void result_beat(logic [63:0] data, logic last);
    expected_list head;
    int count;
    int distance;
    int id;
    if (expected_queue.size() == 0) begin
      fail($sformatf("result beat %h with no list outstanding", data));
      return;
    end
    head = expected_queue[0];
    if (data[63:45] != '0) begin
      fail($sformatf("%s: result bits 63:45 not zero (%h)", head.name, data));
    end
    if (head.vectors == 0) begin
      if (!data[44] || !last) begin
        fail($sformatf("%s: empty list answered by %h, tlast %b", head.name, data, last));
      end
      void'(expected_queue.pop_front());
      lists_checked++;
      result_open = 1'b0;
      return;
    end
    count    = min_int(32, head.vectors);
    distance = int'(data[19:0]);
    id       = int'(data[43:20]);
    if (data[44]) begin
      fail($sformatf("%s: EMPTY set in entry %0d", head.name, result_index));
    end
    if (result_index >= count) begin
      fail($sformatf("%s: entry %0d beyond the %0d expected", head.name, result_index, count));
    end else if (distance != head.sorted[result_index]) begin
      fail($sformatf("%s: entry %0d distance %0d, expected %0d", head.name, result_index,
                     distance, head.sorted[result_index]));
    end
    if (!head.distance_of.exists(id)) begin
      fail($sformatf("%s: entry %0d has ID %06h, which the list does not hold", head.name,
                     result_index, id));
    end else if (head.distance_of[id] != distance) begin
      fail($sformatf("%s: entry %0d ID %06h has distance %0d, reported %0d", head.name,
                     result_index, id, head.distance_of[id], distance));
    end
    if (result_id_seen.exists(id)) begin
      fail($sformatf("%s: ID %06h reported twice", head.name, id));
    end
    result_id_seen[id] = 1'b1;
    if (last != (result_index == count - 1)) begin
      fail($sformatf("%s: tlast %b on entry %0d of %0d", head.name, last, result_index, count));
    end
    result_index++;
    if (last || result_index >= count) begin
      if (!result_ready_dropped && result_gap_cycles != 0) begin
        fail($sformatf("%s: %0d idle cycles inside the result with result_tready high",
                       head.name, result_gap_cycles));
      end
      void'(expected_queue.pop_front());
      lists_checked++;
      result_index = 0;
      result_open  = 1'b0;
      result_id_seen.delete();
    end
  endfunction

  always @(posedge core_clk) begin : core_monitor
    bit checking;
    bit asserting;
    bit code_transfer;
    bit query_transfer;
    bit result_transfer;
    checking        = core_edges >= 4;
    asserting       = checking && !core_reset_now && core_reset_next;
    code_transfer   = (code_tvalid === 1'b1) && (code_tready === 1'b1);
    query_transfer  = (query_tvalid === 1'b1) && (query_tready === 1'b1);
    result_transfer = (result_tvalid === 1'b1) && (result_tready === 1'b1);

    if (checking && core_reset_now) begin

      // No port takes a transfer while the logic behind it is in reset
      if (code_tready !== 1'b0) begin
        fail($sformatf("code_tready %b in core reset", code_tready));
      end
      if (query_tready !== 1'b0) begin
        fail($sformatf("query_tready %b in core reset", query_tready));
      end
      if (result_tvalid !== 1'b0) begin
        fail($sformatf("result_tvalid %b in core reset", result_tvalid));
      end
      query_blocked     <= 1'b0;
      code_allowed      <= 1'b0;
      code_scan_pending <= 1'b0;
      result_hold       <= 1'b0;
      awaiting_result   <= 1'b0;
      if (!core_reset_next) begin
        core_release_count++;
        core_release_cycle = core_cycle;
        core_release_time  = $realtime;
      end

    end else if (checking) begin

      // Query stream
      if (query_blocked && query_tready !== 1'b0) begin
        fail("query_tready high before the previous result was sent in full");
      end
      if (idle_ready_check && query_tready !== 1'b1) begin
        fail($sformatf("query_tready %b in IDLE outside the core reset", query_tready));
      end
      if (query_transfer) begin
        query_beat_count++;
      end
      if (query_transfer && query_tlast === 1'b1) begin
        query_blocked     <= 1'b1;
        code_allowed_from <= core_cycle + 1024;
        code_scan_pending <= 1'b1;
      end

      // Code stream: only in SCAN, so never inside the 1,024 table write cycles
      if (code_scan_pending && core_cycle >= code_allowed_from) begin
        code_allowed <= 1'b1;
      end
      if (!code_allowed && code_tready !== 1'b0) begin
        fail($sformatf("code_tready %b outside SCAN", code_tready));
      end
      if (code_transfer) begin
        if (list_code_beats == 0) begin
          list_first_code      = core_cycle;
          list_first_code_time = $realtime;
          awaiting_result     <= 1'b1;
        end
        list_code_beats++;
        if (code_tlast === 1'b1) begin
          code_allowed      <= 1'b0;
          code_scan_pending <= 1'b0;
          result_barred     <= 1'b0;
        end
      end

      // Result stream
      if (result_barred && result_tvalid !== 1'b0) begin
        fail("result_tvalid raised after a core reset before a new list has ended");
      end
      if (result_hold) begin
        if (result_tvalid !== 1'b1 || {result_tlast, result_tdata} !== result_held) begin
          fail("result beat changed or withdrawn before its transfer");
        end
      end
      result_hold <= (result_tvalid === 1'b1) && (result_tready !== 1'b1);
      result_held <= {result_tlast, result_tdata};
      if (result_tvalid === 1'b1 && awaiting_result) begin
        list_first_result      = core_cycle;
        list_first_result_time = $realtime;
        awaiting_result       <= 1'b0;
      end
      if (result_open) begin
        if (result_tready !== 1'b1) begin
          result_ready_dropped = 1'b1;
        end else if (result_tvalid !== 1'b1) begin
          result_gap_cycles++;
        end
      end
      if (result_transfer) begin
        if (!result_open) begin
          result_open          = 1'b1;
          result_gap_cycles    = 0;
          result_ready_dropped = 1'b0;
        end
        scan_model_result(result_tdata);
        result_beat(result_tdata, result_tlast);
        result_beats++;
        if (result_tlast === 1'b1) begin
          query_blocked <= 1'b0;
        end
      end
    end

    // An abandoned list is dropped as the internal reset asserts, before a
    // waiting test adds the next one
    if (asserting) begin
      result_barred <= 1'b1;
      expected_queue.delete();
      result_open    = 1'b0;
      result_index   = 0;
      result_id_seen.delete();
      core_assert_time = $realtime;
      core_assert_count++;
    end
  end

  // ==========================================================================
  // Cycle model of the scan path, for the allocation run
  // ==========================================================================

  // The run "allocation" follows every vector from the code port to its
  // slice and through that slice's lanes, cycle by cycle, from the engine's
  // ports alone: the code intake, the distributor, and per slice the link,
  // intake queue, shadows, lanes, allocator and completion pick of the
  // Babol-PQS specification (sections 3, 4.2, 4.3, 4.6 and 8), with the
  // slice's cycle count taken from the registered reset copy (sections 4.7
  // and 7.2). The latencies that the specification leaves to the
  // implementation are those of the RTL: the two-beat code intake and the
  // registered link choice, vec_ready from the queue's fill, and five
  // cycles from a lane's last grant to its completion register. The model
  // predicts code_tready in every cycle of the scan and the order of the
  // result's IDs among equal distances, which follows the grants of every
  // lane (sections 4.6 and 6). The ECO pointer rule is chosen with +eco.
  // The reference model defines every grant of every cycle (section 11),
  // and the engine leaves the slices' trace port open (Babol-PQS interface
  // specification, section 6), so the grants show only through this timing
  // and order.

  localparam int SCAN_LANES = 8;

  bit           scan_model_on     = 1'b0;
  bit           scan_model_eco    = 1'b0;
  slice_model   scan_slice [4];
  longint       scan_cycle        = 0;
  bit           scan_slice_reset  = 1'b1;

  // Code intake
  bit           scan_state        = 1'b0;
  bit           scan_ready_q      = 1'b0;
  bit           scan_closed       = 1'b0;
  int           scan_count        = 0;
  bit           scan_write_slot   = 1'b0;
  bit           scan_read_slot    = 1'b0;
  code_beat_t   scan_entry [2];
  bit           scan_entry_low [2];
  bit           scan_entry_high [2];

  // Distributor
  logic [1:0]   scan_pointer      = 2'd0;
  bit           scan_low_sent     = 1'b0;
  bit           scan_list_done    = 1'b0;
  logic [3:0]   scan_vec_valid    = 4'd0;
  logic [127:0] scan_vec_codes [4];
  logic [23:0]  scan_vec_id [4];
  logic [3:0]   scan_vec_ready    = 4'd0;

  // Completion registers and pick, per slice and lane
  longint       scan_done_at [4][SCAN_LANES];
  int           scan_done_vector [4][SCAN_LANES];
  int           scan_done_pointer [4];
  int           scan_inserted [4][$];

  // Checks of the list in progress
  bit           scan_diverged     = 1'b0;
  int           scan_lists        = 0;
  int           scan_ready_checks = 0;
  int           scan_result_index = 0;
  int           scan_result_checks = 0;
  logic [23:0]  scan_expected_id [$];
  int           scan_expected_slice [$];

  function automatic void scan_model_reset_slices();
    for (int i = 0; i < 4; i++) begin
      scan_slice[i].reset();
      scan_done_pointer[i] = 0;
      for (int l = 0; l < SCAN_LANES; l++) begin
        scan_done_at[i][l]     = -1;
        scan_done_vector[i][l] = -1;
      end
    end
  endfunction

  function automatic void scan_model_init();
    for (int i = 0; i < 4; i++) begin
      scan_slice[i]     = new(SCAN_LANES, scan_model_eco);
      scan_vec_codes[i] = '0;
      scan_vec_id[i]    = '0;
      scan_inserted[i].delete();
    end
    for (int n = 0; n < 2; n++) begin
      scan_entry[n]      = '0;
      scan_entry_low[n]  = 1'b0;
      scan_entry_high[n] = 1'b0;
    end
    scan_model_reset_slices();
  endfunction

  // First set bit of request in rotating order from start
  function automatic logic [3:0] scan_first_from(logic [3:0] request, logic [1:0] start);
    for (int k = 0; k < 4; k++) begin
      if (request[2'(start + 2'(k))]) begin
        return 4'b1 << 2'(start + 2'(k));
      end
    end
    return 4'd0;
  endfunction

  function automatic int scan_index_of(logic [3:0] link);
    for (int i = 0; i < 4; i++) begin
      if (link[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // A new list: the scan starts in the first cycle of a high code_tready
  function automatic void scan_model_open_list();
    scan_state        = 1'b1;
    scan_ready_q      = 1'b1;
    scan_diverged     = 1'b0;
    scan_result_index = 0;
    scan_expected_id.delete();
    scan_expected_slice.delete();
    for (int i = 0; i < 4; i++) begin
      scan_inserted[i].delete();
    end
    scan_lists++;
  endfunction

  // One cycle of the model, at the rising edge that ends it
  function automatic void scan_model_step();
    bit           engine_reset;
    bit           ready_port;
    bit           take;
    bit           head_valid;
    code_beat_t   head;
    bit           head_low;
    bit           head_high;
    logic [3:0]   available;
    logic [3:0]   first_link;
    logic [3:0]   second_link;
    logic [3:0]   take_low;
    logic [3:0]   take_high;
    logic [3:0]   last_link;
    bit           need_low;
    bit           need_high;
    bit           sent_low;
    bit           sent_high;
    bit           head_pop;
    bit           list_end;
    bit           scan_next;
    bit           closed_next;
    int           count_next;
    logic [3:0]   transfer;
    logic [3:0]   vec_valid_next;
    logic [3:0]   vec_ready_next;
    int           saved_vector [SCAN_LANES];
    int           saved_total [SCAN_LANES];
    int           index;
    int           pick;

    engine_reset = (core_edges < 4) || core_reset_now;
    ready_port   = code_tready === 1'b1;
    transfer     = scan_vec_valid & scan_vec_ready;

    // ------------------------------------------------------------------
    // Code intake and distributor
    // ------------------------------------------------------------------
    if (engine_reset) begin
      take           = 1'b0;
      scan_state     = 1'b0;
      scan_ready_q   = 1'b0;
      scan_closed    = 1'b0;
      scan_count     = 0;
      scan_write_slot = 1'b0;
      scan_read_slot = 1'b0;
      scan_pointer   = 2'd0;
      scan_low_sent  = 1'b0;
      scan_list_done = 1'b0;
      vec_valid_next = 4'd0;
    end else begin
      if (!scan_state && !scan_ready_q && ready_port && scan_count == 0 && scan_vec_valid == 4'd0) begin
        scan_model_open_list();
      end
      if (scan_state && !scan_diverged) begin
        scan_ready_checks++;
        if (ready_port != scan_ready_q) begin
          fail($sformatf("allocation: code_tready %b in scan cycle %0d of list %0d, the cycle model gives %b",
                         code_tready, scan_cycle, scan_lists, scan_ready_q));
          scan_diverged = 1'b1;
        end
      end
      take = (code_tvalid === 1'b1) && scan_ready_q;

      head_valid = scan_count != 0;
      head       = scan_entry[scan_read_slot];
      head_low   = scan_entry_low[scan_read_slot];
      head_high  = scan_entry_high[scan_read_slot];

      available   = ~scan_vec_valid | scan_vec_ready;
      first_link  = scan_first_from(available, scan_pointer);
      second_link = scan_first_from(available & ~first_link, scan_pointer);
      need_low    = head_valid && head_low && !scan_low_sent;
      need_high   = head_valid && head_high;
      take_low    = need_low ? first_link : 4'd0;
      take_high   = !need_high ? 4'd0 : (need_low ? second_link : first_link);
      sent_low    = take_low != 4'd0;
      sent_high   = take_high != 4'd0;
      head_pop    = head_valid && (sent_low || !need_low) && (sent_high || !need_high);
      last_link   = sent_high ? take_high : take_low;
      list_end    = scan_state && scan_list_done && scan_vec_valid == 4'd0;

      count_next  = scan_count + int'(take) - int'(head_pop);
      scan_next   = scan_state && !list_end;
      closed_next = scan_next && (scan_closed || (take && code_tlast === 1'b1));

      for (int i = 0; i < 4; i++) begin
        if (take_low[i] || take_high[i]) begin
          vec_valid_next[i] = 1'b1;
        end else if (scan_vec_ready[i]) begin
          vec_valid_next[i] = 1'b0;
        end else begin
          vec_valid_next[i] = scan_vec_valid[i];
        end
      end
    end

    // ------------------------------------------------------------------
    // Slices: link, intake, lanes and allocator, then the completion pick
    // ------------------------------------------------------------------
    if (scan_slice_reset) begin
      scan_model_reset_slices();
      vec_ready_next = 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int l = 0; l < SCAN_LANES; l++) begin
          saved_vector[l] = scan_slice[i].lane_vector[l];
          saved_total[l]  = scan_slice[i].lane_active[l] ? scan_slice[i].lane_total(l) : 0;
        end
        index = -1;
        if (transfer[i]) begin
          index = scan_slice[i].add_vector(scan_vec_codes[i], scan_vec_id[i]);
        end
        scan_slice[i].step(transfer[i], index);
        vec_ready_next[i] = (scan_slice[i].queue.size() + int'(scan_vec_ready[i])) <= 3;

        // One completion a cycle, the first valid one from the pointer
        pick = -1;
        for (int k = 0; k < SCAN_LANES; k++) begin
          int l;
          l = (scan_done_pointer[i] + k) % SCAN_LANES;
          if (scan_done_at[i][l] >= 0 && scan_done_at[i][l] <= scan_cycle) begin
            pick = l;
            break;
          end
        end
        if (pick >= 0) begin
          scan_inserted[i].push_back(scan_done_vector[i][pick]);
          scan_done_at[i][pick] = -1;
          scan_done_pointer[i]  = (pick + 1) % SCAN_LANES;
        end

        // A last grant in this cycle reaches the completion register five
        // cycles later, through stages 3 to 5
        for (int l = 0; l < SCAN_LANES; l++) begin
          if (scan_slice[i].lane_grant[l] >= 0 && saved_total[l] == 1) begin
            if (scan_done_at[i][l] >= 0) begin
              fail($sformatf("allocation: slice %0d lane %0d completes again before its last completion was taken", i, l));
            end
            scan_done_at[i][l]     = scan_cycle + 5;
            scan_done_vector[i][l] = saved_vector[l];
          end
        end
      end
    end

    // ------------------------------------------------------------------
    // Registers at the end of the cycle
    // ------------------------------------------------------------------
    if (!engine_reset) begin
      if (take) begin
        scan_entry[scan_write_slot].data  = code_tdata;
        scan_entry[scan_write_slot].keep  = code_tkeep;
        scan_entry[scan_write_slot].user  = code_tuser;
        scan_entry[scan_write_slot].last  = code_tlast;
        scan_entry_low[scan_write_slot]   = !(code_tkeep == 32'h0 && code_tlast === 1'b1);
        scan_entry_high[scan_write_slot]  = code_tkeep == 32'hFFFF_FFFF;
        scan_write_slot = !scan_write_slot;
      end
      if (head_pop) begin
        scan_read_slot = !scan_read_slot;
      end
      for (int i = 0; i < 4; i++) begin
        if (take_low[i] || take_high[i]) begin
          scan_vec_codes[i] = take_high[i] ? head.data[255:128] : head.data[127:0];
          scan_vec_id[i]    = take_high[i] ? head.user + 24'd1 : head.user;
        end
      end
      if (last_link != 4'd0) begin
        scan_pointer = 2'(scan_index_of(last_link) + 1);
      end
      scan_low_sent  = !head_pop && (scan_low_sent || sent_low);
      scan_list_done = scan_state && (scan_list_done || (head_pop && head.last));
      scan_ready_q   = scan_next && !closed_next && count_next <= 1;
      scan_closed    = closed_next;
      scan_count     = count_next;
      scan_state     = scan_next;
    end
    scan_vec_valid   = vec_valid_next;
    scan_vec_ready   = vec_ready_next;
    scan_slice_reset = (core_edges < 4) || core_reset_now;
    scan_cycle++;
  endfunction

  always @(posedge core_clk) begin : scan_model
    if (scan_model_on) begin
      scan_model_step();
    end
  end

  // Expected result of the list: each slice's list holds its 32 nearest in
  // order of insertion among equal distances, and the merge takes the
  // lowest slice among equal heads
  function automatic void scan_model_expect();
    int          distance [4][$];
    logic [23:0] id [4][$];
    int          head [4];
    int          total;
    int          best;
    int          d;
    int          place;
    for (int i = 0; i < 4; i++) begin
      distance[i].delete();
      id[i].delete();
      foreach (scan_inserted[i][n]) begin
        d = vector_distance(scan_slice[i].vector_codes[scan_inserted[i][n]]);
        place = distance[i].size();
        while (place > 0 && distance[i][place-1] > d) begin
          place--;
        end
        if (place < 32) begin
          distance[i].insert(place, d);
          id[i].insert(place, scan_slice[i].vector_id[scan_inserted[i][n]]);
          if (distance[i].size() > 32) begin
            void'(distance[i].pop_back());
            void'(id[i].pop_back());
          end
        end
      end
      head[i] = 0;
    end
    total = 0;
    for (int i = 0; i < 4; i++) begin
      total += distance[i].size();
    end
    total = min_int(32, total);
    scan_expected_id.delete();
    scan_expected_slice.delete();
    for (int n = 0; n < total; n++) begin
      best = -1;
      for (int i = 0; i < 4; i++) begin
        if (head[i] < distance[i].size() &&
            (best < 0 || distance[i][head[i]] < distance[best][head[best]])) begin
          best = i;
        end
      end
      scan_expected_id.push_back(id[best][head[best]]);
      scan_expected_slice.push_back(best);
      head[best]++;
    end
  endfunction

  function automatic void scan_model_result(logic [63:0] data);
    if (!scan_model_on || scan_diverged || scan_lists == 0) begin
      return;
    end
    if (scan_result_index == 0) begin
      scan_model_expect();
    end
    if (data[44]) begin
      return;
    end
    if (scan_result_index >= scan_expected_id.size()) begin
      fail($sformatf("allocation: list %0d: result entry %0d beyond the %0d of the cycle model",
                     scan_lists, scan_result_index, scan_expected_id.size()));
      scan_diverged = 1'b1;
    end else if (data[43:20] !== scan_expected_id[scan_result_index]) begin
      fail($sformatf("allocation: list %0d: result entry %0d has ID %06h, the cycle model gives %06h from slice %0d",
                     scan_lists, scan_result_index, data[43:20], scan_expected_id[scan_result_index],
                     scan_expected_slice[scan_result_index]));
      scan_diverged = 1'b1;
    end
    scan_result_index++;
    scan_result_checks++;
  endfunction

  // ==========================================================================
  // AHB-Lite response monitor
  // ==========================================================================

  bit ahb_error_second = 1'b0;


  always @(posedge fabric_clk) begin : ahb_monitor
    if (fabric_edges >= 4) begin
      if (!fabric_reset_now && fabric_reset_next) begin
        fabric_assert_count++;
        fabric_assert_time = $realtime;
      end
      if (fabric_reset_now && !fabric_reset_next) begin
        fabric_release_count++;
        fabric_release_time = $realtime;
      end
      if (fabric_reset_now) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("HREADYOUT %b HRESP %b in fabric reset", ahb_hreadyout, ahb_hresp));
        end
        ahb_error_second <= 1'b0;
      end else begin
        if (ahb_error_second && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)) begin
          fail("ERROR response not completed in its second cycle");
        end
        if (!ahb_error_second && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1) begin
          fail("ERROR response without its first cycle");
        end
        if (ahb_hreadyout !== 1'b1 && ahb_hreadyout !== 1'b0) begin
          fail("HREADYOUT unknown");
        end
        ahb_error_second <= (ahb_hreadyout === 1'b0) && (ahb_hresp === 1'b1);
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  ahb_request_t  ahb_requests  [$];
  ahb_response_t ahb_responses [$];
  int            ahb_accept_count = 0;
  int            ahb_wait_limit   = 2000;

  function automatic ahb_request_t ahb_item(bit write, logic [15:0] address, logic [31:0] data);
    ahb_request_t item;
    item.select  = 1'b1;
    item.trans   = HTRANS_NONSEQ;
    item.address = address;
    item.write   = write;
    item.size    = HSIZE_WORD;
    item.burst   = HBURST_SINGLE;
    item.wdata   = data;
    return item;
  endfunction

  function automatic ahb_request_t ahb_idle_item(logic [1:0] trans);
    ahb_request_t item;
    item = ahb_item(1'b0, 16'h0, 32'h0);
    item.trans = trans;
    return item;
  endfunction

  function automatic void ahb_present(ahb_request_t item);
    ahb_hsel      = item.select;
    ahb_htrans    = item.trans;
    ahb_haddr     = item.address;
    ahb_hwrite    = item.write;
    ahb_hsize     = item.size;
    ahb_hburst    = item.burst;
    ahb_hprot     = 4'(filler32());
    ahb_hmastlock = filler32() % 8 == 0;
  endfunction

  function automatic void ahb_present_idle();
    ahb_hsel      = 1'b0;
    ahb_htrans    = HTRANS_IDLE;
    ahb_haddr     = 16'(filler32());
    ahb_hwrite    = 1'b0;
    ahb_hsize     = HSIZE_WORD;
    ahb_hburst    = HBURST_SINGLE;
    ahb_hmastlock = 1'b0;
  endfunction

  // The first edge strictly after the present instant, even where a core
  // edge falls on the same picosecond
  task automatic ahb_align();
    #(FABRIC_SKEW);
    @(posedge fabric_clk);
  endtask

  task automatic core_align();
    #(CORE_SKEW);
    @(posedge core_clk);
  endtask

  // The core's ready level stays low for 16 cycles after its reset, and the
  // fabric side samples it through two flops, so every access taken within
  // 16 core cycles of the release must end in ERROR
  function automatic void ready_low_check(ahb_request_t item, ahb_response_t response);
    realtime after;
    after = response.accept_time - core_release_time;
    if (core_release_count > 0 && after > 0.0 && after <= 16.0 * core_period &&
        response.accept_time - fabric_period > core_assert_time + core_period && !response.error) begin
      fail($sformatf("access to %04h taken %0.2f ns after the core reset ended answered OKAY",
                     item.address, after));
    end
  endfunction

  // Runs ahb_requests as one pipelined sequence. The first address phase is
  // driven in the current fabric cycle when started at an edge, else in the
  // next one. Ends at the edge that ends the last data phase, or after the
  // fabric reset has cut the sequence.
  task automatic ahb_sequence(output bit aborted);
    int address_index;
    int data_index;
    int idle_index;
    int next_index;
    int waits;
    ahb_response_t blank;
    blank.done        = 1'b0;
    blank.error       = 1'b0;
    blank.rdata       = '0;
    blank.wait_states = 0;
    blank.accept_time = -1.0;
    blank.end_time    = -1.0;
    ahb_responses.delete();
    for (int i = 0; i < ahb_requests.size(); i++) begin
      ahb_responses.push_back(blank);
    end
    aborted       = 1'b0;
    address_index = -1;
    data_index    = -1;
    idle_index    = -1;
    next_index    = 0;
    waits         = 0;
    if (ahb_requests.size() == 0) begin
      return;
    end
    if (!at_fabric_edge()) begin
      @(posedge fabric_clk);
    end
    #(FABRIC_SKEW);
    ahb_present(ahb_requests[0]);
    address_index = 0;
    next_index    = 1;
    while (address_index >= 0 || data_index >= 0 || idle_index >= 0) begin
      @(posedge fabric_clk);
      if (fabric_reset_now) begin
        #(FABRIC_SKEW);
        ahb_present_idle();
        aborted = 1'b1;
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        if (data_index >= 0) begin
          ahb_responses[data_index].done        = 1'b1;
          ahb_responses[data_index].error       = ahb_hresp === 1'b1;
          ahb_responses[data_index].rdata       = ahb_hrdata;
          ahb_responses[data_index].wait_states = waits;
          ahb_responses[data_index].end_time    = $realtime;
          ready_low_check(ahb_requests[data_index], ahb_responses[data_index]);
        end
        if (idle_index >= 0) begin
          if (waits != 0 || ahb_hresp !== 1'b0) begin
            fail($sformatf("IDLE or BUSY transfer answered with %0d wait states, HRESP %b",
                           waits, ahb_hresp));
          end
          ahb_responses[idle_index].done = 1'b1;
        end
        data_index = -1;
        idle_index = -1;
        waits      = 0;
        if (address_index >= 0) begin
          ahb_responses[address_index].accept_time = $realtime;
          if (ahb_requests[address_index].select && ahb_requests[address_index].trans[1]) begin
            data_index = address_index;
            ahb_accept_count++;
          end else if (ahb_requests[address_index].select) begin
            idle_index = address_index;
          end else begin
            ahb_responses[address_index].done = 1'b1;
          end
        end else if (data_index < 0 && idle_index < 0) begin
          return;
        end
        #(FABRIC_SKEW);
        if (data_index >= 0 && ahb_requests[data_index].write) begin
          ahb_hwdata = ahb_requests[data_index].wdata;
        end else begin
          ahb_hwdata = filler32();
        end
        if (next_index < ahb_requests.size()) begin
          ahb_present(ahb_requests[next_index]);
          address_index = next_index;
          next_index++;
        end else begin
          ahb_present_idle();
          address_index = -1;
        end
      end else begin
        waits++;
        if (data_index < 0) begin
          fail("wait state with no transfer in its data phase");
        end
        if (waits > ahb_wait_limit) begin
          fail($sformatf("AHB data phase at %04h not ended after %0d cycles",
                         ahb_requests[data_index].address, waits));
          #(FABRIC_SKEW);
          ahb_present_idle();
          aborted = 1'b1;
          return;
        end
      end
    end
  endtask

  // The bus is driven by one process; callers hand it the request queue
  int ahb_submitted = 0;
  int ahb_completed = 0;
  bit ahb_aborted   = 1'b0;

  initial begin : ahb_master
    forever begin
      wait (ahb_submitted != ahb_completed);
      ahb_sequence(ahb_aborted);
      ahb_completed++;
    end
  end

  task automatic ahb_run(output bit aborted);
    int ticket;
    ahb_submitted++;
    ticket = ahb_submitted;
    wait (ahb_completed >= ticket);
    aborted = ahb_aborted;
  endtask

  task automatic ahb_single(bit write, logic [15:0] address, logic [31:0] data,
                            output bit error, output logic [31:0] rdata);
    bit aborted;
    ahb_requests.delete();
    ahb_requests.push_back(ahb_item(write, address, data));
    ahb_run(aborted);
    error = ahb_responses[0].error || aborted;
    rdata = ahb_responses[0].rdata;
    if (aborted) begin
      fail($sformatf("AHB access to %04h cut by a fabric reset", address));
    end
  endtask

  task automatic ahb_write(logic [15:0] address, logic [31:0] data);
    bit error;
    logic [31:0] rdata;
    ahb_single(1'b1, address, data, error, rdata);
    if (error) begin
      fail($sformatf("write of %08h to %04h answered ERROR", data, address));
    end
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_single(1'b0, address, 32'h0, error, data);
    if (error) begin
      fail($sformatf("read of %04h answered ERROR", address));
    end
  endtask

  task automatic ahb_read_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read %08h at %04h, expected %08h", what, data, address, expected));
    end
  endtask

  task automatic ahb_expect_error(ahb_request_t item, string what);
    bit aborted;
    ahb_requests.delete();
    ahb_requests.push_back(item);
    ahb_run(aborted);
    if (aborted || !ahb_responses[0].error) begin
      fail($sformatf("%s at %04h was not answered ERROR", what, item.address));
    end
  endtask

  // Retries an access that needs the core while its ready level is still low
  task automatic ahb_retry(bit write, logic [15:0] address, logic [31:0] data,
                           output logic [31:0] rdata, input string what);
    bit error;
    int tries;
    tries = 0;
    do begin
      ahb_single(write, address, data, error, rdata);
      tries++;
    end while (error && tries < 200);
    if (error) begin
      fail($sformatf("%s: access to %04h still answered ERROR after %0d tries", what, address, tries));
    end
  endtask

  // Closes any open codebook line: a byte write always gets ERROR
  task automatic ahb_clear_line();
    ahb_request_t item;
    bit aborted;
    item = ahb_item(1'b1, 16'h0003, 32'h0);
    item.size = HSIZE_BYTE;
    ahb_requests.delete();
    ahb_requests.push_back(item);
    ahb_run(aborted);
    if (!aborted && !ahb_responses[0].error) begin
      fail("byte write to the codebook was not answered ERROR");
    end
  endtask

  // ==========================================================================
  // Codebook access
  // ==========================================================================

  function automatic void queue_line_write(int sram, int centroid, logic [127:0] line);
    for (int j = 0; j < 4; j++) begin
      ahb_requests.push_back(ahb_item(1'b1, codebook_address(sram, centroid, j), line[32*j +: 32]));
    end
  endfunction

  // Full or partial load; lines are written in word order, back to back
  task automatic load_codebook(int centroids [$]);
    bit aborted;
    logic [127:0] line;
    logic [127:0] lines [$];
    ahb_requests.delete();
    for (int i = 0; i < centroids.size(); i++) begin
      for (int k = 0; k < 4; k++) begin
        line = random128();
        lines.push_back(line);
        queue_line_write(k, centroids[i], line);
      end
    end
    ahb_align();
    ahb_run(aborted);
    for (int i = 0; i < ahb_responses.size(); i++) begin
      if (!ahb_responses[i].done || ahb_responses[i].error) begin
        fail($sformatf("codebook load: write to %04h answered ERROR", ahb_requests[i].address));
      end
    end
    for (int i = 0; i < centroids.size(); i++) begin
      for (int k = 0; k < 4; k++) begin
        codebook_model[k][centroids[i]] = lines[4*i + k];
        line_known[k][centroids[i]]     = 1'b1;
      end
    end
    refresh_pool();
  endtask

  // Eight centroids of every bank, spread over the upper address bits
  task automatic load_codebook_partial(int groups);
    int centroids [$];
    int upper;
    bit used [32];
    for (int g = 0; g < groups; g++) begin
      do begin
        upper = random_below(32);
      end while (used[upper]);
      used[upper] = 1'b1;
      for (int b = 0; b < 8; b++) begin
        centroids.push_back(8 * upper + b);
      end
    end
    load_codebook(centroids);
  endtask

  task automatic write_line(int sram, int centroid, logic [127:0] line);
    bit aborted;
    ahb_requests.delete();
    queue_line_write(sram, centroid, line);
    ahb_run(aborted);
    for (int j = 0; j < 4; j++) begin
      if (aborted || ahb_responses[j].error) begin
        fail($sformatf("line %0d/%0d: word %0d answered ERROR", sram, centroid, j));
      end
    end
    codebook_model[sram][centroid] = line;
    line_known[sram][centroid]     = 1'b1;
  endtask

  task automatic read_line(int sram, int centroid, output logic [127:0] line, output bit error);
    bit aborted;
    ahb_requests.delete();
    for (int j = 0; j < 4; j++) begin
      ahb_requests.push_back(ahb_item(1'b0, codebook_address(sram, centroid, j), 32'h0));
    end
    ahb_run(aborted);
    error = aborted;
    for (int j = 0; j < 4; j++) begin
      line[32*j +: 32] = ahb_responses[j].rdata;
      error |= ahb_responses[j].error;
    end
  endtask

  task automatic check_line(int sram, int centroid, string what);
    logic [127:0] line;
    bit error;
    read_line(sram, centroid, line, error);
    if (error) begin
      fail($sformatf("%s: read of line %0d/%0d answered ERROR", what, sram, centroid));
    end else if (line !== codebook_model[sram][centroid]) begin
      fail($sformatf("%s: line %0d/%0d reads %h, expected %h", what, sram, centroid, line,
                     codebook_model[sram][centroid]));
      codebook_model[sram][centroid] = line;
    end
  endtask

  // ==========================================================================
  // Stream drivers
  // ==========================================================================

  bit code_abort = 1'b0;
  int result_ready_mode = 0;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  always @(posedge core_clk) begin : result_ready_driver
    case (result_ready_mode)
      READY_HIGH: result_tready <= 1'b1;
      READY_LOW:  result_tready <= 1'b0;
      default:    result_tready <= filler32() % 2 == 0;
    endcase
  end

  function automatic void query_beats(logic [511:0] query, int count, ref logic [127:0] beats [$]);
    beats.delete();
    for (int n = 0; n < count; n++) begin
      beats.push_back((n < 4) ? query[128*n +: 128] : random128());
    end
  endfunction

  // Each stream is driven by one process; callers hand it a job and wait
  logic [127:0] query_job_beats [$];
  int           query_job_gap_after;
  int           query_job_gap_cycles;
  longint       query_job_first;
  longint       query_job_last;
  int           query_submitted = 0;
  int           query_completed = 0;

  initial begin : query_driver
    forever begin
      wait (query_submitted != query_completed);
      query_sequence(query_job_beats, query_job_gap_after, query_job_gap_cycles,
                     query_job_first, query_job_last);
      query_completed++;
    end
  end

  // Sends the beats with tlast on the last one; gap_cycles idle cycles follow
  // beat gap_after when it is not negative
  task automatic send_query(logic [127:0] beats [$], int gap_after, int gap_cycles,
                            output longint first_cycle, output longint last_cycle);
    int ticket;
    query_job_beats      = beats;
    query_job_gap_after  = gap_after;
    query_job_gap_cycles = gap_cycles;
    query_job_first      = 0;
    query_job_last       = 0;
    query_submitted++;
    ticket = query_submitted;
    wait (query_completed >= ticket);
    first_cycle = query_job_first;
    last_cycle  = query_job_last;
  endtask

  task automatic query_sequence(logic [127:0] beats [$], int gap_after, int gap_cycles,
                                output longint first_cycle, output longint last_cycle);
    int index;
    int idle;
    int waited;
    index  = 0;
    idle   = 0;
    waited = 0;
    if (!at_core_edge()) begin
      @(posedge core_clk);
    end
    #(CORE_SKEW);
    query_tvalid = 1'b1;
    query_tdata  = beats[0];
    query_tlast  = beats.size() == 1;
    forever begin
      @(posedge core_clk);
      if (query_tvalid && query_tready === 1'b1) begin
        if (index == 0) begin
          first_cycle = core_cycle;
        end
        if (index == beats.size() - 1) begin
          last_cycle = core_cycle;
          #(CORE_SKEW);
          query_tvalid = 1'b0;
          query_tlast  = 1'b0;
          return;
        end
        if (index == gap_after) begin
          idle = gap_cycles;
        end
        index++;
      end
      waited++;
      if (waited > 20000) begin
        fail("query not taken");
        #(CORE_SKEW);
        query_tvalid = 1'b0;
        return;
      end
      #(CORE_SKEW);
      if (idle > 0) begin
        query_tvalid = 1'b0;
        idle--;
      end else if (!(query_tvalid && query_tready !== 1'b1)) begin
        query_tvalid = 1'b1;
        query_tdata  = beats[index];
        query_tlast  = index == beats.size() - 1;
      end
    end
  endtask

  int code_job_slot;
  int code_job_gap;
  int code_job_pause;
  bit code_job_aborted;
  int code_submitted = 0;
  int code_completed = 0;

  initial begin : code_driver
    forever begin
      wait (code_submitted != code_completed);
      code_sequence(code_job_slot, code_job_gap, code_job_pause, code_job_aborted);
      code_completed++;
    end
  end

  // Offers the list at full rate, or idle in about gap_percent of the cycles;
  // pause_cycles idle cycles go before the last beat. A raised code_abort
  // stops it and is cleared.
  task automatic send_codes(int slot, int gap_percent, int pause_cycles, output bit aborted);
    int ticket;
    code_job_slot  = slot;
    code_job_gap   = gap_percent;
    code_job_pause = pause_cycles;
    code_submitted++;
    ticket = code_submitted;
    wait (code_completed >= ticket);
    aborted = code_job_aborted;
  endtask

  task automatic code_sequence(int slot, int gap_percent, int pause_cycles, output bit aborted);
    int index;
    int idle;
    int waited;
    int count;
    bit ready;
    count   = list_beats[slot].size();
    index   = 0;
    idle    = 0;
    waited  = 0;
    aborted = 1'b0;
    if (!at_core_edge()) begin
      @(posedge core_clk);
    end
    #(CORE_SKEW);
    code_tvalid = 1'b1;
    code_tdata  = list_beats[slot][0].data;
    code_tkeep  = list_beats[slot][0].keep;
    code_tuser  = list_beats[slot][0].user;
    code_tlast  = list_beats[slot][0].last;
    forever begin
      @(posedge core_clk);
      ready = code_tready === 1'b1;
      if (code_abort) begin
        code_abort = 1'b0;
        aborted    = 1'b1;
        #(CORE_SKEW);
        code_tvalid = 1'b0;
        return;
      end
      if (code_tvalid && ready) begin
        index++;
        if (index == count) begin
          #(CORE_SKEW);
          code_tvalid = 1'b0;
          code_tlast  = 1'b0;
          return;
        end
        if (index == count - 1 && pause_cycles > 0) begin
          idle = pause_cycles;
        end else if (gap_percent > 0 && random_below(100) < gap_percent) begin
          idle = 1 + random_below(3);
        end
      end
      waited++;
      if (waited > 40000) begin
        fail("code list not taken");
        aborted = 1'b1;
        #(CORE_SKEW);
        code_tvalid = 1'b0;
        return;
      end
      #(CORE_SKEW);
      if (idle > 0) begin
        code_tvalid = 1'b0;
        idle--;
      end else if (!(code_tvalid && !ready)) begin
        code_tvalid = 1'b1;
        code_tdata  = list_beats[slot][index].data;
        code_tkeep  = list_beats[slot][index].keep;
        code_tuser  = list_beats[slot][index].user;
        code_tlast  = list_beats[slot][index].last;
      end
    end
  endtask

  task automatic wait_results(int limit_cycles);
    int waited;
    waited = 0;
    core_align();
    while ((expected_queue.size() != 0 || result_open) && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (expected_queue.size() != 0) begin
      fail($sformatf("result of list %s not received", expected_queue[0].name));
      expected_queue.delete();
    end
  endtask

  // One query and one list, checked in full
  task automatic run_list(logic [511:0] query, int slot, int gap_percent, int pause_cycles);
    logic [127:0] beats [$];
    longint first_cycle;
    longint last_cycle;
    bit aborted;
    query_beats(query, 4, beats);
    expect_list(slot);
    fork
      send_query(beats, -1, 0, first_cycle, last_cycle);
      send_codes(slot, gap_percent, pause_cycles, aborted);
    join
    wait_results(20000);
  endtask

  task automatic scan_query(string name, int vectors, int gap_percent, int pause_cycles);
    logic [511:0] query;
    query = random_query();
    compute_table(query, shift_model);
    list_random(0, name, vectors);
    run_list(query, 0, gap_percent, pause_cycles);
  endtask


  // ==========================================================================
  // Resets
  // ==========================================================================

  // Assertions are held off until the first core reset. The slices' reset
  // comes from an engine register, which a gate-level run may start at any
  // value, so before that reset a slice's state is arbitrary. The pin is
  // low for at least four core cycles, which reset every slice register
  // before it rises, and the slices' own reset lasts past the rise. The
  // bench has no assertions of its own, so the control names no scope.
  initial begin : assertion_control
    $assertoff;
    wait (core_rst_n === 1'b0);
    @(posedge core_rst_n);
    $asserton;
  end

  // Both pins are low from time 0; hold_cycles fabric cycles later both rise
  task automatic power_up(int hold_cycles);
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (hold_cycles) @(posedge fabric_clk);
    #0.3;
    fabric_rst_n = 1'b1;
    core_align();
    #0.2;
    core_rst_n = 1'b1;
    repeat (4) @(posedge fabric_clk);
    core_align();
    repeat (3) @(posedge core_clk);

    // The core's ready level rises 16 cycles after the release and reaches
    // the fabric side two flops later
    repeat (20) @(posedge core_clk);
  endtask

  // The pin falls 15 ps before a core edge and rises 200 ps after one
  task automatic core_reset_pulse(int cycles);
    core_align();
    #(core_period - 0.015);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
  endtask

  task automatic check_registers(string what);
    ahb_read_expect(ADDR_CONTROL, 32'(shift_model), {what, ": CONTROL"});
    ahb_read_expect(ADDR_ERROR, 32'(error_model), {what, ": ERROR"});
  endtask

  // Returns at the fabric edge after which the internal reset is released
  task automatic wait_fabric_release(int count_before);
    wait (fabric_release_count > count_before);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    int centroids [$];
    int vectors;
    logic [511:0] query;
    real rate;
    for (int c = 0; c < 256; c++) begin
      centroids.push_back(c);
    end
    load_codebook(centroids);
    query = random_query();
    compute_table(query, shift_model);
    vectors = 16384;
    list_random(0, "workload", vectors);
    list_code_beats = 0;
    run_list(query, 0, 0, 0);
    rate = real'(vectors) / real'(list_first_result - list_first_code);
    $display("workload: %0d vectors in %0d cycles from the first code beat to the first result",
             vectors, list_first_result - list_first_code);
    $display("FIGURE engine_vectors_per_cycle %0.4f", rate);
    $display("FIGURE workload_scan_start_ns %0.1f", list_first_code_time);
    $display("FIGURE workload_scan_end_ns %0.1f", list_first_result_time);
  endtask

  // ==========================================================================
  // Run: lists
  // ==========================================================================

  task automatic test_lists();
    int sizes [7] = '{0, 1, 2, 3, 31, 32, 33};
    logic [511:0] query;
    logic [127:0] same;
    logic [127:0] codes;
    int saturated;

    load_codebook_partial(4);

    // Lengths around an empty slice and a full 32-entry list
    foreach (sizes[i]) begin
      scan_query($sformatf("list of %0d", sizes[i]), sizes[i], 0, 0);
    end

    // The stream pauses until every slice is idle, then ends
    query = random_query();
    compute_table(query, shift_model);
    list_begin(0, "paused, last beat with vectors");
    for (int b = 0; b < 5; b++) begin
      list_add_random(0, 32'hFFFF_FFFF, b == 4);
    end
    list_end(0);
    run_list(query, 0, 0, 400);

    query = random_query();
    compute_table(query, shift_model);
    list_begin(0, "paused, empty last beat");
    for (int b = 0; b < 6; b++) begin
      list_add_random(0, 32'hFFFF_FFFF, 1'b0);
    end
    list_add_empty(0);
    list_end(0);
    run_list(query, 0, 0, 400);

    // Forty equal vectors: any 32 of them, each once
    query = random_query();
    compute_table(query, shift_model);
    same = random_codes();
    list_begin(0, "forty equal vectors");
    for (int b = 0; b < 20; b++) begin
      list_add_beat(0, 32'hFFFF_FFFF, b == 19, same, same);
    end
    list_end(0);
    run_list(query, 0, 0, 0);

    // IDs wrap at 2^24 inside a beat
    query = random_query();
    compute_table(query, shift_model);
    next_vector_id = 24'hFFFFF9;
    list_begin(0, "IDs across 2^24");
    for (int b = 0; b < 12; b++) begin
      list_add_random(0, 32'hFFFF_FFFF, b == 11);
    end
    list_end(0);
    run_list(query, 0, 0, 0);

    // SHIFT 0 with centroid -128 against dimension 127: every entry of that
    // centroid saturates, and an all-saturated vector sums to 16 x 65535
    ahb_align();
    ahb_write(ADDR_CONTROL, 32'h0);
    shift_model = 0;
    saturated = pool[0];
    for (int k = 0; k < 4; k++) begin
      write_line(k, saturated, {16{8'h80}});
    end
    query = {64{8'h7F}};
    compute_table(query, shift_model);
    list_begin(0, "saturated entries");
    for (int b = 0; b < 10; b++) begin
      codes = random_codes();
      codes[8*b +: 8] = 8'(saturated);
      list_add_beat(0, 32'hFFFF_FFFF, 1'b0, codes, {16{8'(saturated)}});
    end
    list_add_empty(0);
    list_end(0);
    run_list(query, 0, 0, 0);

    ahb_align();
    ahb_write(ADDR_CONTROL, 32'h3);
    shift_model = 3;
    scan_query("SHIFT 3, stream with gaps", 200, 30, 0);

    // A lone last vector after a pause, reaching each slice in turn. That
    // slice went idle in the pause and must not end its list early.
    for (int n = 0; n < 4; n++) begin
      query = random_query();
      compute_table(query, shift_model);
      list_begin(0, $sformatf("lone vector after a pause %0d", n));
      list_add_random(0, 32'hFFFF_FFFF, 1'b0);
      list_add_random(0, 32'hFFFF_FFFF, 1'b0);
      list_add_random(0, 32'h0000_FFFF, 1'b1);
      list_end(0);
      run_list(query, 0, 0, 150);
    end

    // The 32 nearest vectors in one slice's list, read out to its last entry
    for (int phase = 0; phase < 4; phase++) begin
      query = random_query();
      compute_table(query, shift_model);
      list_one_slice(phase);
      run_list(query, 0, 100, 0);
    end
  endtask

  // With the stream slowed, every link is free when a beat arrives, so the
  // distributor takes them in turn and every fourth vector reaches the same
  // slice. The 32 nearest of 128 vectors go to the positions of one phase.
  function automatic void list_one_slice(int phase);
    logic [127:0] codes [128];
    int distance [128];
    int order [128];
    int swap;
    int near;
    int far;
    logic [127:0] placed [128];
    for (int v = 0; v < 128; v++) begin
      codes[v]    = random_codes();
      distance[v] = vector_distance(codes[v]);
      order[v]    = v;
    end
    for (int i = 1; i < 128; i++) begin
      for (int j = i; j > 0 && distance[order[j]] < distance[order[j-1]]; j--) begin
        swap       = order[j];
        order[j]   = order[j-1];
        order[j-1] = swap;
      end
    end
    near = 0;
    far  = 32;
    for (int v = 0; v < 128; v++) begin
      if (v % 4 == phase) begin
        placed[v] = codes[order[near]];
        near++;
      end else begin
        placed[v] = codes[order[far]];
        far++;
      end
    end
    list_begin(0, $sformatf("nearest 32 at phase %0d of 4", phase));
    for (int b = 0; b < 64; b++) begin
      list_add_beat(0, 32'hFFFF_FFFF, b == 63, placed[2*b], placed[2*b+1]);
    end
    list_end(0);
  endfunction

  // ==========================================================================
  // Run: collector
  // ==========================================================================

  task automatic test_collector();
    logic [127:0] line;
    logic [15:0]  unmapped [5] = '{16'h4000, 16'h7FFC, 16'h800C, 16'hC000, 16'hFFFC};
    ahb_request_t item;
    bit aborted;
    int c0;
    int c1;
    int c2;
    int c3;
    int c4;
    int c5;

    load_codebook_partial(2);
    c0 = pool[0];
    c1 = pool[1];
    c2 = pool[2];
    c3 = pool[3];
    c4 = pool[4];
    c5 = pool[5];
    ahb_align();

    // Words out of order, one written twice
    line = random128();
    ahb_requests.delete();
    ahb_requests.push_back(ahb_item(1'b1, codebook_address(1, c0, 2), line[95:64]));
    ahb_requests.push_back(ahb_item(1'b1, codebook_address(1, c0, 0), random32()));
    ahb_requests.push_back(ahb_item(1'b1, codebook_address(1, c0, 0), line[31:0]));
    ahb_requests.push_back(ahb_item(1'b1, codebook_address(1, c0, 3), line[127:96]));
    ahb_requests.push_back(ahb_item(1'b1, codebook_address(1, c0, 1), line[63:32]));
    ahb_run(aborted);
    foreach (ahb_responses[i]) begin
      if (ahb_responses[i].error) begin
        fail($sformatf("out-of-order line: word write %0d answered ERROR", i));
      end
    end
    codebook_model[1][c0] = line;
    check_line(1, c0, "out-of-order words");

    // WRAP4 burst from offset 0x8, with a BUSY cycle inside
    line = random128();
    ahb_requests.delete();
    for (int n = 0; n < 4; n++) begin
      int j;
      j = (n + 2) % 4;
      item = ahb_item(1'b1, codebook_address(2, c1, j), line[32*j +: 32]);
      item.burst = HBURST_WRAP4;
      item.trans = (n == 0) ? HTRANS_NONSEQ : HTRANS_SEQ;
      if (n == 2) begin
        item.trans = HTRANS_BUSY;
        ahb_requests.push_back(item);
        item.trans = HTRANS_SEQ;
      end
      ahb_requests.push_back(item);
    end
    ahb_requests.push_back(ahb_idle_item(HTRANS_IDLE));
    ahb_run(aborted);
    foreach (ahb_responses[i]) begin
      if (ahb_responses[i].error) begin
        fail($sformatf("WRAP4 burst: transfer %0d answered ERROR", i));
      end
    end
    codebook_model[2][c1] = line;
    check_line(2, c1, "WRAP4 burst");

    // INCR4 write burst, read back as an INCR4 burst
    line = random128();
    ahb_requests.delete();
    for (int j = 0; j < 4; j++) begin
      item = ahb_item(1'b1, codebook_address(3, c1, j), line[32*j +: 32]);
      item.burst = HBURST_INCR4;
      item.trans = (j == 0) ? HTRANS_NONSEQ : HTRANS_SEQ;
      ahb_requests.push_back(item);
    end
    ahb_run(aborted);
    codebook_model[3][c1] = line;
    ahb_requests.delete();
    for (int j = 0; j < 4; j++) begin
      item = ahb_item(1'b0, codebook_address(3, c1, j), 32'h0);
      item.burst = HBURST_INCR4;
      item.trans = (j == 0) ? HTRANS_NONSEQ : HTRANS_SEQ;
      ahb_requests.push_back(item);
    end
    ahb_run(aborted);
    foreach (ahb_responses[i]) begin
      if (ahb_responses[i].error || ahb_responses[i].rdata !== line[32*i +: 32]) begin
        fail($sformatf("INCR4 read: word %0d reads %08h, expected %08h", i,
                       ahb_responses[i].rdata, line[32*i +: 32]));
      end
    end

    // Interrupted line: three words, then a write to another line gets ERROR
    line = random128();
    ahb_requests.delete();
    for (int j = 0; j < 3; j++) begin
      ahb_requests.push_back(ahb_item(1'b1, codebook_address(0, c2, j), line[32*j +: 32]));
    end
    ahb_run(aborted);
    ahb_expect_error(ahb_item(1'b1, codebook_address(0, c3, 0), random32()),
                     "write to another line while one is open");
    check_line(0, c2, "interrupted line");
    check_line(0, c3, "line named while another was open");

    // The missing word alone opens a new line and writes nothing
    ahb_write(codebook_address(0, c2, 3), line[127:96]);
    check_line(0, c2, "single word after an interrupted line");
    ahb_expect_error(ahb_item(1'b1, codebook_address(1, c2, 3), random32()),
                     "write to another line while a single word is open");
    ahb_requests.delete();
    queue_line_write(0, c2, line);
    ahb_run(aborted);
    codebook_model[0][c2] = line;
    check_line(0, c2, "line written after the interruption");

    // Byte and halfword writes get ERROR and clear the open line
    for (int n = 0; n < 2; n++) begin
      line = random128();
      ahb_requests.delete();
      ahb_requests.push_back(ahb_item(1'b1, codebook_address(n + 1, c3, 0), line[31:0]));
      ahb_requests.push_back(ahb_item(1'b1, codebook_address(n + 1, c3, 1), line[63:32]));
      ahb_run(aborted);
      item = ahb_item(1'b1, codebook_address(n + 1, c3, 2) + 16'(2 * n), random32());
      item.size = (n == 0) ? HSIZE_BYTE : HSIZE_HALF;
      ahb_expect_error(item, (n == 0) ? "byte write" : "halfword write");
      ahb_requests.delete();
      ahb_requests.push_back(ahb_item(1'b1, codebook_address(n + 1, c3, 2), line[95:64]));
      ahb_requests.push_back(ahb_item(1'b1, codebook_address(n + 1, c3, 3), line[127:96]));
      ahb_run(aborted);
      check_line(n + 1, c3, "words after a narrow write");
      ahb_requests.delete();
      ahb_requests.push_back(ahb_item(1'b1, codebook_address(n + 1, c3, 1), line[63:32]));
      ahb_requests.push_back(ahb_item(1'b1, codebook_address(n + 1, c3, 0), line[31:0]));
      ahb_run(aborted);
      codebook_model[n + 1][c3] = line;
      check_line(n + 1, c3, "line completed after a narrow write");
    end

    // Misaligned and narrow accesses, unmapped addresses
    ahb_expect_error(ahb_item(1'b1, codebook_address(2, c4, 1) + 16'h2, random32()),
                     "misaligned word write");
    item = ahb_item(1'b0, codebook_address(2, c4, 1), 32'h0);
    item.size = HSIZE_HALF;
    ahb_expect_error(item, "halfword read");
    item = ahb_item(1'b0, ADDR_CONTROL, 32'h0);
    item.size = HSIZE_BYTE;
    ahb_expect_error(item, "byte read of CONTROL");
    item = ahb_item(1'b1, ADDR_CONTROL, 32'h0);
    item.size = HSIZE_HALF;
    ahb_expect_error(item, "halfword write to CONTROL");
    foreach (unmapped[i]) begin
      ahb_expect_error(ahb_item(1'b0, unmapped[i], 32'h0), "read of an unmapped address");
      ahb_expect_error(ahb_item(1'b1, unmapped[i], random32()), "write to an unmapped address");
    end
    check_line(2, c4, "line after refused accesses");
    ahb_read_expect(ADDR_CONTROL, 32'(shift_model), "CONTROL after refused accesses");

    // Reads and register accesses leave the open line alone
    line = random128();
    ahb_requests.delete();
    ahb_requests.push_back(ahb_item(1'b1, codebook_address(3, c5, 1), line[63:32]));
    ahb_requests.push_back(ahb_item(1'b1, codebook_address(3, c5, 3), line[127:96]));
    ahb_requests.push_back(ahb_item(1'b0, codebook_address(3, c5, 1), 32'h0));
    ahb_requests.push_back(ahb_item(1'b0, ADDR_STATUS, 32'h0));
    ahb_requests.push_back(ahb_item(1'b1, ADDR_CONTROL, 32'h1));
    ahb_requests.push_back(ahb_item(1'b0, codebook_address(0, c5, 0), 32'h0));
    ahb_requests.push_back(ahb_idle_item(HTRANS_IDLE));
    ahb_requests.push_back(ahb_item(1'b1, codebook_address(3, c5, 0), line[31:0]));
    ahb_run(aborted);
    foreach (ahb_responses[i]) begin
      if (ahb_responses[i].error) begin
        fail($sformatf("open line with reads between: transfer %0d answered ERROR", i));
      end
    end
    if (ahb_responses[2].rdata !== codebook_model[3][c5][63:32]) begin
      fail($sformatf("read of an open line's word returned %08h, the SRAM holds %08h",
                     ahb_responses[2].rdata, codebook_model[3][c5][63:32]));
    end
    if (ahb_responses[3].rdata !== 32'(STATE_IDLE)) begin
      fail($sformatf("STATUS reads %08h in IDLE", ahb_responses[3].rdata));
    end
    if (ahb_responses[5].rdata !== codebook_model[0][c5][31:0]) begin
      fail("read of another line while a line is open returned wrong data");
    end
    shift_model = 1;

    // A transfer to another slave is not seen
    item = ahb_item(1'b1, codebook_address(3, c5, 2), random32());
    item.select = 1'b0;
    ahb_requests.delete();
    ahb_requests.push_back(item);
    ahb_run(aborted);
    check_line(3, c5, "line after a deselected write");
    ahb_write(codebook_address(3, c5, 2), line[95:64]);
    codebook_model[3][c5] = line;
    check_line(3, c5, "line completed with reads in between");

    // Registers
    ahb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    ahb_read_expect(ADDR_CONTROL, 32'h2, "CONTROL reserved bits");
    ahb_write(ADDR_CONTROL, 32'h3);
    ahb_read_expect(ADDR_CONTROL, 32'h3, "CONTROL");
    ahb_write(ADDR_ERROR, 32'hFFFF_FFFF);
    ahb_read_expect(ADDR_ERROR, 32'h0, "ERROR after clearing");
    shift_model = 3;

    // The table is built from the collected lines
    refresh_pool();
    scan_query("lines from the collector", 120, 0, 0);
  endtask

  // ==========================================================================
  // Run: build_hold
  // ==========================================================================

  task automatic test_build_hold();
    logic [511:0] query;
    logic [127:0] beats [$];
    logic [127:0] line;
    longint first_cycle;
    longint last_cycle;
    realtime last_time;
    realtime build_end;
    bit aborted;
    int centroid;
    int beats_before;

    load_codebook_partial(4);

    // CONTROL and a codebook line are written after the first query beat
    query = random_query();
    compute_table(query, shift_model);
    list_random(0, "held CONTROL and codebook writes", 64);
    expect_list(0);
    query_beats(query, 4, beats);
    centroid     = pool[random_below(pool.size())];
    line         = random128();
    last_time    = 0.0;
    beats_before = query_beat_count;
    fork
      begin
        send_query(beats, 0, 60, first_cycle, last_cycle);
        last_time = $realtime;
      end
      begin
        bit codes_aborted;
        send_codes(0, 0, 0, codes_aborted);
      end
      begin
        wait (query_beat_count > beats_before);
        ahb_align();
        ahb_requests.delete();
        ahb_requests.push_back(ahb_item(1'b1, ADDR_CONTROL, 32'h0));
        queue_line_write(1, centroid, line);
        ahb_run(aborted);
        for (int i = 0; i < 5; i++) begin
          if (aborted || ahb_responses[i].error) begin
            fail($sformatf("held write %0d answered ERROR", i));
          end
        end
        build_end = last_time + 1024.0 * core_period;
        if (last_time == 0.0 || ahb_responses[0].end_time < build_end) begin
          fail($sformatf("CONTROL write ended at %0.1f ns, before the table build ended (last query beat %0.1f ns)",
                         ahb_responses[0].end_time, last_time));
        end
        if (ahb_responses[4].end_time < build_end) begin
          fail($sformatf("codebook line write ended at %0.1f ns, before the table build ended",
                         ahb_responses[4].end_time));
        end
      end
    join
    wait_results(20000);
    shift_model = 0;
    codebook_model[1][centroid] = line;

    // The next build takes the new values
    scan_query("after the held writes", 64, 0, 0);

    // A codebook read waits for the build; STATUS, ERROR and CONTROL do not
    query = random_query();
    compute_table(query, shift_model);
    list_random(0, "held codebook read", 400);
    expect_list(0);
    query_beats(query, 4, beats);
    last_time = 0.0;
    fork
      begin
        send_query(beats, -1, 0, first_cycle, last_cycle);
        last_time = $realtime;
      end
      begin
        bit codes_aborted;
        send_codes(0, 0, 0, codes_aborted);
      end
      begin
        wait (query_blocked);
        ahb_align();
        ahb_requests.delete();
        ahb_requests.push_back(ahb_item(1'b0, ADDR_STATUS, 32'h0));
        ahb_requests.push_back(ahb_item(1'b0, ADDR_ERROR, 32'h0));
        ahb_requests.push_back(ahb_item(1'b1, ADDR_ERROR, 32'h7));
        ahb_requests.push_back(ahb_item(1'b0, ADDR_CONTROL, 32'h0));
        ahb_requests.push_back(ahb_item(1'b0, codebook_address(1, centroid, 1), 32'h0));
        ahb_requests.push_back(ahb_item(1'b0, ADDR_STATUS, 32'h0));
        ahb_run(aborted);
        build_end = last_time + 1024.0 * core_period;
        foreach (ahb_responses[i]) begin
          if (aborted || ahb_responses[i].error) begin
            fail($sformatf("access %0d during the build answered ERROR", i));
          end
        end
        if (ahb_responses[3].end_time >= build_end) begin
          fail("register accesses were held by the table build");
        end else begin
          if (ahb_responses[0].rdata !== 32'(STATE_BUILD)) begin
            fail($sformatf("STATUS reads %08h during the table build", ahb_responses[0].rdata));
          end
          if (ahb_responses[3].rdata !== 32'(shift_model)) begin
            fail($sformatf("CONTROL reads %08h during the table build", ahb_responses[3].rdata));
          end
        end
        if (ahb_responses[1].rdata !== 32'h0) begin
          fail($sformatf("ERROR reads %08h", ahb_responses[1].rdata));
        end
        if (ahb_responses[4].end_time < build_end) begin
          fail($sformatf("codebook read ended at %0.1f ns, before the table build ended",
                         ahb_responses[4].end_time));
        end
        if (ahb_responses[4].rdata !== line[63:32]) begin
          fail($sformatf("held codebook read returned %08h, expected %08h",
                         ahb_responses[4].rdata, line[63:32]));
        end
        if (ahb_responses[5].rdata < 32'(STATE_SCAN) || ahb_responses[5].rdata > 32'(STATE_MERGE)) begin
          fail($sformatf("STATUS reads %08h just after the build", ahb_responses[5].rdata));
        end
      end
    join
    wait_results(20000);

    // In SCAN a codebook write goes through at once, and the running list keeps its table
    query = random_query();
    compute_table(query, shift_model);
    list_random(0, "codebook write during a scan", 1200);
    expect_list(0);
    query_beats(query, 4, beats);
    centroid = pool[random_below(pool.size())];
    line     = random128();
    fork
      send_query(beats, -1, 0, first_cycle, last_cycle);
      begin
        bit codes_aborted;
        send_codes(0, 10, 0, codes_aborted);
      end
      begin
        wait (code_allowed);
        repeat (40) @(posedge core_clk);
        ahb_align();
        ahb_requests.delete();
        queue_line_write(2, centroid, line);
        ahb_requests.push_back(ahb_item(1'b0, ADDR_STATUS, 32'h0));
        ahb_run(aborted);
        foreach (ahb_responses[i]) begin
          if (aborted || ahb_responses[i].error) begin
            fail($sformatf("access %0d during the scan answered ERROR", i));
          end
        end
        if (!code_scan_pending) begin
          fail("list ended before the codebook write during the scan had completed");
        end else if (ahb_responses[4].rdata !== 32'(STATE_SCAN)) begin
          fail($sformatf("STATUS reads %08h during the scan", ahb_responses[4].rdata));
        end
      end
    join
    wait_results(20000);
    codebook_model[2][centroid] = line;
    check_line(2, centroid, "line written during a scan");
    scan_query("after the write during a scan", 80, 0, 0);
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  // In IDLE query_tready stays high up to the second edge after the pin
  // falls and is high again in the first cycle after the release, for a pin
  // that falls at eight phases of the clock
  task automatic core_reset_edges();
    logic [31:0] data;
    int releases_before;
    for (int k = 0; k < 8; k++) begin
      releases_before = core_release_count;
      core_align();
      idle_ready_check = 1'b1;
      #(0.013 + real'(k) * core_period / 8.0);
      core_rst_n = 1'b0;
      #(real'(4 + k % 3) * core_period);
      core_rst_n = 1'b1;
      wait (core_release_count > releases_before);
      repeat (3) @(posedge core_clk);
      idle_ready_check = 1'b0;
    end
    shift_model = 2;
    error_model = '0;
    ahb_align();
    ahb_retry(1'b0, ADDR_CONTROL, 32'h0, data, "CONTROL read after the reset edge sweep");
  endtask

  // With test_mode high the pin bypasses the synchronizer, so the ports
  // follow it in the same cycle
  task automatic core_reset_test_mode();
    logic [31:0] data;
    core_align();
    test_mode = 1'b1;
    repeat (2) @(posedge core_clk);
    idle_ready_check = 1'b1;
    for (int k = 0; k < 3; k++) begin
      core_align();
      #(0.3 + 0.2 * real'(k));
      core_rst_n = 1'b0;
      #(real'(2 + k) * core_period);
      core_rst_n = 1'b1;
      repeat (3) @(posedge core_clk);
    end
    idle_ready_check = 1'b0;
    #(CORE_SKEW);
    test_mode = 1'b0;
    shift_model = 2;
    error_model = '0;
    ahb_align();
    ahb_retry(1'b0, ADDR_CONTROL, 32'h0, data, "CONTROL read after resets in test mode");
  endtask

  // A core reset clears an open line, and the first codebook write after it
  // gets ERROR. Variant 0 sends the missing fourth word, 1 a word of another
  // line, 2 reads the line first, and 3 has no line open, so its write is
  // taken.
  task automatic core_reset_open_line();
    int opened [4] = '{3, 1, 3, 0};
    logic [127:0] old_line;
    logic [127:0] new_line;
    logic [31:0] data;
    logic [15:0] target;
    int sram;
    int centroid;
    int other;
    int releases_before;
    bit error;
    bit aborted;

    for (int variant = 0; variant < 4; variant++) begin
      sram     = random_below(4);
      centroid = pool[random_below(pool.size())];
      do begin
        other = pool[random_below(pool.size())];
      end while (other == centroid);
      old_line = codebook_model[sram][centroid];
      new_line = random128();
      ahb_align();
      ahb_clear_line();
      ahb_requests.delete();
      for (int j = 0; j < opened[variant]; j++) begin
        ahb_requests.push_back(ahb_item(1'b1, codebook_address(sram, centroid, j), new_line[32*j +: 32]));
      end
      ahb_run(aborted);
      foreach (ahb_responses[j]) begin
        if (aborted || ahb_responses[j].error) begin
          fail($sformatf("open line %0d: word %0d answered ERROR before the core reset", variant, j));
        end
      end

      releases_before = core_release_count;
      repeat (3) @(posedge fabric_clk);
      core_reset_pulse(4 + variant);
      wait (core_release_count > releases_before);
      shift_model = 2;
      error_model = '0;

      // Register and codebook reads leave the line state alone
      ahb_align();
      ahb_retry(1'b0, ADDR_CONTROL, 32'h0, data, "CONTROL read after a core reset with a line open");
      if (variant == 2) begin
        ahb_read_expect(codebook_address(sram, centroid, 1), old_line[63:32],
                        "read of a line cleared by a core reset");
      end

      // The first codebook write after the reset
      target = (variant == 1) ? codebook_address(sram, other, 0) : codebook_address(sram, centroid, 3);
      ahb_single(1'b1, target, new_line[127:96], error, data);
      if (variant == 3 && error) begin
        fail("first codebook write after a core reset with no line open answered ERROR");
      end else if (variant != 3 && !error) begin
        fail($sformatf("open line %0d: first codebook write after the core reset cleared the line answered OKAY",
                       variant));
      end
      if (variant != 3) begin
        if (!error) begin
          ahb_clear_line();
        end
        check_line(sram, centroid, "line cleared by a core reset");
        if (variant == 1) begin
          check_line(sram, other, "line named first after a core reset");
        end
        write_line(sram, centroid, new_line);
      end else begin
        ahb_requests.delete();
        for (int j = 0; j < 3; j++) begin
          ahb_requests.push_back(ahb_item(1'b1, codebook_address(sram, centroid, j), new_line[32*j +: 32]));
        end
        ahb_run(aborted);
        foreach (ahb_responses[j]) begin
          if (aborted || ahb_responses[j].error) begin
            fail($sformatf("line opened after a core reset: word %0d answered ERROR", j));
          end
        end
        codebook_model[sram][centroid] = new_line;
      end
      check_line(sram, centroid, "line written again after a core reset");
    end
  endtask

  // With fabric_clk slowed to 44 core cycles, the core's 16 cycles end before
  // the fabric side has sampled the low ready level. The echo keeps the level
  // low until it has, so the line open across the reset is still cleared and
  // the fourth word gets ERROR, at every phase of the reset.
  task automatic core_reset_slow_fabric();
    logic [127:0] line;
    logic [31:0] data;
    int sram;
    int centroid;
    int releases_before;
    bit error;
    bit aborted;

    ahb_align();
    fabric_period = 40.0;
    ahb_align();
    for (int k = 0; k < 4; k++) begin
      sram     = random_below(4);
      centroid = pool[random_below(pool.size())];
      line     = random128();
      ahb_clear_line();
      ahb_requests.delete();
      for (int j = 0; j < 3; j++) begin
        ahb_requests.push_back(ahb_item(1'b1, codebook_address(sram, centroid, j), line[32*j +: 32]));
      end
      ahb_run(aborted);

      releases_before = core_release_count;
      ahb_align();
      #(1.3 + 10.0 * real'(k));
      core_rst_n = 1'b0;
      #(4.0 * core_period);
      core_rst_n = 1'b1;
      wait (core_release_count > releases_before);
      ahb_align();
      ahb_single(1'b1, codebook_address(sram, centroid, 3), line[127:96], error, data);
      if (!error) begin
        fail($sformatf("slow fabric clock, reset at %0.1f ns: the fourth word of a line open across a core reset answered OKAY",
                       1.3 + 10.0 * real'(k)));
        ahb_clear_line();
      end
      check_line(sram, centroid, "line open across a core reset with a slow fabric clock");
    end
    shift_model = 2;
    error_model = '0;
    ahb_retry(1'b0, ADDR_CONTROL, 32'h0, data, "CONTROL read after resets with a slow fabric clock");
    ahb_align();
    fabric_period = 2.0;
    ahb_align();
  endtask

  // Short core resets swept across a codebook read's request. Every read that
  // ends OKAY must return its own word, because a request that the fabric
  // side withdrew and the core still performed would end the next read.
  task automatic core_reset_reads(int points);
    logic [15:0] address [3];
    logic [31:0] expected [3];
    logic [31:0] data;
    real offset;
    int sram;
    int word;
    int releases_before;
    int performed;
    int refused;
    int okay_count;
    int tries;
    int index;
    bit aborted;

    for (int n = 0; n < 3; n++) begin
      sram        = random_below(4);
      word        = random_below(4);
      address[n]  = codebook_address(sram, pool[n], word);
      expected[n] = codebook_model[sram][pool[n]][32*word +: 32];
    end
    performed = 0;
    refused   = 0;

    for (int point = 0; point < points; point++) begin
      offset = -5.0 + 0.3 * real'(point) + real'(random_below(300)) / 1000.0;
      releases_before = core_release_count;
      ahb_align();

      // Reads A and B back to back, the pin falling at the offset from A's address phase
      fork
        begin
          repeat (5) @(posedge fabric_clk);
          ahb_requests.delete();
          ahb_requests.push_back(ahb_item(1'b0, address[0], 32'h0));
          ahb_requests.push_back(ahb_item(1'b0, address[1], 32'h0));
          ahb_run(aborted);
        end
        begin
          #(6.0 * fabric_period + offset);
          core_rst_n = 1'b0;
          #(real'(4 + point % 3) * core_period);
          core_rst_n = 1'b1;
        end
      join
      for (int n = 0; n < 2; n++) begin
        if (aborted || !ahb_responses[n].done) begin
          fail($sformatf("short core reset at %0.2f ns: read %0d not ended", offset, n));
        end else if (ahb_responses[n].error) begin
          refused++;
        end else begin
          performed++;
          if (ahb_responses[n].rdata !== expected[n]) begin
            fail($sformatf("short core reset at %0.2f ns: read of %04h ended OKAY with %08h, the word is %08h",
                           offset, address[n], ahb_responses[n].rdata, expected[n]));
          end
        end
      end
      wait (core_release_count > releases_before);
      shift_model = 2;
      error_model = '0;

      // Pairs of reads until the ready level is back
      okay_count = 0;
      tries      = 0;
      ahb_align();
      while (okay_count < 4 && tries < 40) begin
        ahb_requests.delete();
        for (int n = 0; n < 2; n++) begin
          ahb_requests.push_back(ahb_item(1'b0, address[(tries + n + 2) % 3], 32'h0));
        end
        ahb_run(aborted);
        for (int n = 0; n < 2; n++) begin
          index = (tries + n + 2) % 3;
          if (!aborted && ahb_responses[n].done && !ahb_responses[n].error) begin
            okay_count++;
            if (ahb_responses[n].rdata !== expected[index]) begin
              fail($sformatf("short core reset at %0.2f ns: later read of %04h ended OKAY with %08h, the word is %08h",
                             offset, address[index], ahb_responses[n].rdata, expected[index]));
            end
          end
        end
        tries++;
      end
      if (okay_count < 4) begin
        fail($sformatf("short core reset at %0.2f ns: reads still refused after %0d tries", offset, tries));
      end
    end
    $display("short core resets: %0d reads across them performed, %0d refused", performed, refused);
  endtask

  // A result cut by a core reset. result_tvalid may fall only with the
  // internal reset, and no beat of the abandoned result may follow it. Round 0
  // cuts a held beat, round 1 a result streaming at full rate.
  task automatic core_reset_result();
    logic [511:0] query;
    logic [127:0] beats [$];
    longint first_cycle;
    longint last_cycle;
    int beats_before;
    int releases_before;
    bit aborted;

    for (int round = 0; round < 2; round++) begin
      query = random_query();
      compute_table(query, shift_model);
      list_random(0, $sformatf("result cut by a core reset %0d", round), 150);
      expect_list(0);
      query_beats(query, 4, beats);
      beats_before      = result_beats;
      releases_before   = core_release_count;
      result_ready_mode = (round == 0) ? READY_RANDOM : READY_HIGH;
      fork
        begin
          send_query(beats, -1, 0, first_cycle, last_cycle);
          send_codes(0, 0, 0, aborted);
        end
        begin
          wait (result_beats >= beats_before + 6);
          if (round == 0) begin
            do begin
              @(posedge core_clk);
            end while (!(result_tvalid === 1'b1 && result_tready === 1'b0));
            result_ready_mode = READY_LOW;
          end
          core_reset_pulse(5);
        end
      join
      wait (core_release_count > releases_before);
      shift_model = 2;
      error_model = '0;
      if (result_beats - beats_before >= 32) begin
        fail("result completed although the core reset came in its middle");
      end

      // Nothing of the abandoned result, whatever result_tready does
      result_ready_mode = (round == 0) ? READY_HIGH : READY_RANDOM;
      repeat (150) @(posedge core_clk);
      result_ready_mode = READY_HIGH;
    end
  endtask


  // Iteration 0 holds the reset long and tries accesses inside it. The others
  // reset during a codebook line write, at an offset after its last word's
  // address phase (the first one before that word).
  task automatic test_core_reset();
    real offsets [9] = '{0.0, -1.0, 0.0, 1.6, 3.1, 4.9, 7.7, 11.3, 40.3};
    logic [511:0] query;
    logic [511:0] next_query;
    logic [127:0] beats [$];
    logic [127:0] next_beats [$];
    logic [127:0] old_line;
    logic [127:0] new_line;
    logic [127:0] line;
    logic [31:0] data;
    longint first_cycle;
    longint last_cycle;
    longint next_first;
    longint next_last;
    int sram;
    int centroid;
    int asserts_before;
    int releases_before;
    int accepts_before;
    bit line_error;
    bit written_before_reset;
    bit aborted;
    string write_outcome;

    load_codebook_partial(4);
    ahb_align();
    ahb_write(ADDR_CONTROL, 32'h1);
    shift_model = 1;

    foreach (offsets[iteration]) begin
      // A long list, one illegal code_tkeep in it to set ERROR
      query = random_query();
      compute_table(query, shift_model);
      list_begin(0, $sformatf("abandoned list %0d", iteration));
      for (int b = 0; b < 1500; b++) begin
        list_add_random(0, (b == 5) ? 32'h0000_00FF : 32'hFFFF_FFFF, b == 1499);
      end
      list_end(0);
      expect_list(0);
      query_beats(query, 4, beats);

      // The line under write is kept out of the list that follows the reset
      sram     = random_below(4);
      centroid = pool[random_below(pool.size())];
      old_line = codebook_model[sram][centroid];
      new_line = random128();
      centroid_held[centroid] = 1'b1;
      refresh_pool();
      next_query = random_query();
      compute_table(next_query, 2);
      list_random(1, $sformatf("list after core reset %0d", iteration), 90);
      query_beats(next_query, 4, next_beats);

      asserts_before       = core_assert_count;
      releases_before      = core_release_count;
      accepts_before       = ahb_accept_count;
      written_before_reset = 1'b0;
      list_code_beats      = 0;

      fork
        begin : stream_branch
          bit codes_aborted;
          send_query(beats, -1, 0, first_cycle, last_cycle);
          send_codes(0, 0, 0, codes_aborted);
          if (!codes_aborted) begin
            fail("list ended before the core reset");
          end
        end
        begin : bus_branch
          wait (list_code_beats >= 40);
          ahb_align();
          write_outcome = "not sent";
          if (iteration == 0) begin
            wait (core_assert_count > asserts_before);
            ahb_align();
            repeat (3) @(posedge fabric_clk);
            ahb_expect_error(ahb_item(1'b0, ADDR_CONTROL, 32'h0), "CONTROL read in core reset");
            ahb_expect_error(ahb_item(1'b0, codebook_address(sram, centroid, 0), 32'h0),
                             "codebook read in core reset");
          end else begin
            ahb_requests.delete();
            queue_line_write(sram, centroid, new_line);
            ahb_run(aborted);
            written_before_reset = !aborted;
            for (int j = 0; j < 4; j++) begin
              written_before_reset &= ahb_responses[j].done && !ahb_responses[j].error;
            end
            written_before_reset &= core_assert_count == asserts_before ||
                                    ahb_responses[3].end_time < core_assert_time;
            write_outcome = !ahb_responses[3].done ? "cut" : ahb_responses[3].error ? "ERROR" : "OKAY";
            if (core_assert_count == asserts_before) begin
              write_outcome = {write_outcome, " before the reset"};
            end else begin
              write_outcome = $sformatf("%s %0.1f ns after the internal reset asserted", write_outcome,
                                        ahb_responses[3].end_time - core_assert_time);
            end
          end

          // An access in the first fabric cycle after the core reset ends
          wait (core_release_count > releases_before);
          ahb_align();
          ahb_retry(1'b0, ADDR_CONTROL, 32'h0, data, "first access after core reset");
          if (data !== 32'h2) begin
            fail($sformatf("CONTROL reads %08h after core reset", data));
          end
          ahb_read_expect(ADDR_ERROR, 32'h0, "ERROR after core reset");
          ahb_clear_line();
          read_line(sram, centroid, line, line_error);
          if (line_error) begin
            fail("line read after core reset answered ERROR");
          end else if (line !== old_line && line !== new_line) begin
            fail($sformatf("line %0d/%0d holds %h after a core reset during its write (old %h, new %h)",
                           sram, centroid, line, old_line, new_line));
          end else if (written_before_reset && line !== new_line) begin
            fail("line write acknowledged before the core reset was lost");
          end
          codebook_model[sram][centroid] = line;
          $display("core reset %0d: last word %s, line %s", iteration, write_outcome,
                   (line === new_line) ? "written" : "kept");
        end
        begin : reset_branch
          wait (list_code_beats >= 40);
          if (iteration == 0) begin
            core_reset_pulse(40);
          end else if (offsets[iteration] < 0.0) begin
            wait (ahb_accept_count >= accepts_before + 3);
            core_reset_pulse(6);
          end else begin
            wait (ahb_accept_count >= accepts_before + 4);
            #(offsets[iteration]);
            core_reset_pulse(4 + iteration);
          end
        end
        begin : restart_branch
          bit codes_aborted;
          wait (core_assert_count > asserts_before);
          shift_model = 2;
          error_model = '0;
          expect_list(1);
          fork
            send_query(next_beats, -1, 0, next_first, next_last);
            begin
              // code_tvalid stays high through the reset and after it
              wait (core_release_count > releases_before);
              code_abort = 1'b1;
              wait (!code_abort);
              send_codes(1, 0, 0, codes_aborted);
            end
          join
          if (next_first != core_release_cycle + 1) begin
            fail($sformatf("first query beat after core reset taken %0d cycles after the release",
                           next_first - core_release_cycle));
          end
        end
      join
      wait_results(20000);
      centroid_held[centroid] = 1'b0;
      refresh_pool();
    end

    // Port timing, open lines, reads across short resets and a cut result
    core_reset_edges();
    core_reset_test_mode();
    core_reset_open_line();
    core_reset_slow_fabric();
    core_reset_reads(50);
    core_reset_result();

    // Every loaded line is used by a last full list
    scan_query("after the core resets", 300, 0, 0);
  endtask

  // ==========================================================================
  // Run: fabric_reset
  // ==========================================================================

  // The pin falls at an offset after the address phase of one word of a
  // codebook line write (anchor 0 to 3)
  task automatic test_fabric_reset();
    int  anchors [10] = '{0, 1, 2, 3, 3, 3, 3, 3, 3, 3};
    real offsets [10] = '{1.1, 0.9, 0.3, 0.3, 2.1, 4.5, 6.7, 9.3, 13.9, 40.3};
    logic [511:0] query;
    logic [127:0] beats [$];
    logic [127:0] old_line;
    logic [127:0] new_line;
    logic [127:0] line;
    logic [31:0] data;
    longint first_cycle;
    longint last_cycle;
    int sram;
    int centroid;
    int word;
    int releases_before;
    int accepts_before;
    int new_shift;
    bit must_be_new;
    bit must_be_old;
    bit line_error;
    bit aborted;
    int beats_before;
    realtime fourth_accept;
    string write_outcome;

    load_codebook_partial(4);

    for (int round = 0; round < 2; round++) begin
      query = random_query();
      compute_table(query, shift_model);
      list_random(0, $sformatf("list across fabric resets %0d", round), 8000);
      expect_list(0);
      query_beats(query, 4, beats);
      list_code_beats = 0;
      fork
        begin
          bit codes_aborted;
          send_query(beats, -1, 0, first_cycle, last_cycle);
          send_codes(0, 20, 0, codes_aborted);
        end
        begin
          wait (list_code_beats >= 20);
          for (int i = 5 * round; i < 5 * round + 5; i++) begin
            sram     = random_below(4);
            centroid = pool[random_below(pool.size())];
            word     = random_below(4);
            old_line = codebook_model[sram][centroid];
            new_line = random128();
            ahb_align();
            repeat (8) @(posedge fabric_clk);
            accepts_before  = ahb_accept_count;
            releases_before = fabric_release_count;
            fork
              begin
                ahb_requests.delete();
                queue_line_write(sram, centroid, new_line);
                ahb_run(aborted);
              end
              begin
                wait (ahb_accept_count > accepts_before + anchors[i]);
                #(offsets[i]);
                fabric_rst_n = 1'b0;
                #(10.0 + 0.37 * i);
                fabric_rst_n = 1'b1;
              end
            join

            // A write whose request stood for five cycles before the reset must complete
            fourth_accept = ahb_responses[3].accept_time;
            must_be_old   = fourth_accept < 0.0;
            must_be_new   = (ahb_responses[3].done && !ahb_responses[3].error) ||
                            (!must_be_old && fabric_assert_time - fourth_accept >= 5.0 * fabric_period);
            foreach (ahb_responses[j]) begin
              if (ahb_responses[j].done && ahb_responses[j].error) begin
                fail($sformatf("codebook word %0d answered ERROR", j));
              end
            end
            write_outcome = must_be_old ? "last word not taken" :
                            $sformatf("last word %s, internal reset %0.1f ns after its address phase",
                                      ahb_responses[3].done ? "OKAY" : "cut",
                                      fabric_assert_time - fourth_accept);

            // The access in the first cycle after the fabric reset ends
            wait_fabric_release(releases_before);
            if (i % 2 == 0) begin
              ahb_read(codebook_address(sram, centroid, word), data);
            end else begin
              new_shift = random_below(4);
              ahb_write(ADDR_CONTROL, 32'(new_shift));
              shift_model = new_shift;
            end
            if (ahb_responses[0].accept_time != fabric_release_time + fabric_period) begin
              fail($sformatf("address phase after the fabric reset taken at %0.3f ns, release at %0.3f ns",
                             ahb_responses[0].accept_time, fabric_release_time));
            end
            read_line(sram, centroid, line, line_error);
            if (line_error) begin
              fail("line read after fabric reset answered ERROR");
            end else if (line !== old_line && line !== new_line) begin
              fail($sformatf("line %0d/%0d holds %h after a fabric reset (old %h, new %h)",
                             sram, centroid, line, old_line, new_line));
            end else if (must_be_new && line !== new_line) begin
              fail($sformatf("offset %0.1f ns: the held line write was not completed", offsets[i]));
            end else if (must_be_old && line !== old_line) begin
              fail($sformatf("offset %0.1f ns: a line was written with words missing", offsets[i]));
            end
            if (i % 2 == 0 && data !== line[32*word +: 32]) begin
              fail($sformatf("first read after fabric reset returned %08h, the line holds %08h",
                             data, line[32*word +: 32]));
            end
            codebook_model[sram][centroid] = line;
            ahb_read_expect(ADDR_CONTROL, 32'(shift_model), "CONTROL after fabric reset");
            $display("fabric reset %0.1f ns after word %0d: %s, line %s", offsets[i], anchors[i],
                     write_outcome, (line === new_line) ? "written" : "kept");
          end
          if (!code_scan_pending) begin
            fail("list ended before the fabric resets were done");
          end
        end
      join
      wait_results(20000);
    end

    // A line write and a CONTROL write held by a table build: the fabric
    // reset comes while their request certainly stands, so the core must
    // still perform them after the build
    query = random_query();
    compute_table(query, shift_model);
    list_random(0, "list of a build with held writes", 100);
    expect_list(0);
    query_beats(query, 4, beats);
    sram     = random_below(4);
    centroid = pool[random_below(pool.size())];
    new_line = random128();
    new_shift = (shift_model + 3) % 4;
    for (int held = 0; held < 2; held++) begin
      beats_before   = query_beat_count;
      accepts_before = ahb_accept_count;
      fork
        begin
          bit codes_aborted;
          send_query(beats, -1, 0, first_cycle, last_cycle);
          send_codes(0, 0, 0, codes_aborted);
        end
        begin
          wait (query_beat_count > beats_before);
          ahb_align();
          releases_before = fabric_release_count;
          fork
            begin
              ahb_requests.delete();
              if (held == 0) begin
                queue_line_write(sram, centroid, new_line);
              end else begin
                ahb_requests.push_back(ahb_item(1'b1, ADDR_CONTROL, 32'(new_shift)));
              end
              ahb_run(aborted);
              if (!aborted) begin
                fail("held write ended before the fabric reset");
              end
            end
            begin
              wait (ahb_accept_count > accepts_before);
              repeat (100) @(posedge fabric_clk);
              #0.7;
              fabric_rst_n = 1'b0;
              #10.3;
              fabric_rst_n = 1'b1;
            end
          join
          wait_fabric_release(releases_before);
          if (held == 0) begin
            codebook_model[sram][centroid] = new_line;
            check_line(sram, centroid, "line write held by a build across a fabric reset");
          end else begin
            ahb_read_expect(ADDR_CONTROL, 32'(new_shift), "CONTROL write held by a build across a fabric reset");
          end
        end
      join
      wait_results(20000);
      if (held == 0) begin
        query = random_query();
        compute_table(query, shift_model);
        list_random(0, "list of a build with a held CONTROL write", 100);
        expect_list(0);
        query_beats(query, 4, beats);
      end else begin
        shift_model = new_shift;
      end
    end

    // A CONTROL write cut by the fabric reset a few cycles into its data phase
    ahb_align();
    repeat (8) @(posedge fabric_clk);
    releases_before = fabric_release_count;
    new_shift = (shift_model + 1) % 4;
    fork
      begin
        ahb_requests.delete();
        ahb_requests.push_back(ahb_item(1'b1, ADDR_CONTROL, 32'(new_shift)));
        ahb_run(aborted);
      end
      begin
        repeat (4) @(posedge fabric_clk);
        #0.7;
        fabric_rst_n = 1'b0;
        #12.0;
        fabric_rst_n = 1'b1;
      end
    join
    wait_fabric_release(releases_before);
    ahb_read(ADDR_CONTROL, data);
    if (data !== 32'(new_shift)) begin
      fail($sformatf("CONTROL write held over the fabric reset reads back %08h, expected %08h",
                     data, new_shift));
    end
    shift_model = new_shift;

    // Address phases seen in reset are ignored
    releases_before = fabric_release_count;
    ahb_align();
    #0.5;
    fabric_rst_n = 1'b0;
    repeat (3) @(posedge fabric_clk);
    #(FABRIC_SKEW);
    ahb_present(ahb_item(1'b1, ADDR_CONTROL, 32'((shift_model + 2) % 4)));
    @(posedge fabric_clk);
    #(FABRIC_SKEW);
    ahb_hwdata = 32'((shift_model + 2) % 4);
    ahb_present_idle();
    repeat (3) @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b1;
    wait_fabric_release(releases_before);
    ahb_read_expect(ADDR_CONTROL, 32'(shift_model), "CONTROL after a write seen in fabric reset");

    scan_query("after the fabric resets", 300, 0, 0);
  endtask

  // ==========================================================================
  // Run: both_resets
  // ==========================================================================

  // Variants 0 to 3: released together, core first, fabric first, and a
  // pending read. The others sweep the resets across the request of a read or
  // of a line write, with either release first.
  task automatic test_both_resets();
    bit  reads      [12] = '{0, 0, 0, 1, 1, 0, 1, 0, 1, 0, 1, 0};
    int  delays     [12] = '{2, 2, 2, 2, 0, 0, 1, 1, 3, 3, 5, 5};
    real fabric_low [12] = '{12.0, 18.1, 12.0, 12.0, 12.0, 18.1, 12.0, 18.1, 18.1, 12.0, 12.0, 18.1};
    int  core_low   [12] = '{13, 13, 19, 13, 19, 13, 13, 19, 13, 19, 19, 13};
    logic [127:0] new_line;
    int sram;
    int centroid;
    int accepts_before;
    int core_before;
    int fabric_before;
    bit aborted;
    bit all_ok;
    int tries;

    load_codebook_partial(2);

    for (int variant = 0; variant < 12; variant++) begin
      sram     = random_below(4);
      centroid = pool[random_below(pool.size())];
      new_line = random128();
      ahb_align();
      repeat (6) @(posedge fabric_clk);
      accepts_before = ahb_accept_count;
      core_before    = core_release_count;
      fabric_before  = fabric_release_count;

      fork
        begin
          ahb_requests.delete();
          if (reads[variant]) begin
            for (int j = 0; j < 4; j++) begin
              ahb_requests.push_back(ahb_item(1'b0, codebook_address(sram, centroid, j), 32'h0));
            end
          end else begin
            queue_line_write(sram, centroid, new_line);
          end
          ahb_run(aborted);
        end
        begin
          wait (ahb_accept_count >= accepts_before + (reads[variant] ? 1 : 4));
          repeat (delays[variant]) @(posedge fabric_clk);
          fork
            begin
              #0.4;
              fabric_rst_n = 1'b0;
              #(fabric_low[variant]);
              fabric_rst_n = 1'b1;
            end
            begin
              core_align();
              #0.2;
              core_rst_n = 1'b0;
              repeat (core_low[variant]) @(posedge core_clk);
              #0.2;
              core_rst_n = 1'b1;
            end
          join
        end
      join
      shift_model = 2;
      error_model = '0;
      wait (core_release_count > core_before && fabric_release_count > fabric_before);
      ahb_align();

      // The interrupted line is either old or new; it is rewritten in full
      line_known[sram][centroid] = 1'b0;
      tries = 0;
      do begin
        ahb_clear_line();
        ahb_requests.delete();
        queue_line_write(sram, centroid, new_line ^ 128'h1);
        ahb_run(aborted);
        all_ok = !aborted;
        foreach (ahb_responses[j]) begin
          all_ok &= ahb_responses[j].done && !ahb_responses[j].error;
        end
        tries++;
      end while (!all_ok && tries < 50);
      if (!all_ok) begin
        fail("codebook write still refused after both resets: the crossing is stuck");
      end
      codebook_model[sram][centroid] = new_line ^ 128'h1;
      line_known[sram][centroid]     = 1'b1;
      check_line(sram, centroid, "line written after both resets");
      ahb_write(ADDR_CONTROL, 32'h3);
      ahb_read_expect(ADDR_CONTROL, 32'h3, "CONTROL after both resets");
      ahb_write(ADDR_CONTROL, 32'h2);
      ahb_read_expect(ADDR_ERROR, 32'h0, "ERROR after both resets");
    end

    scan_query("after both resets", 200, 0, 0);
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    logic [511:0] query_one;
    logic [511:0] query_two;
    logic [127:0] beats_one [$];
    logic [127:0] beats_two [$];
    longint first_one;
    longint last_one;
    longint first_two;
    longint last_two;
    logic [31:0] data;

    load_codebook_partial(4);

    query_one = random_query();
    compute_table(query_one, shift_model);
    list_random(0, "list read under backpressure", 800);
    query_two = random_query();
    compute_table(query_two, shift_model);
    list_random(1, "list after the held result", 300);
    query_beats(query_one, 4, beats_one);
    query_beats(query_two, 4, beats_two);
    expect_list(0);
    expect_list(1);
    result_ready_mode = READY_LOW;
    list_code_beats   = 0;

    fork
      begin
        bit codes_aborted;
        send_query(beats_one, -1, 0, first_one, last_one);
        send_codes(0, 40, 0, codes_aborted);
        send_codes(1, 0, 0, codes_aborted);
      end
      begin
        // The next query is offered during the long scan and must wait
        wait (list_code_beats >= 50);
        send_query(beats_two, -1, 0, first_two, last_two);
      end
      begin
        wait (list_code_beats >= 100);
        ahb_align();
        ahb_read(ADDR_STATUS, data);
        if (code_scan_pending && data !== 32'(STATE_SCAN)) begin
          fail($sformatf("STATUS reads %08h during the scan", data));
        end
        wait (result_tvalid === 1'b1);
        repeat (500) @(posedge core_clk);
        ahb_align();
        ahb_read(ADDR_STATUS, data);
        if (data !== 32'(STATE_MERGE)) begin
          fail($sformatf("STATUS reads %08h while the result is held", data));
        end
        result_ready_mode = READY_RANDOM;
      end
    join
    wait_results(40000);

    // Random backpressure through a whole result
    scan_query("random result_tready", 120, 20, 0);
    result_ready_mode = READY_HIGH;
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================

  // The query is sent as beat_count beats of sent; the table comes from used
  task automatic run_query_beats(string name, logic [511:0] used, logic [511:0] sent,
                                 int beat_count, int vectors);
    logic [127:0] beats [$];
    longint first_cycle;
    longint last_cycle;
    bit aborted;
    compute_table(used, shift_model);
    list_random(0, name, vectors);
    for (int n = 0; n < beat_count; n++) begin
      beats.push_back((n < 4) ? sent[128*n +: 128] : random128());
    end
    expect_list(0);
    fork
      send_query(beats, -1, 0, first_cycle, last_cycle);
      send_codes(0, 0, 0, aborted);
    join
    wait_results(20000);
  endtask

  task automatic test_errors();
    int long_counts [2] = '{5, 8};
    logic [511:0] query;
    logic [511:0] padded;
    logic [127:0] beats [$];
    longint first_cycle;
    longint last_cycle;
    int beats_before;
    bit aborted;

    load_codebook_partial(4);
    ahb_align();
    ahb_read_expect(ADDR_ERROR, 32'h0, "ERROR after power-up");
    ahb_read_expect(ADDR_STATUS, 32'(STATE_IDLE), "STATUS after power-up");

    // Short queries: the missing dimensions are zero
    for (int count = 1; count <= 3; count++) begin
      query  = random_query();
      padded = '0;
      for (int n = 0; n < count; n++) begin
        padded[128*n +: 128] = query[128*n +: 128];
      end
      run_query_beats($sformatf("query of %0d beats", count), padded, query, count, 40);
      error_model[ERROR_QUERY_SHORT] = 1'b1;
      ahb_align();
      ahb_read_expect(ADDR_ERROR, 32'(error_model), "ERROR after a short query");
      ahb_write(ADDR_ERROR, 32'h0);
      ahb_read_expect(ADDR_ERROR, 32'(error_model), "ERROR after writing zero");
      if (count < 3) begin
        ahb_write(ADDR_ERROR, 32'h1 << ERROR_QUERY_SHORT);
        error_model[ERROR_QUERY_SHORT] = 1'b0;
        ahb_read_expect(ADDR_ERROR, 32'(error_model), "ERROR after clearing QUERY_SHORT");
      end
    end

    // Long queries: the beats after the fourth are dropped up to tlast
    foreach (long_counts[n]) begin
      query = random_query();
      run_query_beats($sformatf("query of %0d beats", long_counts[n]), query, query,
                      long_counts[n], 40);
      error_model[ERROR_QUERY_LONG] = 1'b1;
      ahb_align();
      ahb_read_expect(ADDR_ERROR, 32'(error_model), "ERROR after a long query");
    end
    ahb_write(ADDR_ERROR, 32'h1 << ERROR_QUERY_LONG);
    error_model[ERROR_QUERY_LONG] = 1'b0;
    ahb_read_expect(ADDR_ERROR, 32'(error_model), "ERROR after clearing QUERY_LONG");
    ahb_write(ADDR_ERROR, 32'hFFFF_FFF8);
    ahb_read_expect(ADDR_ERROR, 32'(error_model), "ERROR after writing its reserved bits");
    ahb_write(ADDR_ERROR, 32'hFFFF_FFFF);
    error_model = '0;
    ahb_read_expect(ADDR_ERROR, 32'h0, "ERROR after clearing every bit");

    // The low half alone is legal anywhere in a list
    query = random_query();
    compute_table(query, shift_model);
    list_begin(0, "low halves inside a list");
    for (int b = 0; b < 12; b++) begin
      list_add_random(0, (b % 3 == 1) ? 32'h0000_FFFF : 32'hFFFF_FFFF, b == 11);
    end
    list_end(0);
    run_list(query, 0, 0, 0);
    ahb_align();
    ahb_read_expect(ADDR_ERROR, 32'h0, "ERROR after legal code_tkeep values");

    // Every other code_tkeep value takes the low vector alone
    query = random_query();
    compute_table(query, shift_model);
    list_begin(0, "illegal code_tkeep");
    list_add_random(0, 32'hFFFF_FFFF, 1'b0);
    list_add_random(0, 32'hFFFF_0000, 1'b0);
    list_add_random(0, 32'h0000_0001, 1'b0);
    list_add_random(0, 32'h00FF_FFFF, 1'b0);
    list_add_random(0, 32'h0000_0000, 1'b0);
    list_add_random(0, 32'hFFFF_FFFE, 1'b0);
    list_add_random(0, 32'h8000_FFFF, 1'b1);
    list_end(0);
    run_list(query, 0, 0, 0);
    ahb_align();
    ahb_read_expect(ADDR_ERROR, 32'(error_model), "ERROR after illegal code_tkeep");
    ahb_write(ADDR_ERROR, 32'h1 << ERROR_CODE_KEEP);
    error_model = '0;
    ahb_read_expect(ADDR_ERROR, 32'h0, "ERROR after clearing CODE_KEEP");

    // STATUS in QUERY while the query waits for its third beat
    query = random_query();
    compute_table(query, shift_model);
    list_random(0, "query with a pause", 30);
    query_beats(query, 4, beats);
    expect_list(0);
    beats_before = query_beat_count;
    fork
      send_query(beats, 1, 300, first_cycle, last_cycle);
      send_codes(0, 0, 0, aborted);
      begin
        wait (query_beat_count >= beats_before + 2);
        ahb_align();
        ahb_read_expect(ADDR_STATUS, 32'(STATE_QUERY), "STATUS between query beats");
        ahb_read_expect(ADDR_CONTROL, 32'(shift_model), "CONTROL between query beats");
      end
    join
    wait_results(20000);
  endtask

  // ==========================================================================
  // Run: allocation
  // ==========================================================================

  // Centroids 0 to 7, one in each bank, share one line in each SRAM, and so
  // do centroids 8 to 15, so that a vector's distance depends only on which
  // of the two groups its codes come from. Among equal distances the result
  // shows the order in which a slice completed its vectors (sections 4.6
  // and 6), and the cycle model checks that order and code_tready.
  task automatic load_tied_centroids();
    bit aborted;
    logic [127:0] line [2][4];
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < 4; k++) begin
        line[g][k] = random128();
      end
    end
    ahb_requests.delete();
    for (int c = 0; c < 16; c++) begin
      for (int k = 0; k < 4; k++) begin
        queue_line_write(k, c, line[c / 8][k]);
      end
    end
    ahb_align();
    ahb_run(aborted);
    for (int i = 0; i < ahb_responses.size(); i++) begin
      if (!ahb_responses[i].done || ahb_responses[i].error) begin
        fail($sformatf("allocation: write to %04h answered ERROR", ahb_requests[i].address));
      end
    end
    for (int c = 0; c < 16; c++) begin
      for (int k = 0; k < 4; k++) begin
        codebook_model[k][c] = line[c / 8][k];
        line_known[k][c]     = 1'b1;
      end
    end
    refresh_pool();
  endtask

  // Codes of one vector from the centroid group at base: every code in
  // hot_bank, or in random banks when hot_bank is negative
  function automatic logic [127:0] allocation_codes(int base, int hot_bank);
    logic [127:0] codes;
    for (int s = 0; s < 16; s++) begin
      codes[8*s +: 8] = 8'(base + ((hot_bank >= 0) ? hot_bank : random_below(8)));
    end
    return codes;
  endfunction

  // While every link is free the distributor sends vector k to slice k mod 4
  // (section 3), so the vectors at positions of near_slice take the smaller
  // distance and that slice's completion order leads the result. With
  // near_slice negative every vector has the same distance.
  task automatic allocation_list(string name, int vectors, int hot_bank, int near_slice, int gap_percent);
    logic [511:0] query;
    logic [127:0] codes [2];
    int near_base;
    int group_distance [2];
    do begin
      query = random_query();
      compute_table(query, shift_model);
      group_distance[0] = vector_distance({16{8'h00}});
      group_distance[1] = vector_distance({16{8'h08}});
    end while (group_distance[0] == group_distance[1]);
    near_base = (group_distance[0] < group_distance[1]) ? 0 : 8;
    list_begin(0, name);
    for (int v = 0; v < vectors; v += 2) begin
      for (int h = 0; h < 2; h++) begin
        codes[h] = allocation_codes((near_slice < 0 || (v + h) % 4 == near_slice) ? near_base : 8 - near_base,
                                    hot_bank);
      end
      list_add_beat(0, 32'hFFFF_FFFF, v + 2 >= vectors, codes[0], codes[1]);
    end
    list_end(0);
    run_list(query, 0, gap_percent, 0);
  endtask

  task automatic test_allocation();
    string rule;
    load_tied_centroids();

    // All lanes of a slice wait for one bank, whose pointer alone orders them
    for (int b = 0; b < 8; b++) begin
      for (int n = 0; n < 2; n++) begin
        allocation_list($sformatf("allocation, every code in bank %0d, slice %0d near", b, (b + 2 * n) % 4),
                        96, b, (b + 2 * n) % 4, 0);
      end
    end

    // Random banks, each slice's order in turn, then everything tied
    for (int n = 0; n < 8; n++) begin
      allocation_list($sformatf("allocation, random banks, slice %0d near", n % 4), 64, -1, n % 4,
                      (n < 4) ? 0 : 30);
    end
    allocation_list("allocation, 32 tied vectors", 32, -1, -1, 0);
    allocation_list("allocation, long list", 2000, -1, -1, 0);
    allocation_list("allocation, long list with gaps", 600, -1, -1, 20);

    rule = scan_model_eco ? "ECO" : "base";
    $display("allocation: %0d lists, code_tready checked in %0d scan cycles, %0d result IDs in order, %s pointer rule",
             scan_lists, scan_ready_checks, scan_result_checks, rule);
    if (scan_lists != 27) begin
      fail($sformatf("allocation: the cycle model saw %0d lists, 27 were sent", scan_lists));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  bit run_started  = 1'b0;
  bit run_finished = 1'b0;

  // One process per run keeps each run's code apart
  initial begin : run_workload
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_finished = 1'b1;
    end
  end

  initial begin : run_lists
    wait (run_started);
    if (test_name == "lists") begin
      test_lists();
      run_finished = 1'b1;
    end
  end

  initial begin : run_collector
    wait (run_started);
    if (test_name == "collector") begin
      test_collector();
      run_finished = 1'b1;
    end
  end

  initial begin : run_build_hold
    wait (run_started);
    if (test_name == "build_hold") begin
      test_build_hold();
      run_finished = 1'b1;
    end
  end

  initial begin : run_core_reset
    wait (run_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      run_finished = 1'b1;
    end
  end

  initial begin : run_fabric_reset
    wait (run_started);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      run_finished = 1'b1;
    end
  end

  initial begin : run_both_resets
    wait (run_started);
    if (test_name == "both_resets") begin
      test_both_resets();
      run_finished = 1'b1;
    end
  end

  initial begin : run_backpressure
    wait (run_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      run_finished = 1'b1;
    end
  end

  initial begin : run_errors
    wait (run_started);
    if (test_name == "errors") begin
      test_errors();
      run_finished = 1'b1;
    end
  end

  initial begin : run_allocation
    wait (run_started);
    if (test_name == "allocation") begin
      test_allocation();
      run_finished = 1'b1;
    end
  end

  initial begin : main
    realtime start_time;
    realtime end_time;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 256; c++) begin
        codebook_model[k][c] = '0;
        line_known[k][c]     = 1'b0;
      end
    end
    for (int c = 0; c < 256; c++) begin
      centroid_held[c] = 1'b0;
    end
    wait (clocks_set);
    result_ready_mode = READY_HIGH;
    if (test_name == "allocation") begin
      scan_model_eco = $test$plusargs("eco");
      scan_model_init();
      scan_model_on = 1'b1;
    end
    power_up((test_name == "both_resets") ? 4 : 10);
    start_time = $realtime;

    if (test_name == "workload" || test_name == "lists" || test_name == "collector" ||
        test_name == "build_hold" || test_name == "core_reset" || test_name == "fabric_reset" ||
        test_name == "both_resets" || test_name == "backpressure" || test_name == "errors" ||
        test_name == "allocation") begin
      run_started = 1'b1;
      wait (run_finished);
    end else begin
      fail($sformatf("unknown run %s", test_name));
    end

    // Registers agree with the reference at the end of every run
    core_align();
    repeat (20) @(posedge core_clk);
    ahb_align();
    check_registers("end of run");
    ahb_read_expect(ADDR_STATUS, 32'(STATE_IDLE), "STATUS at the end of the run");
    if (expected_queue.size() != 0) begin
      fail("results outstanding at the end of the run");
    end

    end_time = $realtime;
    $display("%s: %0d lists checked in %0.1f ns", test_name, lists_checked, end_time - start_time);
    $display("FIGURE cycles %0d", core_cycle);
    if (lists_checked == 0) begin
      fail("no list was checked");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    end
    $finish;
  end

endmodule
