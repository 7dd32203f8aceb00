# ==========================================================================
# scan_damage.tcl  Damaged netlist copies for the scan checks
# ==========================================================================
# tclsh scripts/scan_damage.tcl swap|enable NETLIST OUTPUT
#
# swap    two scan flops that follow each other on a chain exchange their
#         SI nets, so the earlier one loops on itself
# enable  the first scan flop's SE is tied low, so it captures in shift

proc fail {text} {
    puts stderr "scan_damage: FAIL $text"
    exit 1
}

lassign $argv damage input output
if {$damage ni {swap enable} || $output eq ""} { fail "usage: swap|enable NETLIST OUTPUT" }
if {![file readable $input]} { fail "cannot read $input" }
set channel [open $input]
set text [read $channel]
close $channel

# Scan flop statements with their pin nets
set statements [split $text ";"]
set flop_pattern {^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\((.*)\)\s*$}
proc pin_net {body pin} {
    if {![regexp "\\.$pin\\((\[^()\]*)\\)" $body -> net]} { fail "no $pin pin in '$body'" }
    return [string trim $net]
}

set flops {}
set by_qn [dict create]
set index 0
foreach statement $statements {
    if {[regexp $flop_pattern $statement -> name body]} {
        lappend flops [list $index $name [pin_net $body SI]]
        dict set by_qn [pin_net $body QN] [list $index $name [pin_net $body SI]]
    }
    incr index
}
if {![llength $flops]} { fail "no scan flop in $input" }

if {$damage eq "enable"} {
    lassign [lindex $flops 0] index name
    lset statements $index [regsub {\.SE\([^()]*\)} [lindex $statements $index] {.SE(1'b0)}]
    puts "scan_damage: SE of $name tied low"
} else {
    # A flop whose SI comes straight from the QN of the one before it
    set pair ""
    foreach flop $flops {
        lassign $flop index name si
        if {[dict exists $by_qn $si]} {
            set pair [list [dict get $by_qn $si] $flop]
            break
        }
    }
    if {$pair eq ""} { fail "no two scan flops joined directly in $input" }
    lassign $pair earlier later
    lassign $earlier earlier_index earlier_name earlier_si
    lassign $later later_index later_name later_si
    lset statements $earlier_index [regsub {\.SI\([^()]*\)} [lindex $statements $earlier_index] ".SI($later_si)"]
    lset statements $later_index [regsub {\.SI\([^()]*\)} [lindex $statements $later_index] ".SI($earlier_si)"]
    puts "scan_damage: SI of $earlier_name and $later_name swapped"
}
set text [join $statements ";"]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
