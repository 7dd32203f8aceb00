// ============================================================================
// pqs_engine_tb_pkg.sv  Engine testbench constants and reference arithmetic
// ============================================================================

package pqs_engine_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] ADDR_CONTROL = 16'h8000;
  localparam logic [15:0] ADDR_ERROR   = 16'h8004;
  localparam logic [15:0] ADDR_STATUS  = 16'h8008;

  localparam int ERROR_CODE_KEEP   = 0;
  localparam int ERROR_QUERY_SHORT = 1;
  localparam int ERROR_QUERY_LONG  = 2;

  localparam int STATE_IDLE  = 0;
  localparam int STATE_QUERY = 1;
  localparam int STATE_BUILD = 2;
  localparam int STATE_SCAN  = 3;
  localparam int STATE_DRAIN = 4;
  localparam int STATE_MERGE = 5;

  // --------------------------------------------------------------------------
  // AHB-Lite encodings
  // --------------------------------------------------------------------------

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam logic [2:0] HBURST_SINGLE = 3'b000;
  localparam logic [2:0] HBURST_INCR   = 3'b001;
  localparam logic [2:0] HBURST_WRAP4  = 3'b010;
  localparam logic [2:0] HBURST_INCR4  = 3'b011;

  localparam logic [2:0] HSIZE_BYTE = 3'b000;
  localparam logic [2:0] HSIZE_HALF = 3'b001;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  // --------------------------------------------------------------------------
  // Bus items
  // --------------------------------------------------------------------------

  typedef struct {
    logic        select;
    logic [1:0]  trans;
    logic [15:0] address;
    logic        write;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [31:0] wdata;
  } ahb_request_t;

  typedef struct {
    bit          done;
    bit          error;
    logic [31:0] rdata;
    int          wait_states;
    realtime     accept_time;
    realtime     end_time;
  } ahb_response_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic [23:0]  user;
    logic         last;
  } code_beat_t;

  // Expected result of one list: the distance of every vector by ID, and all
  // distances in ascending order
  class expected_list;
    string name;
    int    vectors;
    int    distance_of [int];
    int    sorted [$];

    function new(string list_name);
      name    = list_name;
      vectors = 0;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Reference arithmetic
  // --------------------------------------------------------------------------

  function automatic logic [15:0] codebook_address(int sram, int centroid, int word);
    logic [15:0] address;
    address        = '0;
    address[13:12] = sram[1:0];
    address[11:4]  = centroid[7:0];
    address[3:2]   = word[1:0];
    return address;
  endfunction

  // Squared L2 of four signed bytes, shifted and saturated to 16 bits
  function automatic int table_entry(logic [31:0] query_part, logic [31:0] centroid_part, int shift);
    int sum;
    int difference;
    sum = 0;
    for (int i = 0; i < 4; i++) begin
      difference = int'($signed(query_part[8*i +: 8])) - int'($signed(centroid_part[8*i +: 8]));
      sum += difference * difference;
    end
    sum = sum >> shift;
    if (sum > 65535) begin
      sum = 65535;
    end
    return sum;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

endpackage
