# ==========================================================================
# flat_timing.tcl  Engine and slices timed flat from routed netlists
# ==========================================================================
# Run by the layout tool or the timer, one mode and one corner a session
# (CHECK_MODE func or shift, CHECK_CORNER SS or FF).

source flow/lib/views.tcl

set mode       [flow_setting CHECK_MODE func]
set corner     [flow_setting CHECK_CORNER SS]
set report_dir [flow_setting CHECK_REPORT build/checks/flat_timing]
set name       ${mode}_[string tolower $corner]
set inputs [dict create \
    engine_netlist [flow_setting ENGINE_NETLIST build/pqs_engine/final/final.v] \
    slice_netlist  [flow_setting SLICE_NETLIST build/pqs_slice/final/final.v] \
    engine_spef    [flow_setting ENGINE_SPEF build/checks/spef/pqs_engine.spef] \
    slice_spef     [flow_setting SLICE_SPEF build/checks/spef/pqs_slice.spef] \
    sdc            constraints/pqs_engine_$mode.sdc]
dict for {kind file} $inputs {
    if {![file readable $file]} { error "flat_timing: no $kind ($file)" }
}
file mkdir $report_dir
set failures {}

# --------------------------------------------------------------------------
# Netlists, linked through the hierarchy
# --------------------------------------------------------------------------
foreach vt {L SL} {
    foreach file [flow_cell_libs $vt $corner] { read_liberty $file }
}
foreach macro {fakeram_256x128 fakeram7_128x64} {
    read_liberty $::lib_dir/$macro.lib
}
read_verilog [dict get $inputs slice_netlist]
read_verilog [dict get $inputs engine_netlist]
link_design -hier pqs_engine

# Every leaf must have a timing view; only taps and fill are empty boxes.
set slices [get_cells u_slice_*]
if {[llength $slices] != 4} { lappend failures "[llength $slices] slice instances, not 4" }
set unknown {}
foreach cell [get_cells -hierarchical *] {
    set reference [get_property $cell ref_name]
    if {$reference eq "pqs_slice" || [regexp {^(TAPCELL|FILLER|DECAP)} $reference]} continue
    if {[llength [get_lib_cells -quiet */$reference]] == 0} { lappend unknown $reference }
}
set unknown [lsort -unique $unknown]
if {[llength $unknown]} { lappend failures "cells without a timing view: [join [lrange $unknown 0 9] {, }]" }

# --------------------------------------------------------------------------
# Constraints and derates
# --------------------------------------------------------------------------
# Port budgets are taken against the mean clock arrival at the top's own
# registers, as at sign-off, where the slices are timing views. Here the
# helper that the SDC sources would count the slices' registers too, which
# are clocked earlier, so its register list is narrowed to the top while
# the SDC is read.
set ::clock_tree_built 1
rename all_registers flat_all_registers
proc all_registers {args} {
    lmap pin [flat_all_registers {*}$args] {
        if {[string match u_slice_*/* [get_full_name $pin]]} continue
        set pin
    }
}
source [dict get $inputs sdc]
rename all_registers {}
rename flat_all_registers all_registers
set_propagated_clock [all_clocks]

# The slice SDC is not read here, so its SRAM derate is repeated.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# --------------------------------------------------------------------------
# Parasitics, the slice's once for each instance
# --------------------------------------------------------------------------
read_spef [dict get $inputs engine_spef]
foreach slice $slices {
    read_spef -path [get_full_name $slice] [dict get $inputs slice_spef]
}

# A driver without parasitics is only allowed on a net with no load, such as
# an adder's unused carry. Anything else means the SPEF and the netlist
# come from different layouts.
report_parasitic_annotation -report_unannotated > $report_dir/$name.annotation.rpt
set channel [open $report_dir/$name.annotation.rpt]
set bare 0
while {[gets $channel line] >= 0} {
    if {[regexp {Found (\d+) partially unannotated} $line -> count] && $count > 0} {
        lappend failures "$count drivers with part of their parasitics"
    } elseif {[regexp {^\s+(\S+)$} $line -> pin_name]} {
        set net [get_nets -quiet -of_objects [get_pins $pin_name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr bare
            if {$bare <= 5} { lappend failures "driver $pin_name has loads and no parasitics" }
        }
    }
}
close $channel

# --------------------------------------------------------------------------
# Whole design
# --------------------------------------------------------------------------
proc ps {value} { format %.1f $value }
set figures [dict create]
dict set figures setup_wns_ps [ps [expr {min(0.0, [sta::worst_slack -max])}]]
dict set figures setup_tns_ps [ps [sta::total_negative_slack -max]]
dict set figures setup_slack_ps [ps [sta::worst_slack -max]]
dict set figures hold_wns_ps  [ps [expr {min(0.0, [sta::worst_slack -min])}]]
dict set figures hold_tns_ps  [ps [sta::total_negative_slack -min]]
dict set figures hold_slack_ps [ps [sta::worst_slack -min]]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} > $report_dir/$name.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} > $report_dir/$name.hold.rpt

# --------------------------------------------------------------------------
# Interface paths between the top and the slices
# --------------------------------------------------------------------------
set slice_inputs  [get_pins -of_objects $slices -filter "direction == input"]
set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]
file delete $report_dir/$name.interface.rpt
foreach {label pins} [list into_slices $slice_inputs out_of_slices $slice_outputs] {
    foreach {side delay} {setup max hold min} {
        set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            lappend failures "no $side path $label"
            continue
        }
        dict set figures ${label}_${side}_slack_ps [ps [get_property [lindex $paths 0] slack]]
        report_checks -through $pins -path_delay $delay -group_path_count 3 -format full_clock_expanded \
            >> $report_dir/$name.interface.rpt
    }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
dict for {figure value} $figures {
    if {[string match *_slack_ps $figure] && $value < 0} { lappend failures "$figure $value" }
}
set report [open $report_dir/$name.figures w]
puts $report [format "%-32s %s" mode $mode]
puts $report [format "%-32s %s" corner $corner]
dict for {figure value} $figures { puts $report [format "%-32s %s" $figure $value] }
close $report
puts [exec cat $report_dir/$name.figures]
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    puts "flat_timing: $name FAILED"
    exit 1
}
puts "flat_timing: $name passed"
