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
# Shift clock skew
# --------------------------------------------------------------------------
# The two shift clocks reach the engine through separate chip trees and test
# clock multiplexers, so they may arrive up to 2 ns apart in either order.
# The skew is added to the uncertainty of every path between the domains.
set shift_skew 2000
set_clock_uncertainty -setup [expr {$shift_skew + 27}] -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_clock_uncertainty -setup [expr {$shift_skew + 27}] -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold  [expr {$shift_skew + 8}]  -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_clock_uncertainty -hold  [expr {$shift_skew + 8}]  -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# The tester takes a quarter of the period on each side. Chain 3 holds the
# fabric flops, so its ports are timed against fabric_clk.
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready fabric_rst_n scan_in[3]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out[3]}]
set core_inputs [get_ports {core_rst_n code_tdata* code_tkeep* code_tuser* code_tlast code_tvalid query_tdata* query_tlast query_tvalid result_tready scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_outputs [get_ports {code_tready query_tready result_tdata* result_tlast result_tvalid
    scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]

set_input_delay  {*}$core_outside   -max 2500 $core_inputs
set_input_delay  {*}$core_outside   -min 0    $core_inputs
set_output_delay {*}$core_outside   -max 2500 $core_outputs
set_output_delay {*}$core_outside   -min 0    $core_outputs
set_input_delay  {*}$fabric_outside -max 2500 $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0    $fabric_inputs
set_output_delay {*}$fabric_outside -max 2500 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0    $fabric_outputs

# --------------------------------------------------------------------------
# Fabric and core crossing
# --------------------------------------------------------------------------
# In shift every scan flop takes its scan input, so a path between the
# domains that ends at a D pin carries no data. The synchronizers' first
# stages sample the other domain as they do in func, and the codebook SRAMs
# take shift data on their inputs and are loaded again after test. These
# paths keep a bound of one shift period and no hold check. The scan inputs
# stay timed with the skew, which the chains meet because none of them
# changes clock.
set core_data_pins   [get_pins -of_objects [all_registers -clock core_clk]   -filter "lib_pin_name == D"]
set fabric_data_pins [get_pins -of_objects [all_registers -clock fabric_clk] -filter "lib_pin_name == D"]
set codebook_pins    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "lib_pin_name =~ wd_in*"]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to $core_data_pins ;# functional crossing, D unused in shift
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_data_pins ;# functional crossing, D unused in shift
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to $codebook_pins  ;# codebook write data, reloaded after test
set_false_path -hold -from [get_clocks fabric_clk] -to $core_data_pins                            ;# functional crossing, D unused in shift
set_false_path -hold -from [get_clocks core_clk] -to $fabric_data_pins                            ;# functional crossing, D unused in shift
set_false_path -hold -from [get_clocks fabric_clk] -to $codebook_pins                             ;# codebook write data, reloaded after test
