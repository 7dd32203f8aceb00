// ===========================================================================
// pqs_slice_tb_model.sv  Cycle model of the scan slice
// ===========================================================================

package pqs_slice_tb_model;

  typedef enum int {SHADOW_FREE, SHADOW_FULL, SHADOW_LOADING} shadow_state_t;

  localparam int BANKS       = 8;
  localparam int MAX_LANES   = 8;
  localparam int QUEUE_DEPTH = 4;

  class slice_model;

    int  lanes;
    bit  eco;
    int  cycle;

    // -----------------------------------------------------------------------
    // Table and vectors
    // -----------------------------------------------------------------------
    logic [63:0] table_word [BANKS][128];

    logic [127:0] vector_codes [$];
    logic [23:0]  vector_id [$];
    int           vector_distance [$];
    int           vector_load_cycle [$];
    int           vector_finish_cycle [$];

    // -----------------------------------------------------------------------
    // Intake, shadows and lanes
    // -----------------------------------------------------------------------
    bit            link_valid;
    int            link_vector;
    int            queue [$];
    shadow_state_t shadow_state [MAX_LANES];
    int            shadow_vector [MAX_LANES];
    bit            lane_active [MAX_LANES];
    int            lane_vector [MAX_LANES];
    int            lane_count [MAX_LANES][BANKS];

    // -----------------------------------------------------------------------
    // Pointers and the last cycle's grants
    // -----------------------------------------------------------------------
    int lane_pointer [MAX_LANES];
    int bank_pointer [BANKS];
    int bank_grant [BANKS];
    int lane_grant [MAX_LANES];
    int completions;

    // -----------------------------------------------------------------------
    // Statistics and faults
    // -----------------------------------------------------------------------
    int grant_total;
    int first_grant_cycle;
    int last_grant_cycle;
    int queue_peak;
    int overflow_count;

    function new(int lanes_value, bit eco_value);
      lanes = lanes_value;
      eco = eco_value;
      for (int b = 0; b < BANKS; b++) begin
        for (int a = 0; a < 128; a++) begin
          table_word[b][a] = '0;
        end
      end
      overflow_count = 0;
      queue_peak = 0;
      reset();
    endfunction

    // Reset leaves the table alone, because the SRAM contents are not reset
    function void reset();
      cycle = 0;
      link_valid = 0;
      link_vector = -1;
      queue.delete();
      for (int l = 0; l < MAX_LANES; l++) begin
        shadow_state[l] = SHADOW_FREE;
        shadow_vector[l] = -1;
        lane_active[l] = 0;
        lane_vector[l] = -1;
        lane_pointer[l] = l % BANKS;
        lane_grant[l] = -1;
        for (int b = 0; b < BANKS; b++) begin
          lane_count[l][b] = 0;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        bank_pointer[b] = b % lanes;
        bank_grant[b] = -1;
      end
      completions = 0;
      clear_statistics();
    endfunction

    function void clear_statistics();
      grant_total = 0;
      first_grant_cycle = -1;
      last_grant_cycle = -1;
    endfunction

    function void write_table(logic [2:0] bank, logic [6:0] address, logic [63:0] data);
      table_word[bank][address] = data;
    endfunction

    // Entry (s, c) lies in bank c[2:0], word {s[1:0], c[7:3]}, slot s[3:2]
    function int entry(int subspace, logic [7:0] code);
      logic [63:0] word;
      logic [1:0]  slot;
      word = table_word[code[2:0]][{subspace[1:0], code[7:3]}];
      slot = subspace[3:2];
      return int'(word[16*slot +: 16]);
    endfunction

    function int distance(logic [127:0] codes);
      int sum = 0;
      for (int s = 0; s < 16; s++) begin
        sum += entry(s, codes[8*s +: 8]);
      end
      return sum;
    endfunction

    function int add_vector(logic [127:0] codes, logic [23:0] id);
      vector_codes.push_back(codes);
      vector_id.push_back(id);
      vector_distance.push_back(distance(codes));
      vector_load_cycle.push_back(-1);
      vector_finish_cycle.push_back(-1);
      return vector_codes.size() - 1;
    endfunction

    function int lane_total(int lane);
      int total = 0;
      for (int b = 0; b < BANKS; b++) begin
        total += lane_count[lane][b];
      end
      return total;
    endfunction

    function bit idle();
      if (link_valid || queue.size() != 0) begin
        return 0;
      end
      for (int l = 0; l < lanes; l++) begin
        if (lane_active[l] || shadow_state[l] != SHADOW_FREE) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // -----------------------------------------------------------------------
    // Allocator, two iterations
    // -----------------------------------------------------------------------
    function void allocate();
      int pick [MAX_LANES];
      bit granted_before [BANKS];

      for (int b = 0; b < BANKS; b++) begin
        bank_grant[b] = -1;
      end
      for (int l = 0; l < MAX_LANES; l++) begin
        lane_grant[l] = -1;
      end

      for (int iteration = 0; iteration < 2; iteration++) begin
        for (int b = 0; b < BANKS; b++) begin
          granted_before[b] = (bank_grant[b] >= 0);
        end

        // Lane picks
        for (int l = 0; l < lanes; l++) begin
          pick[l] = -1;
          if (lane_active[l] && lane_grant[l] < 0) begin
            for (int k = 0; k < BANKS; k++) begin
              int b;
              b = (lane_pointer[l] + k) % BANKS;
              if (lane_count[l][b] > 0 && !granted_before[b]) begin
                pick[l] = b;
                break;
              end
            end
          end
        end

        // Bank grants
        for (int b = 0; b < BANKS; b++) begin
          if (!granted_before[b]) begin
            for (int k = 0; k < lanes; k++) begin
              int l;
              l = (bank_pointer[b] + k) % lanes;
              if (pick[l] == b) begin
                bank_grant[b] = l;
                lane_grant[l] = b;
                break;
              end
            end
          end
        end
      end
    endfunction

    // -----------------------------------------------------------------------
    // One cycle: transfer is the vector taken on the link in this cycle
    // -----------------------------------------------------------------------
    function void step(bit transfer, int transfer_vector);
      int  total [MAX_LANES];
      bit  load [MAX_LANES];
      int  move;

      allocate();

      for (int l = 0; l < lanes; l++) begin
        total[l] = lane_total(l);
        load[l] = (shadow_state[l] == SHADOW_FULL) &&
                  (!lane_active[l] || (total[l] == 1 && lane_grant[l] >= 0));
      end

      move = -1;
      if (queue.size() != 0) begin
        for (int l = 0; l < lanes; l++) begin
          if (shadow_state[l] == SHADOW_FREE) begin
            move = l;
            break;
          end
        end
      end

      // Lane counts, completion and count load
      completions = 0;
      for (int l = 0; l < lanes; l++) begin
        if (lane_grant[l] >= 0) begin
          lane_count[l][lane_grant[l]]--;
          grant_total++;
          if (first_grant_cycle < 0) begin
            first_grant_cycle = cycle;
          end
          last_grant_cycle = cycle;
          if (total[l] == 1) begin
            vector_finish_cycle[lane_vector[l]] = cycle;
            lane_active[l] = 0;
            completions++;
          end
        end
        if (load[l]) begin
          logic [127:0] codes;
          codes = vector_codes[shadow_vector[l]];
          for (int b = 0; b < BANKS; b++) begin
            lane_count[l][b] = 0;
          end
          for (int s = 0; s < 16; s++) begin
            lane_count[l][codes[8*s +: 3]]++;
          end
          lane_active[l] = 1;
          lane_vector[l] = shadow_vector[l];
          vector_load_cycle[shadow_vector[l]] = cycle;
        end
      end

      // Shadows
      for (int l = 0; l < lanes; l++) begin
        if (shadow_state[l] == SHADOW_LOADING) begin
          shadow_state[l] = SHADOW_FREE;
        end else if (load[l]) begin
          shadow_state[l] = SHADOW_LOADING;
        end
      end
      if (move >= 0) begin
        shadow_vector[move] = queue.pop_front();
        shadow_state[move] = SHADOW_FULL;
      end

      // Queue write one cycle after the transfer
      if (link_valid) begin
        queue.push_back(link_vector);
      end
      link_valid = transfer;
      link_vector = transfer ? transfer_vector : -1;
      if (queue.size() > queue_peak) begin
        queue_peak = queue.size();
      end
      if (queue.size() > QUEUE_DEPTH) begin
        overflow_count++;
      end

      // Pointers
      for (int l = 0; l < MAX_LANES; l++) begin
        lane_pointer[l] = (lane_pointer[l] + 1) % BANKS;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (!eco) begin
          bank_pointer[b] = (bank_pointer[b] + 1) % lanes;
        end else if (bank_grant[b] >= 0) begin
          bank_pointer[b] = (bank_grant[b] + 1) % lanes;
        end
      end

      cycle++;
    endfunction

  endclass

endpackage
