# ==========================================================================
# pqs_engine_shift.sdc  Engine constraints, scan shift
# ==========================================================================
set core_period   10000
set fabric_period 10000
source constraints/pqs_engine_common.sdc

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
set_case_analysis 1 [get_ports scan_en]   ;# chains shift, clock gates held open
set_case_analysis 1 [get_ports test_mode] ;# reset pins bypass the synchronizers

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# The tester drives both clocks in phase from one source, so the domains are
# timed together in shift, and it takes a quarter of the period on each side.
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready fabric_rst_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set core_inputs [get_ports {core_rst_n code_tdata* code_tkeep* code_tuser* code_tlast code_tvalid query_tdata* query_tlast query_tvalid result_tready scan_en test_mode scan_in*}]
set core_outputs [get_ports {code_tready query_tready result_tdata* result_tlast result_tvalid scan_out*}]

set_input_delay  {*}$core_outside   -max 2500 $core_inputs
set_input_delay  {*}$core_outside   -min 0    $core_inputs
set_output_delay {*}$core_outside   -max 2500 $core_outputs
set_output_delay {*}$core_outside   -min 0    $core_outputs
set_input_delay  {*}$fabric_outside -max 2500 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0    $ahb_inputs
set_output_delay {*}$fabric_outside -max 2500 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0    $ahb_outputs
