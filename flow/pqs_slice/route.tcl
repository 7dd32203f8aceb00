# ==========================================================================
# route.tcl  Slice global and detailed routing, M2 to M6
# ==========================================================================

set corners {SS FF}
source flow/pqs_slice/setup.tcl
set ::clock_tree_built 1
flow_load_stage $build/clock/clock.odb $func_sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQNx1_* DFFL* DHLx* DLLx* ICG* *_ASAP7_75t_SL}

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
file mkdir $build/route
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -congestion_report_file $build/route/congestion.rpt -verbose

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------
# Slew is repaired with 15% in hand and on the nets of case-analysis ports
# too: the routed scan enable tree came out 13% over the limit without it.
estimate_parasitics -global_routing
repair_design {*}$::layout_options(case_ports) -slew_margin 15

# The scan enable is held by case analysis in both modes, so the repair
# sees no slew on its tree. It is repaired with the case analysis lifted
# for this step alone.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap

# Hold into the banks is repaired with 14 ps in hand: on extracted wires
# the table write data into the banks came out up to 14 ps worse at FF than
# on global routes. Every other path keeps 4 ps, which covers what
# extraction takes from it.
set others [concat \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "direction == input && name != CLK"] \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == ENA"] \
    [all_outputs]]
set_false_path -hold -to $others
repair_hold [flow_setting ROUTE_BANK_HOLD_MARGIN 14]
unset_path_exceptions -hold -to $others
repair_hold [flow_setting ROUTE_HOLD_MARGIN 4]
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
