# ==========================================================================
# reports.tcl  Timing, size and rule reports of a stage
# ==========================================================================

# Standard cells with taps, fill and decap left out
proc flow_cell_area {} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $unit / $unit}]
    }
    return $area
}

proc flow_macro_area {} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $unit / $unit}]
    }
    return $area
}

proc flow_core_area {} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    return [expr {[$core dx] * double([$core dy]) / $unit / $unit}]
}

# Standard cells by threshold flavour, taps and fill left out
proc flow_vt_counts {} {
    set counts [dict create L 0 SL 0 R 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} { dict incr counts $vt }
    }
    return $counts
}

# Figures of one stage as name value lines, and the worst paths
proc flow_report_stage {folder stage {groups {}} {parasitics placement}} {
    file mkdir $folder
    if {$parasitics eq "extracted"} {
        extract_parasitics {*}$::layout_options(extraction) -ext_model_file $::platform_dir/rcx_patterns.rules
    } else {
        estimate_parasitics -$parasitics
    }

    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    set tns   [sta::total_negative_slack -max]
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} { incr cells }
    }
    set counts [flow_vt_counts]
    set standard [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
    set cell_area [flow_cell_area]
    set macro_area [flow_macro_area]
    set core_area [flow_core_area]

    set figures [open $folder/$stage.figures w]
    puts $figures [format "%-24s %s" stage $stage]
    puts $figures [format "%-24s %.1f" setup_wns_ps [expr {min(0.0, $setup)}]]
    puts $figures [format "%-24s %.1f" setup_slack_ps $setup]
    puts $figures [format "%-24s %.1f" setup_tns_ps $tns]
    puts $figures [format "%-24s %.1f" hold_slack_ps $hold]
    puts $figures [format "%-24s %d" cells $cells]
    puts $figures [format "%-24s %d" slvt_cells [dict get $counts SL]]
    puts $figures [format "%-24s %.1f" slvt_pct [expr {100.0 * [dict get $counts SL] / max(1, $standard)}]]
    puts $figures [format "%-24s %.1f" cell_area_um2 $cell_area]
    puts $figures [format "%-24s %.1f" macro_area_um2 $macro_area]
    puts $figures [format "%-24s %.1f" core_area_um2 $core_area]
    puts $figures [format "%-24s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    foreach {name pattern} $groups {
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} { error "reports: group $name ($pattern) matches no pin" }
        set worst 1e30
        foreach pin $pins {
            set slack [get_property $pin slack_max]
            if {$slack < $worst} { set worst $slack }
        }
        puts $figures [format "%-24s %.1f" ${name}_slack_ps $worst]
    }
    close $figures

    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $folder/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $folder/$stage.hold.rpt
    foreach {name pattern} $groups {
        report_checks -path_delay max -to [get_pins $pattern] -group_path_count 10 \
            -endpoint_path_count 1 -fields {fanout} -digits 1 > $folder/$stage.$name.rpt
    }
    puts [read [open $folder/$stage.figures]]
}

# Endpoints that no constraint reaches. check_setup also lists the data pins
# that only a set_max_delay bounds (asynchronous reset pins), so a pin with a
# finite setup slack counts as constrained. Behind the tree it lists input
# ports that drive nothing too, which are no endpoints.
proc flow_unconstrained_endpoints {} {
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set open {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Warning* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
            if {$pin ne "" && [get_property $pin direction] eq "input"} continue
        }
        if {$pin ne "" && [get_property $pin slack_max] < 1e20} continue
        lappend open $name
    }
    return $open
}

# Rules that stop the flow: unconstrained endpoints (once the chains are
# stitched), unplaced or overlapping macros, and supply pins off the grid
proc flow_check_rules {folder stage {endpoints 1}} {
    file mkdir $folder
    set failures {}

    if {$endpoints} {
        set unconstrained [flow_unconstrained_endpoints]
        set file [open $folder/$stage.unconstrained w]
        puts $file [join $unconstrained "\n"]
        close $file
        if {[llength $unconstrained]} {
            lappend failures "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
        }
    }

    set block [ord::get_db_block]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            lappend failures "macro [$inst getName] is not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend failures "macro [$inst getName] lies outside the die"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend failures "macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }

    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {[llength [$net getSWires]] == 0} {
            lappend failures "supply net [$net getName] has no grid"
        } elseif {[catch {check_power_grid -net [$net getName] -error_file $folder/$stage.[$net getName].grid} message]} {
            lappend failures "supply net [$net getName]: $message"
        }
    }

    set report [open $folder/$stage.rules w]
    foreach failure $failures { puts $report $failure }
    close $report
    if {[llength $failures]} {
        foreach failure [lrange $failures 0 19] { puts "rules: $failure" }
        error "rules: [llength $failures] failures at $stage"
    }
    puts "rules: $stage clean"
}
