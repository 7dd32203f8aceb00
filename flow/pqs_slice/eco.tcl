# ==========================================================================
# eco.tcl  Bank pointer ECO on the routed slice
# ==========================================================================

set corners {SS FF}
source flow/pqs_slice/setup.tcl
set ::clock_tree_built 1
set base_odb [flow_setting ECO_BASE build/pqs_slice/final/final.odb]
flow_load_stage $base_odb $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

# The patch: new nets, new cells with their pin connections, and the D pins
# that take the new next state
source [flow_setting ECO_PLAN $build/plan/plan.tcl]

set pointers [get_cells -quiet u_allocator.loop_bank_pointer*]
if {[llength $pointers] != 64} {
    error "eco: [llength $pointers] bank pointer registers found, 64 expected"
}
if {[llength $eco_connections] != 64} {
    error "eco: the plan reconnects [llength $eco_connections] D pins, 64 expected"
}

set macros_before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros_before [$inst getName] [$inst getLocation] [$inst getOrient] }
}

# --------------------------------------------------------------------------
# Routing setup
# --------------------------------------------------------------------------
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental

# --------------------------------------------------------------------------
# New logic
# --------------------------------------------------------------------------
proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    odb::dbNet_create $block $name
}

set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        if {$net_name eq ""} continue
        [$inst findITerm $pin] connect [eco_net $net_name]
    }
    lappend new_cells $inst
}

# Touched nets lose their wires and are routed again.
set touched {}
foreach name [concat $eco_base_nets $eco_nets] { dict set touched $name 1 }

# --------------------------------------------------------------------------
# D pins
# --------------------------------------------------------------------------
set old_nets {}
foreach connection $eco_connections {
    lassign $connection inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![string match {u_allocator.loop_bank_pointer\[*} $inst_name]} {
        error "eco: $inst_name is no bank pointer register"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $net_name]
    if {$old ne "NULL"} {
        lappend old_nets [$old getName]
        dict set touched [$old getName] 1
    }
}

# --------------------------------------------------------------------------
# Dead logic
# --------------------------------------------------------------------------
# A gate goes once none of its outputs has a load left, and its inputs are
# looked at in turn. Registers, clock gates, macros and taps stay.
proc eco_has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set removed {}
set work $old_nets
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [eco_has_loads $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1} continue
    set inst [lindex $drivers 0]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|TIE)} [$master getName]]} continue
    set live 0
    set inputs {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && $pin_net ne $net && [eco_has_loads $pin_net]} { set live 1 }
        if {[$iterm isInputSignal]} { lappend inputs $pin_net }
    }
    if {$live} continue
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
        dict set touched [$input getName] 1
        lappend work [$input getName]
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $new_cells] cells added, [llength $removed] dead cells removed"

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
# Each new cell starts at the centre of the placed cells that it connects
# to, which are the allocator's grant logic and the pointer registers.
# Nets with many pins (the reset tree) would pull it across the slice and
# are left out.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_cells {
        if {[$inst isPlaced] && $pass == 0} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] > 12} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
                lassign [$other_inst getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} { error "eco: [$inst getName] has no placed neighbour" }
}

# An input whose net has equals in the base (the reset tree's leaves and
# buffered copies) takes the one whose driver is nearest, with every load
# already on it counted as 1 um, so that no single leaf takes every new load.
set unit [$block getDbUnitsPerMicron]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        if {![dict exists $eco_alternatives [$net getName]]} continue
        set best $net
        set best_cost 1e30
        foreach name [dict get $eco_alternatives [$net getName]] {
            set candidate [$block findNet $name]
            if {$candidate eq "NULL"} continue
            set loads 0
            set driver ""
            foreach other [$candidate getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] } else { incr loads }
            }
            if {$driver eq ""} continue
            lassign [$driver getLocation] driver_x driver_y
            set cost [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($unit) + $loads}]
            if {$cost < $best_cost} {
                set best $candidate
                set best_cost $cost
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            dict set touched [$best getName] 1
        }
    }
}

# Fill is taken out only around the new cells, so that the rest of the
# slice keeps its cells and fill as they are.
set window_x [expr {4 * $row_height}]
set window_y [expr {2 * $row_height}]
set windows {}
foreach cell $new_cells {
    lassign [$cell getLocation] x y
    lappend windows [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] fill_x fill_y
    foreach {x_low y_low x_high y_high} $windows {
        if {$fill_x > $x_low && $fill_x < $x_high && $fill_y > $y_low && $fill_y < $y_high} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
puts "eco: $fill_removed fill cells taken out"

# Only the new cells may move in legalization.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach {name location orient} $macros_before {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        error "eco: macro $name moved"
    }
}

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $build/final/drc.rpt -droute_end_iter 64 -or_seed 1
check_wiring
check_antennas

# --------------------------------------------------------------------------
# Threshold swaps
# --------------------------------------------------------------------------
# The pointers now close the allocation loop, on registers whose clock
# arrives up to 50 ps before the lanes'. Logic cells on every path within
# the margin take the SLVT cell of the same footprint, which keeps their
# wires. Registers and the clock tree, with the delay buffers behind the
# shadows' gates, keep their cells.
extract_parasitics {*}$::layout_options(extraction) -ext_model_file $::platform_dir/rcx_patterns.rules
set margin [flow_setting ECO_SETUP_MARGIN 25]
set swapped {}
for {set round 0} {$round < 20} {incr round} {
    set changed 0
    set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set inst [$pin instance]
            set cell [get_property $inst ref_name]
            if {[regexp {^(SDF|DFF|ICG|TAP)} $cell] || [regexp {^clk|_late} [get_full_name $inst]]} continue
            if {![regsub {_ASAP7_75t_L$} $cell _ASAP7_75t_SL fast]} continue
            replace_cell $inst [lindex [get_lib_cells */$fast] 0]
            dict set swapped [get_full_name $inst] 1
            incr changed
        }
    }
    puts "eco: round $round, [llength $ends] paths within $margin ps, $changed cells to SLVT"
    if {!$changed} break
}

# --------------------------------------------------------------------------
# Fill and save
# --------------------------------------------------------------------------
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set summary [open $build/final/eco.figures w]
puts $summary [format "%-24s %d" eco_cells_added [llength $new_cells]]
puts $summary [format "%-24s %d" eco_cells_removed [llength $removed]]
puts $summary [format "%-24s %d" eco_pins_reconnected [llength $eco_connections]]
puts $summary [format "%-24s %d" eco_base_nets_used [llength $eco_base_nets]]
puts $summary [format "%-24s %d" eco_nets_rerouted $rerouted]
puts $summary [format "%-24s %d" eco_fill_replaced $fill_removed]
puts $summary [format "%-24s %d" eco_cells_to_slvt [dict size $swapped]]
close $summary

flow_check_rules $build/final final
flow_save_stage $build/final final
