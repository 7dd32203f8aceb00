# ==========================================================================
# pqs_slice_shift.sdc  Slice constraints, scan shift
# ==========================================================================
set core_period 10000
source constraints/pqs_slice_common.sdc

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
set_case_analysis 1 [get_ports scan_en] ;# chains shift, clock gates held open

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# The tester takes a quarter of the 10 ns shift period on each side.
set port_budget 2500

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set slice_inputs [get_ports {core_rst tbl_* vec_valid vec_codes* vec_id* ctl_start ctl_end res_ready scan_en scan_in*}]
set data_inputs  [get_ports {core_rst tbl_* vec_valid vec_codes* vec_id* ctl_start ctl_end res_ready}]
set test_inputs  [get_ports {scan_en scan_in*}]
set slice_outputs [all_outputs]

# The top's registers that drive the data inputs are clocked with the
# slice's registers (the engine's tree is balanced to them within 8 ps) and
# take at least 25 ps from clock to output at FF, so no data input changes
# sooner than 15 ps after the mean clock arrival. The test inputs come from
# the engine's ports through buffers alone and keep 0.
set input_hold 15

set_input_delay  {*}$outside -max $port_budget $slice_inputs
set_input_delay  {*}$outside -min $input_hold  $data_inputs
set_input_delay  {*}$outside -min 0            $test_inputs
set_output_delay {*}$outside -max $port_budget $slice_outputs
set_output_delay {*}$outside -min 0            $slice_outputs
