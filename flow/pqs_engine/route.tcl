# ==========================================================================
# route.tcl  Engine global and detailed routing, M2 to M7
# ==========================================================================

set corners {SS FF}
source flow/pqs_engine/setup.tcl
set ::clock_tree_built 1
flow_load_stage $build/clock/clock.odb $func_sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQNx1_* DFFL* DHLx* DLLx* ICG* *_ASAP7_75t_SL}

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
file mkdir $build/route
# Signals cross the slices on M7 alone, which the slices leave free.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $build/route/congestion.rpt -verbose

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------
# Slew is repaired with 30% in hand and on the nets of case-analysis ports
# too, as in the slice, whose routed scan enable tree was 13% over the limit.
# The repair also sets its own, tighter slew aims on about 2,000 nets into
# or over the slices and the codebook SRAMs. With the margin taken off
# those aims too, it put 1,419 buffers on nets whose slews of 50 to 160 ps
# lay far inside the cells' 320 ps limit. Those aims keep their own value
# here, and 148 nets took 155 buffers.
estimate_parasitics -global_routing
repair_design {*}$::layout_options(case_ports) -slew_margin 30 {*}$::layout_options(route_slew_repair)

# The scan enable and test mode are held by case analysis in both modes, so
# the repair sees no slew on their trees. They are repaired with the case
# analysis lifted for this step alone.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 {*}$::layout_options(route_slew_repair)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_pin_swap

# Hold keeps 10 ps in hand. The delay cells meet the aim closely, and the
# extracted layout read the code inputs' paths 6.6 ps worse at FF than the
# global routes did (release_3, first run: -1.6 ps).
repair_hold 10

# The reset pins' paths have a hold check in shift alone. They are repaired
# again under the shift constraints, because the clock stage repairs them
# on placement estimates. The shift constraints replace the functional ones
# here. Paths between two registers of one clock, and the data ports'
# paths, have the same hold check in both modes and were repaired above;
# repaired again here, with the shift mode's long period, they took buffers
# on paths that are critical in the functional mode.
read_sdc -mode shift $shift_sdc
set_propagated_clock [all_clocks]
set core_registers [all_registers -clock core_clk]
set fabric_registers [all_registers -clock fabric_clk]
set data_ports [lmap port [all_inputs] {
    if {[get_property $port name] in {core_clk fabric_clk core_rst_n fabric_rst_n}} continue
    set port
}]
set_false_path -hold -from $core_registers -to $core_registers
set_false_path -hold -from $fabric_registers -to $fabric_registers
set_false_path -hold -from $data_ports
set_false_path -hold -to [all_outputs]
estimate_parasitics -global_routing
repair_hold 10

global_route -start_incremental
detailed_placement
global_route -end_incremental

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
detailed_route -output_drc $build/route/drc.rpt -droute_end_iter 64 -or_seed 1
check_wiring

flow_check_rules $build/route route
flow_save_stage $build/route route
