# ==========================================================================
# place.tcl  Slice placement, scan stitching and placed timing
# ==========================================================================

source flow/pqs_slice/setup.tcl
flow_load_stage $build/power/power.odb $func_sdc

# Same cells as synthesis; LVT for buffers and repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQNx1_* DFFL* DHLx* DLLx* ICG* *_ASAP7_75t_SL}

# --------------------------------------------------------------------------
# First placement and scan chains
# --------------------------------------------------------------------------
set density [flow_setting PLACE_DENSITY 0.66]

# The placer's own buffers and sizes are dropped: the repair below aims at
# 40 ps on the allocation loop and rebuilt them, removing about 700 of its
# buffers and adding its own, which left about 550 more cells than a repair
# from the plain netlist.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density -random_seed 1

scan_stitch {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {core_clk core_clk core_clk core_clk}
global_placement -incremental -density $density -random_seed 1
file mkdir $build/place
write_db $build/place/global.odb

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------
# Ports get buffers, and scan_en (held by case analysis) its buffer tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs
# A fanout of 24 split 429 nets with one buffer each; 48 splits 31 and
# leaves the rest to slew, capacitance and setup repair.
set_max_fanout 48 [current_design]
repair_design {*}$::layout_options(case_ports)

# --------------------------------------------------------------------------
# Timing repair and legal placement
# --------------------------------------------------------------------------
# Repair aims at 40 ps of setup slack: the ECO needs that on every grant
# after routing, and the clock tree and routed wires took 25 to 30 ps of it.
if {[flow_setting PLACE_REPAIR_TIMING 1]} {
    repair_timing -setup -setup_margin [flow_setting PLACE_SETUP_MARGIN 40] -skip_pin_swap
}
detailed_placement
improve_placement
check_placement -verbose

flow_check_rules $build/place place
flow_save_stage $build/place place
