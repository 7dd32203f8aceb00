# ==========================================================================
# pqs_engine_func.sdc  Engine constraints, functional mode
# ==========================================================================
set core_period   909
set fabric_period 2000
source constraints/pqs_engine_common.sdc

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]   ;# no shift in functional mode
set_case_analysis 0 [get_ports test_mode] ;# reset synchronizers in use

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Code stream, south
set_input_delay  {*}$core_outside -max 455 [get_ports {code_tdata* code_tkeep* code_tuser* code_tlast code_tvalid}]
set_input_delay  {*}$core_outside -min 0   [get_ports {code_tdata* code_tkeep* code_tuser* code_tlast code_tvalid}]
set_output_delay {*}$core_outside -max 455 [get_ports code_tready]
set_output_delay {*}$core_outside -min 0   [get_ports code_tready]

# Query stream, south
set_input_delay  {*}$core_outside -max 365 [get_ports {query_tdata* query_tlast query_tvalid}]
set_input_delay  {*}$core_outside -min 0   [get_ports {query_tdata* query_tlast query_tvalid}]
set_output_delay {*}$core_outside -max 365 [get_ports query_tready]
set_output_delay {*}$core_outside -min 0   [get_ports query_tready]

# Result stream, north
set_input_delay  {*}$core_outside -max 410 [get_ports result_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports result_tready]
set_output_delay {*}$core_outside -max 410 [get_ports {result_tdata* result_tlast result_tvalid}]
set_output_delay {*}$core_outside -min 0   [get_ports {result_tdata* result_tlast result_tvalid}]

# AHB-Lite slave, north
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0    $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0    $ahb_outputs

# Scan chain ports carry nothing in functional mode. A third of the core
# period keeps their wires through the spine in bounds. Chain 3 holds the
# fabric flops and is timed against fabric_clk, the others against core_clk.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay  {*}$core_outside   -max 300 $core_scan_inputs
set_input_delay  {*}$core_outside   -min 0   $core_scan_inputs
set_output_delay {*}$core_outside   -max 300 $core_scan_outputs
set_output_delay {*}$core_outside   -min 0   $core_scan_outputs
set_input_delay  {*}$fabric_outside -max 300 [get_ports {scan_in[3]}]
set_input_delay  {*}$fabric_outside -min 0   [get_ports {scan_in[3]}]
set_output_delay {*}$fabric_outside -max 300 [get_ports {scan_out[3]}]
set_output_delay {*}$fabric_outside -min 0   [get_ports {scan_out[3]}]

# --------------------------------------------------------------------------
# Asynchronous reset inputs
# --------------------------------------------------------------------------
# Each reset pin is sampled by a two-flop synchronizer in its own domain, so
# the pin has no clock. The bound of one period of that domain keeps the pin
# wire short, and hold is meaningless for an asynchronous edge.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]    ;# asynchronous pin, core synchronizer
set_false_path -hold -from [get_ports core_rst_n]                       ;# asynchronous pin, core synchronizer
set_max_delay 2000 -ignore_clock_latency -from [get_ports fabric_rst_n] ;# asynchronous pin, fabric synchronizer
set_false_path -hold -from [get_ports fabric_rst_n]                     ;# asynchronous pin, fabric synchronizer

# --------------------------------------------------------------------------
# Fabric and core crossing
# --------------------------------------------------------------------------
# The clocks are asynchronous. Request, acknowledge and ready level go through
# two-flop synchronizers, and the held operation and read data are stable
# while they are read. One core period bounds every crossing wire, so that
# the handshake's latency holds, and hold between the domains is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] ;# asynchronous crossing
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] ;# asynchronous crossing
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]                    ;# asynchronous crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]                    ;# asynchronous crossing
