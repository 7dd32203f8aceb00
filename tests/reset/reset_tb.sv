// ==========================================================================
// reset_tb.sv  Four-state reset check of the control outputs
// ==========================================================================
// Every register starts unknown. With RESET_ENGINE defined the engine is the
// DUT, otherwise the slice, whose only reset counts as the core's.

`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_NS      = 0.909;
  localparam real FABRIC_NS    = 2.0;
  localparam int  RESET_CYCLES = 6;
  localparam int  RUN_CYCLES   = 400;

  // The internal reset asserts at the second rising edge after the pin, and
  // the registers behind it take their reset value at the next edge.
  localparam int  SETTLE_EDGES = 4;

  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_armed   = 1'b0;
  logic fabric_armed = 1'b0;
  string test;
  int errors = 0;
  int checks = 0;

  always #(CORE_NS / 2) core_clk = ~core_clk;

  // ------------------------------------------------------------------------
  // DUT and its control outputs
  // ------------------------------------------------------------------------
`ifdef RESET_ENGINE
  logic                core_rst_n;
  logic                fabric_rst_n;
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
  wire                 ahb_hready;
  wire                 ahb_hreadyout;
  wire                 ahb_hresp;
  wire  [31:0]         ahb_hrdata;
  logic                scan_en;
  logic                test_mode;
  logic [19:0]         scan_in;
  wire  [19:0]         scan_out;

  // A single slave on the bus sees its own HREADYOUT as HREADY.
  assign ahb_hready = ahb_hreadyout;

  pqs_engine dut (.*);

  wire [3:0] core_controls   = {code_tready, query_tready, result_tvalid, result_tlast};
  wire [1:0] fabric_controls = {ahb_hreadyout, ahb_hresp};
  localparam string CORE_NAMES   = "code_tready query_tready result_tvalid result_tlast";
  localparam string FABRIC_NAMES = "ahb_hreadyout ahb_hresp";

  always #(FABRIC_NS / 2 + 0.137) fabric_clk = ~fabric_clk;

  // Idle streams with unknown data, and back-to-back STATUS reads, which
  // cross to the core, on the bus
  initial begin
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 'x;
    code_tdata    = 'x;
    code_tkeep    = 'x;
    code_tuser    = 'x;
    code_tlast    = 'x;
    code_tvalid   = 1'b0;
    query_tdata   = 'x;
    query_tlast   = 'x;
    query_tvalid  = 1'b0;
    result_tready = 1'b1;
    ahb_hsel      = 1'b1;
    ahb_haddr     = 16'h8008;
    ahb_htrans    = 2'b10;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_hburst    = 3'd0;
    ahb_hprot     = 4'd0;
    ahb_hmastlock = 1'b0;
    ahb_hwdata    = 'x;
  end

  task automatic pulse_core(int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric(int cycles);
    fabric_rst_n = 1'b0;
    repeat (cycles) @(posedge fabric_clk);
    fabric_rst_n = 1'b1;
  endtask

  task automatic run;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      begin
        repeat (SETTLE_EDGES) @(posedge core_clk);
        core_armed = 1'b1;
      end
      begin
        repeat (SETTLE_EDGES) @(posedge fabric_clk);
        fabric_armed = 1'b1;
      end
      begin
        repeat (RESET_CYCLES * 3) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
    repeat (RUN_CYCLES / 2) @(posedge core_clk);
    case (test)
      "core_alone":   pulse_core(RESET_CYCLES);
      "fabric_alone": pulse_fabric(RESET_CYCLES);
      default: ;
    endcase
    repeat (RUN_CYCLES / 2) @(posedge core_clk);
  endtask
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
  logic                scan_en;
  logic [3:0]          scan_in;
  wire  [3:0]          scan_out;

  pqs_slice dut (.*);

  wire [11:0] core_controls   = {vec_ready, ctl_idle, res_valid, res_last, trace_valid};
  wire [1:0]  fabric_controls = '0;
  localparam string CORE_NAMES   = "vec_ready ctl_idle res_valid res_last trace_valid[7:0]";
  localparam string FABRIC_NAMES = "";

  initial begin
    scan_en   = 1'b0;
    scan_in   = 'x;
    tbl_valid = 1'b0;
    tbl_bank  = 'x;
    tbl_addr  = 'x;
    tbl_data  = 'x;
    vec_valid = 1'b0;
    vec_codes = 'x;
    vec_id    = 'x;
    ctl_start = 1'b0;
    ctl_end   = 1'b0;
    res_ready = 1'b1;
  end

  // The slice takes a registered, synchronous reset from the top, so its
  // registers settle one edge after it asserts.
  task automatic run;
    core_rst = 1'b1;
    repeat (SETTLE_EDGES - 2) @(posedge core_clk);
    core_armed = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst = 1'b0;
    repeat (RUN_CYCLES / 2) @(posedge core_clk);
    if (test == "core_alone") begin
      core_rst = 1'b1;
      repeat (RESET_CYCLES) @(posedge core_clk);
      core_rst = 1'b0;
    end
    repeat (RUN_CYCLES / 2) @(posedge core_clk);
  endtask
`endif

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  // Sampled at the falling edge, away from the clock edges of both domains

  always @(negedge core_clk) begin
    if (core_armed) begin
      checks++;
      if ($isunknown(core_controls)) begin
        errors++;
        if (errors <= 5) $display("RESET %0.3f ns: core controls {%s} = %b", $realtime, CORE_NAMES, core_controls);
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_armed) begin
      checks++;
      if ($isunknown(fabric_controls)) begin
        errors++;
        if (errors <= 5) $display("RESET %0.3f ns: fabric controls {%s} = %b", $realtime, FABRIC_NAMES, fabric_controls);
      end
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "power_up";
`ifdef RESET_ENGINE
    if (!(test inside {"power_up", "core_alone", "fabric_alone"})) $fatal(1, "unknown test %s", test);
`else
    if (!(test inside {"power_up", "core_alone"})) $fatal(1, "unknown test %s for the slice", test);
`endif
    run();
    $display("RESET %s: %0d samples, %0d with an unknown control output", test, checks, errors);
    if (errors != 0 || checks == 0) begin
      $display("BENCH FAIL");
      $fatal(1, "control outputs unknown after reset");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
