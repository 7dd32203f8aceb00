// ===========================================================================
// pqs_slice_tb.sv  Self-checking testbench of the scan slice
// ===========================================================================

`timescale 1ns / 1ps

module pqs_slice_tb;

  import pqs_slice_tb_model::*;

  parameter int LANES = 8;

  localparam int LIST_SIZE   = 32;
  localparam int IDLE_LIMIT  = 64;
  localparam int ERROR_LIMIT = 10;

  // -------------------------------------------------------------------------
  // Slice ports
  // -------------------------------------------------------------------------
  logic         core_clk;
  logic         core_rst;
  logic         tbl_valid;
  logic [2:0]   tbl_bank;
  logic [6:0]   tbl_addr;
  logic [63:0]  tbl_data;
  logic         vec_valid;
  logic         vec_ready;
  logic [127:0] vec_codes;
  logic [23:0]  vec_id;
  logic         ctl_start;
  logic         ctl_end;
  logic         ctl_idle;
  logic         res_valid;
  logic         res_ready;
  logic [19:0]  res_dist;
  logic [23:0]  res_id;
  logic         res_last;
  logic [5:0]   res_count;
  logic [7:0]   trace_valid;
  logic [23:0]  trace_lane;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  pqs_slice dut (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .tbl_valid   (tbl_valid),
    .tbl_bank    (tbl_bank),
    .tbl_addr    (tbl_addr),
    .tbl_data    (tbl_data),
    .vec_valid   (vec_valid),
    .vec_ready   (vec_ready),
    .vec_codes   (vec_codes),
    .vec_id      (vec_id),
    .ctl_start   (ctl_start),
    .ctl_end     (ctl_end),
    .ctl_idle    (ctl_idle),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_dist    (res_dist),
    .res_id      (res_id),
    .res_last    (res_last),
    .res_count   (res_count),
    .trace_valid (trace_valid),
    .trace_lane  (trace_lane),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Run options
  // -------------------------------------------------------------------------
  string       test_name;
  real         period_ns;
  real         high_ns;
  int          seed;
  int          workload_vectors;
  bit          eco;
  bit          dump;

  // -------------------------------------------------------------------------
  // Clock
  // -------------------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    #(1.0);
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(period_ns - high_ns);
    end
  end

  // -------------------------------------------------------------------------
  // Random numbers, the same sequence in every simulator
  // -------------------------------------------------------------------------
  logic [63:0] random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // -------------------------------------------------------------------------
  // Model and checker state
  // -------------------------------------------------------------------------
  slice_model model;

  int   error_count;
  int   bench_cycles;
  int   cycle_limit;
  bit   in_reset;
  bit   reset_seen;

  bit   query_open;
  int   query_number;
  int   start_cycle;
  int   end_cycle;
  bit   end_seen;
  bit   idle_late_reported;
  int   query_vectors [$];

  int   expected_distance [$];
  int   expected_count;
  int   read_index;
  int   id_distance [logic [23:0]];
  bit   id_listed [logic [23:0]];
  int   lists_checked;
  int   entries_checked;

  int   trace_grants;
  real  trace_first_ns;
  real  trace_last_ns;
  int   trace_first;
  int   trace_last;
  int   all_lanes_done_cycles;
  bit   overflow_reported;

  function automatic void fail(string message);
    $display("BENCH ERROR cycle %0d (%0d since reset): %s", bench_cycles, model.cycle, message);
    error_count++;
  endfunction

  task automatic finish_bench();
    $display("FIGURE cycles %0d", bench_cycles);
    $display("lists checked %0d, entries checked %0d, intake queue peak %0d",
             lists_checked, entries_checked, model.queue_peak);
    if (error_count != 0) begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "slice testbench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // -------------------------------------------------------------------------
  // Monitor: samples every cycle at the rising edge that ends it
  // -------------------------------------------------------------------------
  function automatic int last_finish_of_query();
    int last = -1;
    foreach (query_vectors[k]) begin
      if (model.vector_finish_cycle[query_vectors[k]] > last) begin
        last = model.vector_finish_cycle[query_vectors[k]];
      end
    end
    return last;
  endfunction

  function automatic void close_query();
    int distances [$];
    int count;
    foreach (query_vectors[k]) begin
      distances.push_back(model.vector_distance[query_vectors[k]]);
    end
    distances.sort();
    count = (distances.size() < LIST_SIZE) ? distances.size() : LIST_SIZE;
    expected_distance.delete();
    for (int k = 0; k < count; k++) begin
      expected_distance.push_back(distances[k]);
    end
    expected_count = count;
    read_index = 0;
    id_distance.delete();
    id_listed.delete();
    foreach (query_vectors[k]) begin
      id_distance[model.vector_id[query_vectors[k]]] = model.vector_distance[query_vectors[k]];
    end
    query_open = 0;
    lists_checked++;
  endfunction

  function automatic void check_trace();
    for (int b = 0; b < 8; b++) begin
      int expected_lane;
      expected_lane = model.bank_grant[b];
      if (trace_valid[b] !== (expected_lane >= 0)) begin
        if (expected_lane >= 0) begin
          fail($sformatf("bank %0d granted no lane in cycle %0d, model lane %0d", b, model.cycle - 1,
                         expected_lane));
        end else begin
          fail($sformatf("bank %0d trace_valid %b in cycle %0d, model grants no lane", b, trace_valid[b],
                         model.cycle - 1));
        end
      end else if (expected_lane >= 0 && trace_lane[3*b +: 3] !== expected_lane[2:0]) begin
        fail($sformatf("bank %0d granted lane %0d in cycle %0d, model lane %0d",
                       b, trace_lane[3*b +: 3], model.cycle - 1, expected_lane));
      end
      if (trace_valid[b] === 1'b1) begin
        trace_grants++;
        if (trace_first < 0) begin
          trace_first = model.cycle - 1;
          trace_first_ns = $realtime;
        end
        trace_last = model.cycle - 1;
        trace_last_ns = $realtime;
        if (dump) $display("GRANT %0d %0d %0d", model.cycle - 1, b, trace_lane[3*b +: 3]);
      end
    end
  endfunction

  function automatic void check_control();
    int last_finish;
    if (!query_open || model.cycle <= start_cycle) begin
      if (ctl_idle !== 1'b1) fail("ctl_idle low while no list is open");
      return;
    end
    if (ctl_idle === 1'b1) begin
      last_finish = last_finish_of_query();
      if (!end_seen) begin
        fail("ctl_idle high before ctl_end");
      end else if (!model.idle()) begin
        fail("ctl_idle high while vectors are still in the slice");
      end else if (last_finish >= 0 && model.cycle <= last_finish + 4) begin
        fail($sformatf("ctl_idle high %0d cycles after the last grant, before stage 6",
                       model.cycle - last_finish));
      end
      close_query();
    end else if (ctl_idle !== 1'b0) begin
      fail("ctl_idle unknown");
    end else if (end_seen && model.idle() && !idle_late_reported) begin
      last_finish = last_finish_of_query();
      if (model.cycle > end_cycle + IDLE_LIMIT && model.cycle > last_finish + IDLE_LIMIT) begin
        fail("ctl_idle did not rise after the list was done");
        idle_late_reported = 1;
      end
    end
  endfunction

  function automatic void check_results();
    if (query_open && model.cycle > start_cycle) begin
      if (res_valid !== 1'b0) fail("res_valid high while ctl_idle is low");
      return;
    end
    if (res_count !== expected_count[5:0]) begin
      fail($sformatf("res_count %0d, expected %0d", res_count, expected_count));
    end
    if (res_valid === 1'b1) begin
      if (read_index >= expected_count) begin
        fail($sformatf("res_valid high after %0d of %0d entries", read_index, expected_count));
      end else if (res_ready === 1'b1) begin
        if (res_dist !== expected_distance[read_index][19:0]) begin
          fail($sformatf("entry %0d distance %0d, expected %0d", read_index, res_dist,
                         expected_distance[read_index]));
        end
        if (!id_distance.exists(res_id)) begin
          fail($sformatf("entry %0d ID %06h was not in the list", read_index, res_id));
        end else if (id_distance[res_id] != int'(res_dist)) begin
          fail($sformatf("entry %0d ID %06h has distance %0d, listed with %0d", read_index, res_id,
                         id_distance[res_id], res_dist));
        end else if (id_listed.exists(res_id)) begin
          fail($sformatf("entry %0d ID %06h listed twice", read_index, res_id));
        end
        id_listed[res_id] = 1;
        if (res_last !== (read_index == expected_count - 1)) begin
          fail($sformatf("entry %0d of %0d res_last %b", read_index, expected_count, res_last));
        end
        read_index++;
        entries_checked++;
      end
    end else if (res_valid !== 1'b0) begin
      fail("res_valid unknown");
    end
  endfunction

  always @(posedge core_clk) begin
    bit transfer;
    int index;

    bench_cycles++;
    if (bench_cycles > cycle_limit) begin
      fail("watchdog: run did not finish");
      finish_bench();
    end

    if (core_rst === 1'b1) begin
      if (!in_reset) begin
        check_trace();
      end else if (reset_seen) begin
        if (vec_ready !== 1'b0) fail("vec_ready high during reset");
        if (res_valid !== 1'b0) fail("res_valid high during reset");
      end
      model.reset();
      in_reset = 1;
      reset_seen = 1;
      query_open = 0;
      query_vectors.delete();
      expected_distance.delete();
      expected_count = 0;
      read_index = 0;
      id_distance.delete();
      id_listed.delete();
    end else if (reset_seen) begin
      if (in_reset && dump) $display("RESET 0");
      in_reset = 0;
      check_trace();
      check_control();
      check_results();

      if (tbl_valid === 1'b1) begin
        model.write_table(tbl_bank, tbl_addr, tbl_data);
      end

      if (ctl_start === 1'b1) begin
        query_open = 1;
        query_number++;
        start_cycle = model.cycle;
        end_seen = 0;
        idle_late_reported = 0;
        query_vectors.delete();
        trace_grants = 0;
        trace_first = -1;
        trace_last = -1;
        all_lanes_done_cycles = 0;
      end
      if (ctl_end === 1'b1) begin
        end_seen = 1;
        end_cycle = model.cycle;
      end

      transfer = (vec_valid === 1'b1) && (vec_ready === 1'b1);
      index = -1;
      if (transfer) begin
        index = model.add_vector(vec_codes, vec_id);
        query_vectors.push_back(index);
        if (dump) $display("XFER %0d %0d %032h", model.cycle, vec_id, vec_codes);
      end
      if (vec_ready !== 1'b0 && vec_ready !== 1'b1) fail("vec_ready unknown");

      model.step(transfer, index);
      if (model.completions == LANES) all_lanes_done_cycles++;
      if (model.overflow_count != 0 && !overflow_reported) begin
        fail("intake queue holds more than four vectors: a vector was lost");
        overflow_reported = 1;
      end
    end

    if (error_count >= ERROR_LIMIT) begin
      finish_bench();
    end
  end

  // -------------------------------------------------------------------------
  // Table contents
  // -------------------------------------------------------------------------
  typedef enum int {TABLE_QUANTIZED, TABLE_TIES, TABLE_EXTREME} table_kind_t;

  logic [15:0] table_entry [16][256];

  function automatic void make_table(table_kind_t kind);
    for (int s = 0; s < 16; s++) begin
      for (int c = 0; c < 256; c++) begin
        int sum;
        case (kind)
          TABLE_QUANTIZED: begin
            sum = 0;
            for (int i = 0; i < 4; i++) begin
              int difference;
              difference = int'($signed(random32() % 256 - 128)) - int'($signed(random32() % 256 - 128));
              sum += difference * difference;
            end
            sum = sum >> 2;
            table_entry[s][c] = (sum > 65535) ? 16'hFFFF : sum[15:0];
          end
          TABLE_TIES: begin
            table_entry[s][c] = 16'(10 * (c % 4));
          end
          default: begin
            if (c[7:6] == 2'b11) table_entry[s][c] = 16'hFFFF;
            else table_entry[s][c] = random32() % 65536;
          end
        endcase
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Vector codes
  // -------------------------------------------------------------------------
  typedef enum int {CODES_UNIFORM, CODES_BANKS, CODES_TIE, CODES_PLAN, CODES_ROTATE, CODES_MAXIMUM} codes_kind_t;

  codes_kind_t codes_kind;
  logic [7:0]  codes_banks;
  int          codes_tie_sum;
  int          plan_row;
  logic [23:0] id_base;
  int          id_next;

  // Bank counts of vectors that bring every lane to its last grant in one
  // cycle. They hold from an idle slice with its pointers at their reset
  // values, one transfer a cycle from a cycle that is a multiple of
  // plan_phase(). They were found by a search over the same cycle rules.
  localparam int PLAN_8 [16][8] = '{
    '{2, 0, 2, 1, 0, 2, 3, 6}, '{5, 0, 1, 5, 1, 0, 0, 4}, '{1, 4, 0, 1, 3, 2, 3, 2}, '{1, 3, 0, 3, 4, 0, 4, 1},
    '{3, 3, 2, 2, 1, 2, 3, 0}, '{1, 4, 0, 1, 6, 1, 2, 1}, '{2, 0, 1, 1, 2, 1, 4, 5}, '{1, 1, 3, 0, 3, 0, 6, 2},
    '{3, 0, 6, 0, 0, 0, 3, 4}, '{4, 0, 3, 3, 0, 1, 2, 3}, '{1, 1, 9, 2, 1, 0, 2, 0}, '{0, 7, 0, 0, 3, 4, 1, 1},
    '{1, 3, 0, 3, 2, 5, 1, 1}, '{0, 7, 2, 1, 1, 2, 2, 1}, '{0, 0, 0, 7, 1, 3, 2, 3}, '{1, 1, 1, 1, 3, 4, 2, 3}
  };
  localparam int PLAN_7 [14][8] = '{
    '{6, 1, 5, 0, 0, 0, 3, 1}, '{6, 1, 2, 0, 3, 1, 0, 3}, '{7, 1, 0, 2, 0, 4, 0, 2}, '{1, 10, 2, 1, 0, 2, 0, 0},
    '{1, 0, 3, 4, 1, 1, 1, 5}, '{2, 0, 0, 0, 6, 6, 0, 2}, '{1, 8, 2, 0, 1, 0, 2, 2}, '{1, 7, 0, 1, 4, 1, 2, 0},
    '{2, 1, 4, 0, 0, 7, 0, 2}, '{1, 5, 2, 5, 0, 0, 0, 3}, '{5, 1, 1, 3, 4, 1, 0, 1}, '{4, 1, 0, 0, 2, 2, 1, 6},
    '{0, 0, 3, 0, 1, 0, 2, 10}, '{0, 3, 0, 0, 4, 4, 5, 0}
  };
  localparam int PLAN_6 [12][8] = '{
    '{7, 0, 1, 4, 1, 0, 2, 1}, '{4, 0, 1, 0, 0, 8, 1, 2}, '{4, 1, 0, 7, 0, 3, 1, 0}, '{8, 1, 0, 2, 1, 1, 3, 0},
    '{1, 1, 2, 8, 2, 0, 1, 1}, '{3, 2, 4, 1, 6, 0, 0, 0}, '{2, 2, 1, 3, 0, 0, 0, 8}, '{0, 3, 1, 1, 5, 2, 3, 1},
    '{4, 4, 0, 2, 2, 2, 2, 0}, '{0, 0, 5, 3, 3, 5, 0, 0}, '{0, 0, 6, 1, 4, 2, 0, 3}, '{3, 3, 0, 1, 2, 3, 0, 4}
  };
  localparam int PLAN_8_ECO [16][8] = '{
    '{0, 2, 0, 8, 1, 0, 4, 1}, '{0, 9, 1, 0, 3, 2, 1, 0}, '{4, 4, 1, 2, 1, 0, 2, 2}, '{6, 2, 1, 2, 2, 1, 1, 1},
    '{2, 1, 0, 2, 5, 4, 0, 2}, '{3, 1, 1, 4, 3, 3, 0, 1}, '{0, 5, 1, 0, 0, 0, 4, 6}, '{3, 1, 1, 0, 3, 2, 1, 5},
    '{2, 0, 4, 0, 4, 0, 2, 4}, '{1, 0, 1, 2, 5, 1, 3, 3}, '{0, 0, 0, 5, 1, 3, 1, 6}, '{2, 5, 0, 0, 1, 4, 0, 4},
    '{2, 0, 3, 3, 4, 2, 2, 0}, '{3, 0, 4, 3, 2, 3, 1, 0}, '{2, 0, 2, 2, 1, 2, 7, 0}, '{4, 3, 5, 0, 2, 1, 0, 1}
  };
  localparam int PLAN_6_ECO [12][8] = '{
    '{0, 0, 1, 2, 0, 5, 4, 4}, '{0, 1, 0, 3, 0, 3, 7, 2}, '{1, 1, 0, 0, 6, 0, 3, 5}, '{1, 3, 8, 0, 0, 1, 2, 1},
    '{1, 6, 5, 0, 0, 3, 0, 1}, '{3, 5, 0, 4, 3, 0, 1, 0}, '{0, 2, 3, 3, 0, 0, 2, 6}, '{7, 2, 0, 1, 5, 0, 0, 1},
    '{2, 1, 0, 5, 5, 2, 0, 1}, '{2, 0, 0, 6, 0, 0, 1, 7}, '{7, 1, 3, 1, 1, 0, 0, 3}, '{0, 0, 2, 1, 4, 6, 1, 2}
  };

  // Codes of plan row, or -1 where no plan is known
  function automatic int plan_count(int row, int bank);
    if (eco) begin
      case (LANES)
        8:       return PLAN_8_ECO[row][bank];
        6:       return PLAN_6_ECO[row][bank];
        default: return -1;
      endcase
    end
    case (LANES)
      8:       return PLAN_8[row][bank];
      7:       return PLAN_7[row][bank];
      6:       return PLAN_6[row][bank];
      default: return -1;
    endcase
  endfunction

  function automatic int plan_length();
    return (plan_count(0, 0) < 0) ? 0 : 2 * LANES;
  endfunction

  // Lane and bank pointers all return to their reset values
  function automatic int plan_phase();
    case (LANES)
      7:       return 56;
      6:       return 24;
      default: return 8;
    endcase
  endfunction

  function automatic bit plan_loaded();
    int last;
    last = model.vector_load_cycle.size() - 1;
    for (int k = 0; k < plan_length(); k++) begin
      if (model.vector_load_cycle[last - k] < 0) return 0;
    end
    return 1;
  endfunction

  function automatic logic [23:0] next_id();
    logic [23:0] id;
    id = id_base + 24'(id_next * 24'h5A3C65);
    id_next++;
    return id;
  endfunction

  function automatic logic [127:0] codes_from_banks(int bank_of [16]);
    logic [127:0] codes;
    for (int s = 15; s > 0; s--) begin
      int other;
      int keep;
      other = random_below(s + 1);
      keep = bank_of[s];
      bank_of[s] = bank_of[other];
      bank_of[other] = keep;
    end
    for (int s = 0; s < 16; s++) begin
      codes[8*s +: 8] = {random32() % 32, bank_of[s][2:0]};
    end
    return codes;
  endfunction

  function automatic logic [127:0] make_codes();
    logic [127:0] codes;
    int bank_of [16];
    int position;
    case (codes_kind)
      CODES_UNIFORM: begin
        for (int s = 0; s < 16; s++) codes[8*s +: 8] = random32() % 256;
      end
      CODES_BANKS: begin
        for (int s = 0; s < 16; s++) begin
          logic [2:0] bank;
          do bank = random32() % 8; while (!codes_banks[bank]);
          codes[8*s +: 8] = {random32() % 32, bank};
        end
      end
      CODES_TIE: begin
        int low [16];
        int sum = 0;
        foreach (low[s]) low[s] = 0;
        while (sum < codes_tie_sum) begin
          position = random_below(16);
          if (low[position] < 3) begin
            low[position]++;
            sum++;
          end
        end
        for (int s = 0; s < 16; s++) codes[8*s +: 8] = {random32() % 64, low[s][1:0]};
      end
      CODES_PLAN: begin
        position = 0;
        for (int b = 0; b < 8; b++) begin
          int count;
          count = plan_count(plan_row, b);
          for (int k = 0; k < count; k++) bank_of[position++] = b;
        end
        codes = codes_from_banks(bank_of);
        plan_row++;
      end
      CODES_ROTATE: begin
        for (int s = 0; s < 16; s++) bank_of[s] = s % 8;
        codes = codes_from_banks(bank_of);
      end
      default: begin
        for (int s = 0; s < 16; s++) codes[8*s +: 8] = {2'b11, 6'(random32() % 64)};
      end
    endcase
    return codes;
  endfunction

  // -------------------------------------------------------------------------
  // Driver: inputs change at the falling edge
  // -------------------------------------------------------------------------
  int res_ready_percent;

  // Idle input buses carry noise except in the workload, whose activity must stay realistic
  bit bus_noise;

  task automatic next_cycle();
    @(negedge core_clk);
    ctl_start = 1'b0;
    ctl_end = 1'b0;
    tbl_valid = 1'b0;
    res_ready = (random_below(100) < res_ready_percent);
    if (bus_noise) begin
      tbl_bank = random32() % 8;
      tbl_addr = random32() % 128;
      tbl_data = {random32(), random32()};
      if (vec_valid !== 1'b1) begin
        vec_codes = {random32(), random32(), random32(), random32()};
        vec_id = random32() % (1 << 24);
      end
    end
  endtask

  // The link stops one cycle ahead of the slice reset, as the registered reset copy at the top makes it
  task automatic apply_reset(int cycles);
    vec_valid = 1'b0;
    next_cycle();
    core_rst = 1'b1;
    repeat (cycles) next_cycle();
    core_rst = 1'b0;
  endtask

  task automatic start_list();
    ctl_start = 1'b1;
    next_cycle();
  endtask

  // Word order of the table build: write w = 4c + j
  task automatic write_table();
    for (int c = 0; c < 256; c++) begin
      for (int j = 0; j < 4; j++) begin
        tbl_valid = 1'b1;
        tbl_bank = c[2:0];
        tbl_addr = {j[1:0], c[7:3]};
        tbl_data = {table_entry[12 + j][c], table_entry[8 + j][c], table_entry[4 + j][c], table_entry[j][c]};
        next_cycle();
      end
    end
  endtask

  // Writes a few words again, the last one in last_bank, so that the write registers are left on that bank
  task automatic rewrite_words(int words, int last_bank);
    for (int k = 0; k < words; k++) begin
      logic [2:0] bank;
      logic [6:0] address;
      logic [7:0] code;
      logic [1:0] j;
      bank = (k == words - 1) ? 3'(last_bank) : 3'(random32() % 8);
      address = random32() % 128;
      code = {address[4:0], bank};
      j = address[6:5];
      tbl_valid = 1'b1;
      tbl_bank = bank;
      tbl_addr = address;
      tbl_data = {table_entry[12 + j][code], table_entry[8 + j][code], table_entry[4 + j][code],
                  table_entry[j][code]};
      next_cycle();
    end
  endtask

  // Offers vectors, leaving gap_percent of the free cycles empty
  task automatic send_vectors(int count, int gap_percent);
    int sent = 0;
    while (sent < count) begin
      if (vec_valid !== 1'b1 && random_below(100) >= gap_percent) begin
        vec_valid = 1'b1;
        vec_codes = make_codes();
        vec_id = next_id();
      end
      if (vec_valid === 1'b1 && vec_ready === 1'b1) begin
        sent++;
        next_cycle();
        vec_valid = 1'b0;
      end else begin
        next_cycle();
      end
    end
  endtask

  task automatic end_list(int delay);
    repeat (delay) next_cycle();
    ctl_end = 1'b1;
    next_cycle();
  endtask

  task automatic wait_idle();
    int waited = 0;
    while (query_open) begin
      next_cycle();
      waited++;
      if (waited > 4000) begin
        fail("list never finished");
        finish_bench();
      end
    end
  endtask

  task automatic wait_read();
    int waited = 0;
    while (read_index < expected_count) begin
      next_cycle();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("read-out stopped after %0d of %0d entries", read_index, expected_count));
        finish_bench();
      end
    end
  endtask

  task automatic run_list(int count, int gap_percent, int end_delay, int rewrite_bank);
    start_list();
    if (rewrite_bank >= 0) rewrite_words(3, rewrite_bank);
    send_vectors(count, gap_percent);
    end_list(end_delay);
    wait_idle();
    wait_read();
  endtask

  task automatic report_list(string name);
    real rate;
    rate = (trace_last >= trace_first && trace_first >= 0) ?
           real'(trace_grants) / real'(trace_last - trace_first + 1) : 0.0;
    $display("%s: list %0d, %0d vectors, %0d lookups, %0.3f lookups per cycle",
             name, query_number, query_vectors.size(), trace_grants, rate);
  endtask

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------
  task automatic run_workload();
    real rate;
    cycle_limit = 4 * workload_vectors + 20000;
    make_table(TABLE_QUANTIZED);
    start_list();
    write_table();
    codes_kind = CODES_UNIFORM;
    send_vectors(workload_vectors, 0);
    end_list(0);
    wait_idle();
    wait_read();
    rate = real'(trace_grants) / real'(trace_last - trace_first + 1);
    report_list("workload");
    $display("FIGURE slice_lookups_per_cycle %0.4f", rate);
    $display("FIGURE workload_scan_start_ns %0.3f", trace_first_ns);
    $display("FIGURE workload_scan_end_ns %0.3f", trace_last_ns);
  endtask

  task automatic run_back_to_back();
    cycle_limit = 20000;
    codes_kind = CODES_UNIFORM;
    for (int list = 0; list < 3; list++) begin
      start_list();
      if (list != 2) begin
        make_table(TABLE_QUANTIZED);
        write_table();
      end else begin
        rewrite_words(5, 5);
      end
      send_vectors(200, 0);
      end_list(0);
      wait_idle();
      wait_read();
      report_list("back_to_back");
    end
  endtask

  task automatic run_together();
    int rounds = 4;
    cycle_limit = 10000;
    if (plan_length() == 0) begin
      fail($sformatf("no aligned plan for %0d lanes", LANES));
      return;
    end
    make_table(TABLE_QUANTIZED);
    for (int list = 0; list < 2; list++) begin
      // With the ECO rule the bank pointers depend on past grants, so a reset brings them back
      if (list != 0) apply_reset(4);
      start_list();
      if (list == 0) write_table();
      while (!(model.idle() && model.cycle % plan_phase() == 0 && vec_ready === 1'b1)) next_cycle();
      codes_kind = CODES_PLAN;
      plan_row = 0;
      send_vectors(plan_length(), 0);
      while (!plan_loaded()) next_cycle();
      codes_kind = CODES_ROTATE;
      send_vectors(rounds * LANES, 0);
      end_list(0);
      wait_idle();
      report_list("together");
      $display("together: %0d cycles in which all %0d lanes took their last grant", all_lanes_done_cycles, LANES);
      if (all_lanes_done_cycles < rounds + 1) begin
        fail($sformatf("lanes finished together in %0d cycles, planned %0d", all_lanes_done_cycles, rounds + 1));
      end
      wait_read();
    end
  endtask

  task automatic run_skewed();
    cycle_limit = 20000;
    make_table(TABLE_QUANTIZED);
    start_list();
    write_table();
    codes_kind = CODES_BANKS;
    codes_banks = 8'b0010_0000;
    send_vectors(40, 0);
    end_list(0);
    wait_idle();
    wait_read();
    report_list("skewed, one bank");
    codes_banks = 8'b0100_0010;
    run_list(60, 0, 0, 6);
    report_list("skewed, two banks");
    codes_banks = 8'b1000_1001;
    run_list(60, 0, 0, 7);
    report_list("skewed, three banks");
  endtask

  task automatic run_small_lists();
    int sizes [7] = '{0, 1, 2, 3, 31, 32, 33};
    cycle_limit = 20000;
    res_ready_percent = 40;
    make_table(TABLE_EXTREME);
    for (int k = 0; k < 7; k++) begin
      start_list();
      if (k == 0) write_table();
      else rewrite_words(2, k);
      codes_kind = (k == 4) ? CODES_MAXIMUM : CODES_UNIFORM;
      send_vectors(sizes[k], 20);
      end_list((k == 2) ? 60 : k);
      wait_idle();
      if (k == 5) begin
        res_ready_percent = 0;
        repeat (50) next_cycle();
        res_ready_percent = 40;
      end
      wait_read();
      repeat (5) next_cycle();
    end
  endtask

  task automatic run_ties();
    cycle_limit = 20000;
    res_ready_percent = 70;
    make_table(TABLE_TIES);
    codes_kind = CODES_TIE;

    // 20 below, 30 tied across the 32nd place, 14 above
    start_list();
    write_table();
    for (int k = 0; k < 64; k++) begin
      codes_tie_sum = (k % 4 == 0) ? 24 : ((k % 2 == 1) ? 12 : 6);
      send_vectors(1, 0);
    end
    end_list(0);
    wait_idle();
    wait_read();

    // 31 below and 3 tied for the last place
    start_list();
    rewrite_words(3, 0);
    for (int k = 0; k < 34; k++) begin
      codes_tie_sum = (k % 11 == 5) ? 20 : 8;
      send_vectors(1, 0);
    end
    end_list(0);
    wait_idle();
    wait_read();

    // 40 equal distances
    codes_tie_sum = 16;
    run_list(40, 10, 0, 1);

    // 32 below and 5 just above
    start_list();
    rewrite_words(3, 2);
    for (int k = 0; k < 37; k++) begin
      codes_tie_sum = (k % 7 == 3) ? 17 : 16;
      send_vectors(1, 0);
    end
    end_list(0);
    wait_idle();
    wait_read();
  endtask

  function automatic bit slice_full();
    if (model.queue.size() == 0) return 0;
    for (int l = 0; l < LANES; l++) begin
      if (model.shadow_state[l] != SHADOW_FULL || model.lane_total(l) <= 2) return 0;
    end
    return 1;
  endfunction

  task automatic run_reset();
    cycle_limit = 20000;
    make_table(TABLE_QUANTIZED);
    codes_kind = CODES_UNIFORM;

    // One-cycle reset in the middle of a scan, with every shadow full and no lane about to reload
    start_list();
    write_table();
    send_vectors(100, 0);
    for (int k = 0; k < 300 && !slice_full(); k++) send_vectors(1, 0);
    if (!slice_full()) fail("the slice never held a vector in every lane and shadow");
    apply_reset(1);

    // New list, a transfer offered in the first cycle after the reset
    ctl_start = 1'b1;
    send_vectors(120, 0);
    end_list(0);
    wait_idle();

    // Reset in the middle of the read-out
    res_ready_percent = 100;
    while (read_index < 10) next_cycle();
    apply_reset(4);
    repeat (20) next_cycle();

    run_list(40, 0, 0, -1);
  endtask

  task automatic run_link_stalls();
    cycle_limit = 30000;
    make_table(TABLE_QUANTIZED);
    codes_kind = CODES_UNIFORM;
    res_ready_percent = 50;
    start_list();
    repeat (random_below(8)) next_cycle();
    write_table();
    repeat (random_below(8)) next_cycle();
    send_vectors(150, 40);
    end_list(random_below(10));
    wait_idle();
    wait_read();
    run_list(150, 80, random_below(10), 3);
    codes_kind = CODES_BANKS;
    codes_banks = 8'b0011_1100;
    run_list(100, 30, random_below(10), 4);
  endtask

  // -------------------------------------------------------------------------
  // Main sequence
  // -------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("vectors=%d", workload_vectors)) workload_vectors = 4096;
    eco = $test$plusargs("eco");
    dump = $test$plusargs("dump");
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    bus_noise = (test_name != "workload");

    random_state = 64'h9E37_79B9_7F4A_7C15;
    core_rst = 1'b1;
    tbl_valid = 1'b0;
    tbl_bank = '0;
    tbl_addr = '0;
    tbl_data = '0;
    vec_valid = 1'b0;
    vec_codes = '0;
    vec_id = '0;
    ctl_start = 1'b0;
    ctl_end = 1'b0;
    res_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    error_count = 0;
    bench_cycles = 0;
    cycle_limit = 1000;
    in_reset = 1;
    reset_seen = 0;
    query_open = 0;
    query_number = 0;
    start_cycle = 0;
    end_cycle = 0;
    end_seen = 0;
    idle_late_reported = 0;
    expected_count = 0;
    read_index = 0;
    lists_checked = 0;
    entries_checked = 0;
    trace_grants = 0;
    trace_first = -1;
    trace_last = -1;
    trace_first_ns = 0.0;
    trace_last_ns = 0.0;
    all_lanes_done_cycles = 0;
    overflow_reported = 0;
    res_ready_percent = 100;
    codes_kind = CODES_UNIFORM;
    codes_banks = 8'hFF;
    codes_tie_sum = 0;
    plan_row = 0;
    id_next = 0;
    model = new(LANES, eco);
    random_state = random_state ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random32());
    id_base = random32() % (1 << 24);

    @(negedge core_clk);
    apply_reset(5);

    case (test_name)
      "workload":     run_workload();
      "back_to_back": run_back_to_back();
      "together":     run_together();
      "skewed":       run_skewed();
      "small_lists":  run_small_lists();
      "ties":         run_ties();
      "reset":        run_reset();
      "link_stalls":  run_link_stalls();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (10) next_cycle();
    if (query_open) fail("a list is still open at the end");
    finish_bench();
  end

endmodule
