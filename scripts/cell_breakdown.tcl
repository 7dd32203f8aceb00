# ==========================================================================
# cell_breakdown.tcl  Cells added after synthesis, by kind and stage
# ==========================================================================

set level  [expr {[info exists ::env(BREAKDOWN_LEVEL)] ? $::env(BREAKDOWN_LEVEL) : "pqs_slice"}]
set mode   [expr {[info exists ::env(BREAKDOWN_MODE)] ? $::env(BREAKDOWN_MODE) : "func"}]
set corners {SS FF}
source flow/$level/setup.tcl
set source_build [flow_setting BREAKDOWN_BUILD $build]
set out [flow_setting BREAKDOWN_OUT build/trial_cells/$level]
set stages [flow_setting BREAKDOWN_STAGES {place clock route final}]
set last [lindex $stages end]
file mkdir $out

# --------------------------------------------------------------------------
# Instance names of each netlist
# --------------------------------------------------------------------------
proc netlist_instances {file} {
    set names [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(\S+)\s+\\?(\S+)\s*\(} $line -> master name] && $master ni {module input output wire}} {
            dict set names $name $master
        }
    }
    close $handle
    return $names
}

set synthesized [netlist_instances $source_build/synth/$design.v]
foreach stage $stages {
    set present($stage) [netlist_instances $source_build/$stage/$stage.v]
}

# --------------------------------------------------------------------------
# Final database and timing
# --------------------------------------------------------------------------
set ::clock_tree_built 1
flow_load_stage $source_build/$last/$last.odb [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
set_propagated_clock [all_clocks]
if {$last in {route final}} {
    extract_parasitics {*}$::layout_options(extraction) -ext_model_file $::platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------------------
# Buffers and inverters reached from scan_en through buffers and inverters
set scan_tree [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        if {[dict exists $scan_tree [$inst getName]]} continue
        dict set scan_tree [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}

# --------------------------------------------------------------------------
# Kind of each added cell
# --------------------------------------------------------------------------
# A register cloned by setup repair takes its original's name and a number.
proc cell_kind {name master scan_tree synthesized} {
    if {[regexp {^hold\d+$} $name]} { return hold }
    if {[regexp {^(clkbuf_|clkload|clkinv|cts_)|_clock_leaf$|_(port|blocks_feed|tree_delay)\d*$} $name]} { return clock_tree }
    if {[regexp {^(input|output)\d+$} $name]} { return port_buffer }
    if {[dict exists $scan_tree $name]} { return scan_enable }
    if {[regexp {^(rebuffer|split|clone)\d+$|_clone\d*$} $name]} { return setup_repair }
    if {[regexp {^(.*)_\d+$} $name -> original] && [dict exists $synthesized $original]} { return setup_repair }
    if {[regexp {^(fanout|load_slew|max_cap|max_length|wire)\d+$} $name]} { return electrical }
    return other
}

set kinds {clock_tree port_buffer hold setup_repair electrical scan_enable other}
foreach kind $kinds {
    foreach stage $stages { set count($kind,$stage) 0 }
}
# The database escapes brackets in names, the netlists do not.
set added {}
set unknown {}
set final_cells 0
set placed [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    dict set placed $name 1
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr final_cells
    if {[dict exists $synthesized $name]} continue
    set kind [cell_kind $name $master $scan_tree $synthesized]
    set first $last
    foreach stage $stages {
        if {[dict exists $present($stage) $name]} { set first $stage; break }
    }
    incr count($kind,$first)
    set stage_of($name) $first
    lappend added [list $name $master $kind $first]
    if {$kind eq "other"} { lappend unknown $name }
}

set synthesized_cells 0
set removed 0
dict for {name master} $synthesized {
    if {[regexp {^(TAPCELL|FILLER|DECAP|fakeram|pqs_slice)} $master]} continue
    incr synthesized_cells
    if {![dict exists $placed $name]} { incr removed }
}

# --------------------------------------------------------------------------
# Hold chains and the endpoints that they serve
# --------------------------------------------------------------------------
proc hold_buffer {inst} { regexp {^hold\d+$} [$inst getName] }

proc sink_class {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match fakeram* $master]} {
        switch -glob -- $pin {
            addr_in*   { return sram_address }
            ce_in - we_in { return sram_enable }
            wd_in*     { return sram_write_data }
            w_mask_in* { return sram_write_mask }
            default    { return sram_other }
        }
    }
    if {[[$inst getMaster] isBlock]} { return block_input }
    if {[regexp {^SDF} $master] && $pin eq "SI"} { return scan_input }
    if {[regexp {^SDF} $master] && $pin eq "SE"} { return scan_enable }
    if {[regexp {^(SDF|DFF)} $master] && $pin eq "D"} { return register_d }
    if {[regexp {^DFF} $master]} { return register_other }
    if {[regexp {^ICG} $master]} { return clock_gate_enable }
    return logic
}

set chains {}
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} continue
    set input [[$inst findITerm A] getNet]
    set head 1
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [hold_buffer [$iterm getInst]]} { set head 0 }
    }
    if {!$head} continue

    set buffers 0
    set sinks {}
    set staged {}
    set pending [list $inst]
    while {[llength $pending]} {
        set buffer [lindex $pending 0]
        set pending [lrange $pending 1 end]
        incr buffers
        lappend staged $stage_of([$buffer getName])
        set net [[$buffer findITerm Y] getNet]
        if {[llength [$net getBTerms]]} { lappend sinks output_port }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[hold_buffer [$iterm getInst]]} {
                lappend pending [$iterm getInst]
            } else {
                lappend sinks [sink_class $iterm]
            }
        }
    }
    set sinks [lsort -unique $sinks]
    set class [expr {[llength $sinks] == 1 ? [lindex $sinks 0] : "mixed ([join $sinks +])"}]
    lappend chains [list $class $buffers [$inst getName] $staged]
}

