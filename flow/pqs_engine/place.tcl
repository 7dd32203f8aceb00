# ==========================================================================
# place.tcl  Engine placement, scan stitching and placed timing
# ==========================================================================

source flow/pqs_engine/setup.tcl
flow_load_stage $build/power/power.odb $func_sdc

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQNx1_* DFFL* DHLx* DLLx* ICG* *_ASAP7_75t_SL}

# --------------------------------------------------------------------------
# First placement and scan chains
# --------------------------------------------------------------------------
set density [flow_setting PLACE_DENSITY 0.60]
global_placement -timing_driven -density $density -random_seed 1

# The fabric flops form chain 3 alone, so that no chain changes clock
# and the two shift clocks may reach the engine up to 2 ns apart.
scan_stitch {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {core_clk core_clk core_clk fabric_clk}
global_placement -incremental -density $density -random_seed 1
file mkdir $build/place
write_db $build/place/global.odb

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Every port keeps the buffer beside it, which sign-off asks for. The
# placer had already buffered query_tvalid, so no port buffer was added
# there, and setup repair then took the placer's buffer out (release_3,
# first run).
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_name $port] in {core_clk fabric_clk}} continue
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} { set_dont_touch $cell }
    }
}
set_max_fanout 48 [current_design]
repair_design {*}$::layout_options(case_ports)

# --------------------------------------------------------------------------
# Timing repair and legal placement
# --------------------------------------------------------------------------
if {[flow_setting PLACE_REPAIR_TIMING 1]} {
    repair_timing -setup -setup_margin [flow_setting PLACE_SETUP_MARGIN 0] -skip_pin_swap
}
detailed_placement
improve_placement
check_placement -verbose

flow_check_rules $build/place place
flow_save_stage $build/place place
