// ==========================================================================
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ==========================================================================
// Chain lengths and inversion counts come as plusargs from the chain trace
// of the same netlist (+chains, +length_K, +inversions_K). With SCAN_ENGINE
// defined the engine is the DUT, otherwise the slice.

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS    = 10.0;
  localparam int  CHECKED_BITS = 256;
`ifdef SCAN_ENGINE
  localparam int  CHAINS       = 20;
`else
  localparam int  CHAINS       = 4;
`endif

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------
  logic                tester_clk = 1'b0;
  logic                core_clk;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;

`ifdef SCAN_ENGINE
  logic                fabric_clk;
  logic                core_rst_n;
  logic                fabric_rst_n;
  logic                test_mode;
  logic [255:0]        code_tdata;
  logic [31:0]         code_tkeep;
  logic [23:0]         code_tuser;
  logic                code_tlast;
  logic                code_tvalid;
  wire                 code_tready;
  logic [127:0]        query_tdata;
  logic                query_tlast;
  logic                query_tvalid;
  wire                 query_tready;
  wire  [63:0]         result_tdata;
  wire                 result_tlast;
  wire                 result_tvalid;
  logic                result_tready;
  logic                ahb_hsel;
  logic [15:0]         ahb_haddr;
  logic [1:0]          ahb_htrans;
  logic                ahb_hwrite;
  logic [2:0]          ahb_hsize;
  logic [2:0]          ahb_hburst;
  logic [3:0]          ahb_hprot;
  logic                ahb_hmastlock;
  logic [31:0]         ahb_hwdata;
  logic                ahb_hready;
  wire                 ahb_hreadyout;
  wire                 ahb_hresp;
  wire  [31:0]         ahb_hrdata;

  // Both shift clocks come from one tester clock, each through a delay of
  // its own, so that fabric_clk lags core_clk by +fabric_lag_ns or leads it.
  real fabric_lag_ns = 0.0;

  initial begin
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    void'($value$plusargs("fabric_lag_ns=%f", fabric_lag_ns));
    $display("SCAN fabric_clk lags core_clk by %0.3f ns", fabric_lag_ns);
  end

  always @(tester_clk) core_clk <= #(fabric_lag_ns < 0.0 ? -fabric_lag_ns : 0.0) tester_clk;
  always @(tester_clk) fabric_clk <= #(fabric_lag_ns > 0.0 ? fabric_lag_ns : 0.0) tester_clk;

  pqs_engine dut (.*);

  initial begin
    core_rst_n    = 1'b1;
    fabric_rst_n  = 1'b1;
    test_mode     = 1'b1;
    code_tdata    = '0;
    code_tkeep    = '0;
    code_tuser    = '0;
    code_tlast    = 1'b0;
    code_tvalid   = 1'b0;
    query_tdata   = '0;
    query_tlast   = 1'b0;
    query_tvalid  = 1'b0;
    result_tready = 1'b0;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = '0;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_hburst    = '0;
    ahb_hprot     = '0;
    ahb_hmastlock = 1'b0;
    ahb_hwdata    = '0;
    ahb_hready    = 1'b1;
  end
`else
  logic                core_rst;
  logic                tbl_valid;
  logic [2:0]          tbl_bank;
  logic [6:0]          tbl_addr;
  logic [63:0]         tbl_data;
  logic                vec_valid;
  wire                 vec_ready;
  logic [127:0]        vec_codes;
  logic [23:0]         vec_id;
  logic                ctl_start;
  logic                ctl_end;
  wire                 ctl_idle;
  wire                 res_valid;
  logic                res_ready;
  wire  [19:0]         res_dist;
  wire  [23:0]         res_id;
  wire                 res_last;
  wire  [5:0]          res_count;
  wire  [7:0]          trace_valid;
  wire  [23:0]         trace_lane;

  assign core_clk = tester_clk;

  pqs_slice dut (.*);

  initial begin
    core_rst  = 1'b0;
    tbl_valid = 1'b0;
    tbl_bank  = '0;
    tbl_addr  = '0;
    tbl_data  = '0;
    vec_valid = 1'b0;
    vec_codes = '0;
    vec_id    = '0;
    ctl_start = 1'b0;
    ctl_end   = 1'b0;
    res_ready = 1'b0;
  end
`endif

  always #(PERIOD_NS / 2) tester_clk = ~tester_clk;

  // ------------------------------------------------------------------------
  // Chains from the trace
  // ------------------------------------------------------------------------
  int length     [CHAINS];
  int inversions [CHAINS];
  int longest;
  int traced_chains;

  initial begin
    if (!$value$plusargs("chains=%d", traced_chains)) $fatal(1, "no +chains from the chain trace");
    if (traced_chains != CHAINS) $fatal(1, "trace gives %0d chains, the DUT has %0d", traced_chains, CHAINS);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]))
        $fatal(1, "no +length_%0d", chain);
      if (!$value$plusargs($sformatf("inversions_%0d=%%d", chain), inversions[chain]))
        $fatal(1, "no +inversions_%0d", chain);
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------
  // Every chain gets its own random bit stream. The bit driven before edge n
  // must appear at scan_out before edge n + length, inverted once for each
  // inversion on the path. Earlier outputs still hold the unknown power-up
  // state and are not compared. Inputs change on the tester clock's falling
  // edge and outputs are strobed 1 ns before its rising edge, ahead of the
  // rising edge of both shift clocks whichever of them lags.
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int errors  [CHAINS];

  initial begin
    int seed;
    int cycles;
    logic expected;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    scan_en = 1'b1;
    scan_in = '0;
    #1;
    cycles = longest + CHECKED_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int n = 0; n < cycles; n++) pattern[chain].push_back(1'($urandom));
      checked[chain] = 0;
      errors[chain] = 0;
    end

    for (int n = 0; n < cycles; n++) begin
      @(negedge tester_clk);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][n];
      #(PERIOD_NS / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n < length[chain] || checked[chain] >= CHECKED_BITS) continue;
        expected = pattern[chain][n - length[chain]] ^ inversions[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 3)
            $display("SCAN chain %0d: cycle %0d, scan_out %b, expected %b", chain, n, scan_out[chain], expected);
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d  length %5d  inversions %5d  checked %4d  errors %4d",
               chain, length[chain], inversions[chain], checked[chain], errors[chain]);
      if (checked[chain] != CHECKED_BITS || errors[chain] != 0) begin
        $display("BENCH FAIL");
        $fatal(1, "chain %0d does not shift its pattern", chain);
      end
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
