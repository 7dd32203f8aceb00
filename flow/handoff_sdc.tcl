# ==========================================================================
# handoff_sdc.tcl  Mode constraints of a final layout, values resolved
# ==========================================================================

set level [expr {[info exists ::env(REPORT_LEVEL)] ? $::env(REPORT_LEVEL) : "pqs_slice"}]
source flow/$level/setup.tcl
set mode [flow_setting HANDOFF_MODE func]
set out  [flow_setting HANDOFF_OUT build/handoff_sdc/$design]
set sdc  [set ${mode}_sdc]
set resolved ${mode}_[string tolower $corner]

# --------------------------------------------------------------------------
# Recording
# --------------------------------------------------------------------------
# Every constraint that an SDC file calls itself is kept with its words as
# evaluated and its file and line. Calls made inside the sign-off helper are
# not constraints of their own and are left out.
set constraint_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_clock_sense set_propagated_clock
    set_timing_derate set_driving_cell set_drive set_load set_input_transition
    set_fanout_load set_case_analysis set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    group_path set_ideal_network set_data_check set_clock_gating_check
    set_min_pulse_width set_sense set_logic_zero set_logic_one
}
set query_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers
}
set recorded {}
set origins  [dict create]

proc sdc_frame {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame file] && [string match *.sdc [dict get $frame file]]} { return $frame }
    }
    return {}
}

# An object list is written back as the query that made it, or else by name.
proc sdc_word {word} {
    if {![llength $word] || [lsearch -not -regexp $word {^_[0-9a-f]+_p_[A-Za-z]+$}] >= 0} {
        return [list $word]
    }
    if {[dict exists $::origins $word]} { return [dict get $::origins $word] }
    set type [regsub {^_[0-9a-f]+_p_} [lindex $word 0] {}]
    set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks} $type]
    set names [lmap object $word { expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]} }]
    return "\[$query {[join $names]}\]"
}

proc sdc_words {command} {
    join [lmap word $command { sdc_word $word }] " "
}

proc record_constraint {command operation} {
    set frame [sdc_frame]
    if {![dict size $frame] || ![regexp {^\s*(\S+)} [dict get $frame cmd] -> called]} return
    if {$called ne [lindex $command 0]} return
    lappend ::recorded [list [file normalize [dict get $frame file]] [dict get $frame line] \
        [dict get $frame cmd] [lindex $command 0] [sdc_words $command]]
}

proc record_query {command code result operation} {
    if {$code == 0 && [llength $result]} { dict set ::origins $result "\[[sdc_words $command]\]" }
}

foreach command $constraint_commands {
    if {[llength [info commands $command]]} { trace add execution $command enter record_constraint }
}
foreach command $query_commands {
    if {[llength [info commands $command]]} { trace add execution $command leave record_query }
}

# --------------------------------------------------------------------------
# Final layout and mode constraints
# --------------------------------------------------------------------------
# One corner, as the final report loads it, except that the SDC is
# sourced, so that each command keeps its file and line. The sign-off
# helper picks its reference register from the corners loaded, so a file
# written with several corners would not time as the final report does.
set ::clock_tree_built 1
read_db $build/final/final.odb
source $sdc
flow_wire_rc
set_propagated_clock [all_clocks]

foreach command $constraint_commands {
    if {[llength [info commands $command]]} { trace remove execution $command enter record_constraint }
}
foreach command $query_commands {
    if {[llength [info commands $command]]} { trace remove execution $command leave record_query }
}
if {![llength $recorded]} { error "handoff_sdc: $sdc set no constraint" }

extract_parasitics {*}$::layout_options(extraction) -ext_model_file $::platform_dir/rcx_patterns.rules

# --------------------------------------------------------------------------
# Reference figures
# --------------------------------------------------------------------------
file mkdir $out
set figures [open $out/$resolved.figures w]
puts $figures [format "%-24s %s" corner $corner]
puts $figures [format "%-24s %.3f" setup_slack_ps [sta::worst_slack -max]]
puts $figures [format "%-24s %.3f" hold_slack_ps [sta::worst_slack -min]]
close $figures

# --------------------------------------------------------------------------
# Source text
# --------------------------------------------------------------------------
set files [lsort -unique [lmap call $recorded { lindex $call 0 }]]
foreach file $files {
    set handle [open $file]
    set source_lines($file) [split [read $handle] "\n"]
    close $handle
    set done($file) 0
}

