# ==========================================================================
# pqs_slice_func.sdc  Slice constraints, functional mode
# ==========================================================================
set core_period 909
source constraints/pqs_slice_common.sdc

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en] ;# no shift in functional mode

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# Every slice port is registered at both ends, and the top's register sits
# in the spine next to the slice pins. The period is split evenly: 455 ps
# for the top's clock-to-output and spine wire, the rest for the slice.
set port_budget 455

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set slice_inputs [get_ports {core_rst tbl_* vec_valid vec_codes* vec_id* ctl_start ctl_end res_ready scan_in*}]
set data_inputs  [get_ports {core_rst tbl_* vec_valid vec_codes* vec_id* ctl_start ctl_end res_ready}]
set test_inputs  [get_ports {scan_in*}]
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
