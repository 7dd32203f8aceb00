# ==========================================================================
# check_targets.tcl  Engine targets from the final netlists and DEFs
# ==========================================================================
# tclsh scripts/check_targets.tcl REPORT ENGINE_NETLIST SLICE_NETLIST ENGINE_DEF SLICE_DEF SLICE_FIGURES
#
# Outline, channels, pins and macro orientation are held by the floorplan
# check, which runs on the placed databases beside this one.

proc fail {text} {
    puts stderr "check_targets: FAIL $text"
    exit 1
}

if {[llength $argv] != 6} { fail "usage: REPORT ENGINE_NETLIST SLICE_NETLIST ENGINE_DEF SLICE_DEF SLICE_FIGURES" }
lassign $argv report_file engine_netlist slice_netlist engine_def slice_def slice_figures
foreach file [lrange $argv 1 end] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
set slvt_limit_pct   25.0
set engine_cells     107000
set cells_band_pct   15.0
set engine_macros    36
set slice_top_layer  6
set engine_top_layer 7
set supply_layers    {8 9}
set slice_util_pct   56.0
set util_band_points 1.0

set figures {}
set misses {}
proc figure {key value} { lappend ::figures [format "%-32s %s" $key $value] }
proc miss {key value rule} {
    lappend ::misses [format "%-32s %-12s %s" $key $value $rule]
}

# --------------------------------------------------------------------------
# Cells by threshold flavour, and macros
# --------------------------------------------------------------------------
# Taps and fill are left out, as in the flow's own counts.
proc count_cells {netlist} {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set counts [dict create L 0 SL 0 R 0 macros 0 slices 0]
    foreach {- master vt} [regexp -all -inline -line {^\s*(\w+)_ASAP7_75t_(L|SL|R)\s} $text] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        dict incr counts $vt
    }
    dict set counts macros [llength [regexp -all -inline -line {^\s*fakeram\w*\s} $text]]
    dict set counts slices [llength [regexp -all -inline -line {^\s*pqs_slice\s} $text]]
    if {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R] == 0} {
        fail "no standard cells in $netlist"
    }
    return $counts
}

set engine [count_cells $engine_netlist]
set slice [count_cells $slice_netlist]
set copies [dict get $engine slices]
if {$copies != 4} { miss pqs_engine_slices $copies "4 slice instances" }

set whole_cells 0
set whole_slvt 0
foreach {level counts} [list pqs_slice $slice pqs_engine_own $engine] {
    set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    figure ${level}_cells $cells
    figure ${level}_slvt_share_pct [format %.1f $share]
    if {$share > $slvt_limit_pct} { miss ${level}_slvt_share [format %.1f $share] "at most $slvt_limit_pct% SLVT" }
}
foreach {counts weight} [list $engine 1 $slice $copies] {
    incr whole_cells [expr {$weight * ([dict get $counts L] + [dict get $counts SL] + [dict get $counts R])}]
    incr whole_slvt [expr {$weight * [dict get $counts SL]}]
}
set whole_share [expr {100.0 * $whole_slvt / $whole_cells}]
set whole_macros [expr {[dict get $engine macros] + $copies * [dict get $slice macros]}]
figure pqs_engine_cells $whole_cells
figure pqs_engine_slvt_share_pct [format %.1f $whole_share]
figure pqs_engine_macros $whole_macros

if {$whole_share > $slvt_limit_pct} { miss pqs_engine_slvt_share [format %.1f $whole_share] "at most $slvt_limit_pct% SLVT" }
set deviation [expr {100.0 * ($whole_cells - $engine_cells) / $engine_cells}]
figure pqs_engine_cells_vs_plan_pct [format %+.1f $deviation]
if {abs($deviation) > $cells_band_pct} {
    miss pqs_engine_cells $whole_cells "about $engine_cells (within $cells_band_pct%), [format %+.1f $deviation]%"
}
if {$whole_macros != $engine_macros} { miss pqs_engine_macros $whole_macros "$engine_macros SRAM macros" }

# --------------------------------------------------------------------------
# Routing layers of the routed DEFs
# --------------------------------------------------------------------------
# {section {level count}} of the wire segments in NETS and SPECIALNETS
proc wire_layers {def} {
    set channel [open $def]
    set section ""
    set layers [dict create NETS {} SPECIALNETS {}]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(NETS|SPECIALNETS)\s+\d+} $line -> name]} { set section $name; continue }
        if {[regexp {^END (NETS|SPECIALNETS)} $line]} { set section ""; continue }
        if {$section eq ""} continue
        foreach {- level} [regexp -all -inline {(?:ROUTED|NEW)\s+M(\d+)\M} $line] {
            dict update layers $section counts { dict incr counts $level }
        }
    }
    close $channel
    if {![dict size [dict get $layers NETS]]} { fail "no routed signal wires in $def" }
    return $layers
}

foreach {level def top_layer} [list pqs_slice $slice_def $slice_top_layer pqs_engine $engine_def $engine_top_layer] {
    set layers [wire_layers $def]
    set signal [dict get $layers NETS]
    set highest [tcl::mathfunc::max {*}[dict keys $signal]]
    figure ${level}_signal_top_layer M$highest
    if {$highest > $top_layer} {
        miss ${level}_signal_layers M$highest "signal wires on M1 to M$top_layer"
    }
    set supply [dict get $layers SPECIALNETS]
    figure ${level}_supply_layers [join [lmap layer [lsort -integer [dict keys $supply]] {string cat M $layer}] ,]
    if {$level eq "pqs_engine"} {
        foreach layer $supply_layers {
            if {![dict exists $supply $layer]} { miss pqs_engine_supply_layers "no M$layer" "power mesh on M8 and M9" }
        }
    }
}

# --------------------------------------------------------------------------
# Routed slice utilization
# --------------------------------------------------------------------------
# Standard cells and macros over the core, as the flow's final report gives
# it; the floorplan check holds the placed figure to its own, lower window.
set channel [open $slice_figures]
set utilization ""
while {[gets $channel line] >= 0} {
    regexp {^utilization_pct\s+([\d.]+)} $line -> utilization
}
close $channel
if {$utilization eq ""} { fail "no utilization_pct in $slice_figures" }
figure pqs_slice_utilization_pct $utilization
if {abs($utilization - $slice_util_pct) > $util_band_points} {
    miss pqs_slice_utilization $utilization "$slice_util_pct% within $util_band_points point"
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
file mkdir [file dirname $report_file]
set report [open $report_file w]
foreach line $figures { puts $report $line; puts $line }
foreach line $misses { puts $report "MISS $line"; puts "MISS $line" }
close $report
if {[llength $misses]} {
    puts "check_targets: [llength $misses] targets missed"
    exit 1
}
puts "check_targets: every target met"