# Comment paragraphs that name an SDC variable describe how the files work
# together, which the resolved file no longer shows, so they are dropped.
set variables {}
foreach file $files {
    foreach line $source_lines($file) {
        if {[regexp {^\s*#} $line]} continue
        lappend variables {*}[regexp -all -inline -- {(?:^|\s)set\s+(\w+)} $line]
        lappend variables {*}[regexp -all -inline -- {\$(?:::)?(\w+)} $line]
        lappend variables {*}[regexp -all -inline -- {::(\w+)} $line]
    }
}
set variables [lsort -unique [lmap word $variables { regsub {^.*?(\w+)$} $word {\1} }]]

# A command that is not recorded would be lost without notice.
foreach file $files {
    set command ""
    set number 0
    foreach line $source_lines($file) {
        incr number
        if {$command eq ""} {
            if {[regexp {^\s*(#|$)} $line]} continue
            set first $number
        }
        append command $line "\n"
        if {![info complete $command]} continue
        set name [lindex [regexp -inline {^\s*([^\s;]+)} $command] 1]
        if {$name ni {set source if}} {
            set found 0
            foreach call $recorded {
                if {[lindex $call 0] eq $file && [lindex $call 1] == $first} { set found 1; break }
            }
            if {!$found} { error "handoff_sdc: $file line $first ($name) is not carried over" }
        }
        set command ""
    }
}

# Comments between two recorded commands: ruled titles as they are (the
# file banner aside), then the paragraphs that do not name a variable
proc comments_between {file first last} {
    set kept {}
    set paragraph {}
    set lines [lrange $::source_lines($file) $first-1 $last-1]
    lappend lines ""
    set in_title 0
    foreach line $lines {
        set text [string trim $line]
        if {[regexp {^#\s*([-=])\1{20,}} $text -> rule]} {
            if {$rule eq "="} { set in_title [expr {!$in_title ? 2 : 0}]; continue }
            if {!$in_title} {
                lappend kept {*}[comment_paragraph $paragraph $kept]
                set paragraph {}
                lappend kept "" $text
                set in_title 1
            } else {
                lappend kept $text
                set in_title 0
            }
            continue
        }
        if {$in_title == 2} continue
        if {$in_title == 1} { lappend kept $text; continue }
        if {[string match #* $text]} { lappend paragraph $text; continue }
        lappend kept {*}[comment_paragraph $paragraph $kept]
        set paragraph {}
    }
    return $kept
}

proc comment_paragraph {paragraph kept} {
    if {![llength $paragraph]} { return {} }
    foreach variable $::variables {
        if {[regexp "\\m$variable\\M" [join $paragraph " "]]} { return {} }
    }
    if {[regexp {^# -} [lindex $kept end]]} { return $paragraph }
    return [list "" {*}$paragraph]
}

# --------------------------------------------------------------------------
# Resolved SDC
# --------------------------------------------------------------------------
set description [lindex [regexp -inline {^#\s*\S+\s+(.*)$} [lindex $source_lines([file normalize $sdc]) 1]] 1]
set rule "# [string repeat = 74]"
set text [list $rule "# $resolved.sdc  $description, resolved at $corner" $rule \
    "# Written by flow/handoff_sdc.tcl from $sdc" \
    "# on $build/final/final.odb. Units are ps and fF."]

set last_clock -1
set index 0
foreach call $recorded {
    if {[regexp {^(create_clock|create_generated_clock|set_clock_.*)$} [lindex $call 3]]} { set last_clock $index }
    incr index
}

# Reference registers that the sign-off helper chose, one a clock
set references [dict create]
foreach call $recorded {
    if {[regexp -- {-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} [lindex $call 4] -> clock pin]} {
        if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
            error "handoff_sdc: $clock has two reference registers"
        }
        dict set references $clock $pin
    }
}

set index 0
foreach call $recorded {
    lassign $call file line source_command name command
    lappend text {*}[comments_between $file [expr {$done($file) + 1}] [expr {$line - 1}]]
    set end [expr {$line + [regexp -all "\n" $source_command]}]
    set done($file) $end

    set note [lindex $source_lines($file) $end-1]
    set at [string first ";#" $note]
    lappend text [expr {$at < 0 ? $command : "$command [string range $note $at end]"}]

    if {$index == $last_clock} {
        lappend text "" "# Routed clock tree" "set_propagated_clock \[all_clocks\]"
        foreach {clock pin} $references {
            lappend text "" \
                "# Port delays of $clock count from the clock arrival at" \
                "# $pin, the register nearest the mean arrival" \
                "# at $corner ([format %.1f [mean_clock_arrival $clock $corner]] ps on the extracted layout). Each corner has a" \
                "# file of its own, because its reference register can differ."
        }
    }
    incr index
}

set text [join $text "\n"]
if {[regexp {_[0-9a-f]+_p_[A-Za-z]+} $text object]} { error "handoff_sdc: object $object left unresolved" }
set handle [open $out/$resolved.sdc w]
puts $handle $text
close $handle
puts "handoff_sdc: $out/$resolved.sdc, [llength $recorded] constraints"
