# ==========================================================================
# clock.tcl  Engine clock trees and the repair behind them
# ==========================================================================

source flow/pqs_engine/setup.tcl
flow_load_stage $build/place/place.odb $func_sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQNx1_* DFFL* DHLx* DLLx* ICG* *_ASAP7_75t_SL}

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------
# The slices' clock pins are sinks of the core tree; their own trees come
# from their timing views.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -max_skew 30
set_propagated_clock [all_clocks]

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

flow_check_rules $build/clock clock
flow_save_stage $build/clock clock