# Worst hold slack through the chain heads of a class, at one corner
proc class_slack {heads scene} {
    set pins {}
    foreach head $heads { lappend pins [get_pins $head/Y] }
    set ends [find_timing_paths -path_delay min -through $pins -scenes $scene \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return "-" }
    return [format %.1f [get_property [lindex $ends 0] slack]]
}

# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------
set report [open $out/breakdown_$mode.txt w]
puts $report "level $level, databases $source_build, mode $mode"
puts $report [format "synthesized cells %d, of which %d removed; %s cells %d (fill, tap, decap excluded)" \
    $synthesized_cells $removed $last $final_cells]
puts $report ""
puts $report [format "%-14s %s %8s" kind [join [lmap stage $stages {format %8s $stage}] " "] total]
set column_totals [lrepeat [llength $stages] 0]
set grand 0
foreach kind $kinds {
    set row 0
    set cells {}
    foreach stage $stages {
        lappend cells [format %8d $count($kind,$stage)]
        incr row $count($kind,$stage)
    }
    incr grand $row
    puts $report [format "%-14s %s %8d" $kind [join $cells " "] $row]
}
set totals {}
foreach stage $stages {
    set sum 0
    foreach kind $kinds { incr sum $count($kind,$stage) }
    lappend totals [format %8d $sum]
}
puts $report [format "%-14s %s %8d" added [join $totals " "] $grand]
puts $report ""

set by_class [dict create]
foreach chain $chains {
    lassign $chain class buffers head
    dict lappend by_class $class $chain
}
puts $report "hold chains by the endpoints that they serve, worst hold slack through them ($mode)"
puts $report [format "%-34s %6s %7s %s %7s %7s" class chains buffers \
    [join [lmap stage $stages {format %6s $stage}] " "] SS_ps FF_ps]
foreach class [lsort [dict keys $by_class]] {
    set members [dict get $by_class $class]
    set buffers 0
    set heads {}
    foreach stage $stages { set in_stage($stage) 0 }
    foreach chain $members {
        incr buffers [lindex $chain 1]
        lappend heads [lindex $chain 2]
        foreach stage [lindex $chain 3] { incr in_stage($stage) }
    }
    puts $report [format "%-34s %6d %7d %s %7s %7s" $class [llength $members] $buffers \
        [join [lmap stage $stages {format %6d $in_stage($stage)}] " "] \
        [class_slack $heads SS] [class_slack $heads FF]]
}
puts $report ""
puts $report [format "worst hold slack: SS %.1f ps, FF %.1f ps" \
    [get_property [lindex [find_timing_paths -path_delay min -scenes SS] 0] slack] \
    [get_property [lindex [find_timing_paths -path_delay min -scenes FF] 0] slack]]
if {[llength $unknown]} {
    puts $report "unclassified: [llength $unknown], such as [lrange $unknown 0 9]"
}
close $report

set listing [open $out/added_cells.txt w]
foreach entry $added { puts $listing [join $entry "\t"] }
close $listing
set listing [open $out/hold_chains_$mode.txt w]
foreach chain $chains { puts $listing [join $chain "\t"] }
close $listing

puts [read [set handle [open $out/breakdown_$mode.txt]]]
close $handle
