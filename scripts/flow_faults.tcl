# ==========================================================================
# flow_faults.tcl  Damaged inputs for the flow's own rules
# ==========================================================================
# FAULT names the damage: "rules" checks the floorplan database, whose scan
# inputs are still open and whose supplies have no grid; "macro" moves one
# bank onto another in the placed database; "sdc" adds a port delay on a
# port that does not exist. Each must make the flow fail.

source flow/pqs_slice/setup.tcl
set fault [flow_setting FAULT rules]

if {$fault eq "rules"} {
    flow_load_stage $build/floorplan/floorplan.odb $func_sdc
    flow_check_rules $build/faults rules
} elseif {$fault eq "macro"} {
    flow_load_stage $build/place/place.odb $func_sdc
    lassign [macro_instances $bank_ram] first second
    $first setPlacementStatus PLACED
    $first setLocation {*}[$second getLocation]
    flow_check_rules $build/faults macro
} else {
    flow_load_stage $build/place/place.odb $func_sdc
    set_input_delay 100 -clock core_clk [get_ports table_valid]
}
