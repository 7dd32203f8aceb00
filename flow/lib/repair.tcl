# ==========================================================================
# repair.tcl  Threshold swaps on chosen endpoints
# ==========================================================================

# Gives the logic cells on every path into the pins that is within margin
# of failing the SLVT cell of the same function and drive, round by round,
# until no such path is left or a round changes nothing. Registers, clock
# gates, taps and the clock tree keep their flavour: a path holds its launch
# clock's buffers too, and an SLVT tree buffer clocks its branch early.
# Returns the cells swapped.
proc repair_drives_clock {inst} {
    if {$inst eq "NULL"} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc repair_slvt_paths {pins margin {rounds 8}} {
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set changed 0
        set ends [find_timing_paths -path_delay max -to $pins -group_path_count 400 \
            -endpoint_path_count 1 -slack_max $margin]
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set inst [$pin instance]
                set cell [get_property $inst ref_name]
                if {[regexp {^(SDF|DFF|ICG|TAP)} $cell]} continue
                if {![regsub {_ASAP7_75t_L$} $cell _ASAP7_75t_SL fast]} continue
                if {[repair_drives_clock [sta::sta_to_db_inst $inst]]} continue
                replace_cell $inst [lindex [get_lib_cells */$fast] 0]
                incr changed
            }
        }
        puts "repair: round $round, [llength $ends] paths within $margin ps, $changed cells to SLVT"
        if {!$changed} break
        incr swapped $changed
    }
    return $swapped
}

# Hold repair with the kit's delay cells, which the cell lists bar with the
# other fractional drives. One delay cell gives a hold path the time of
# three or four buffers of the smallest drive.
proc repair_hold {margin} {
    set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    if {[flow_setting HOLD_DELAY_CELLS 1]} { unset_dont_use $delay_cells }
    repair_timing -hold -hold_margin $margin
    set_dont_use $delay_cells
}
