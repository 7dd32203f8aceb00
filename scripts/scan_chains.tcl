# ==========================================================================
# scan_chains.tcl  Scan chain trace of a structural netlist
# ==========================================================================
# tclsh scripts/scan_chains.tcl TOP PLUSARG_FILE NETLIST... [-lef LEF...]

proc fail {text} {
    puts stderr "scan_chains: FAIL $text"
    exit 1
}

# --------------------------------------------------------------------------
# Arguments
# --------------------------------------------------------------------------
if {[llength $argv] < 3} { fail "usage: TOP PLUSARGS NETLIST... \[-lef LEF...\]" }
set top [lindex $argv 0]
set plusarg_file [lindex $argv 1]
set netlists {}
set lefs {}
set target netlists
foreach word [lrange $argv 2 end] {
    if {$word eq "-lef"} { set target lefs; continue }
    lappend $target $word
}
if {![llength $lefs]} {
    set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
    set lefs [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef $lef_dir/fakeram*.lef]
}

# --------------------------------------------------------------------------
# Output pins of the library cells
# --------------------------------------------------------------------------
set outputs [dict create]
set cells [dict create]
foreach lef $lefs {
    if {![file readable $lef]} { fail "cannot read $lef" }
    set channel [open $lef]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            dict set cells $macro 1
            continue
        }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {$macro ne "" && $pin ne "" && [regexp {^\s*DIRECTION\s+OUTPUT} $line]} {
            regsub {\[\d+\]$} $pin {} base
            dict set outputs $macro $base 1
        }
    }
    close $channel
}

# --------------------------------------------------------------------------
# Netlist reader
# --------------------------------------------------------------------------
# Modules: ports with direction and range, wire ranges, instances with their
# connections as lists of net bits, most significant first.

proc bit_list {module expression} {
    set expression [string trim $expression]
    if {$expression eq ""} { return {} }
    if {[string index $expression 0] eq "\{"} {
        set bits {}
        foreach part [split_top [string range $expression 1 end-1]] {
            lappend bits {*}[bit_list $module $part]
        }
        return $bits
    }
    if {[regexp {^(\d+)'[bB]([01xXzZ]+)$} $expression -> width value]} {
        return [lmap digit [split $value {}] {string cat "'" $digit}]
    }
    if {[regexp {^(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+)\]$} $expression -> name index]} {
        return [list "$name\[$index\]"]
    }
    if {[regexp {^(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$} $expression -> name high low]} {
        return [range_bits $name $high $low]
    }
    if {[regexp {^(\\\S+|[A-Za-z_][\w$]*)$} $expression -> name]} {
        if {[dict exists $::ranges $module $name]} {
            lassign [dict get $::ranges $module $name] high low
            return [range_bits $name $high $low]
        }
        return [list $name]
    }
    fail "cannot read connection '$expression' in module $module"
}

proc range_bits {name high low} {
    set bits {}
    set step [expr {$high >= $low ? -1 : 1}]
    for {set index $high} {1} {incr index $step} {
        lappend bits "$name\[$index\]"
        if {$index == $low} break
    }
    return $bits
}

# Splits at commas outside braces
proc split_top {text} {
    set parts {}
    set depth 0
    set start 0
    set length [string length $text]
    for {set i 0} {$i < $length} {incr i} {
        switch -- [string index $text $i] {
            "\{" { incr depth }
            "\}" { incr depth -1 }
            "," {
                if {$depth == 0} {
                    lappend parts [string range $text $start [expr {$i - 1}]]
                    set start [expr {$i + 1}]
                }
            }
        }
    }
    lappend parts [string range $text $start end]
    return $parts
}

set ranges [dict create]
set directions [dict create]
set instances [dict create]
set assigns [dict create]

foreach netlist $netlists {
    if {![file readable $netlist]} { fail "cannot read $netlist" }
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\mendmodule\M} $text {endmodule;} text
    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim [string map {"\n" " " "\t" " "} $statement]]
        if {$statement eq ""} continue
        if {[regexp {^(?:endmodule\s*)?module\s+([^\s(]+)} $statement -> module]} {
            dict set directions $module {}
            dict set instances $module {}
            dict set assigns $module {}
            continue
        }
        if {$statement eq "endmodule"} { set module ""; continue }
        if {$module eq ""} { fail "statement outside a module in $netlist: [string range $statement 0 60]" }
        if {[regexp {^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$} $statement -> kind high low names]} {
            foreach name [split $names ","] {
                set name [string trim $name]
                if {$high ne ""} { dict set ranges $module $name [list $high $low] }
                if {$kind ne "wire"} { dict set directions $module $name $kind }
            }
            continue
        }
        if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            foreach to [bit_list $module $left] from [bit_list $module $right] {
                dict set assigns $module $to $from
            }
            continue
        }
        if {[regexp {^(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)$} $statement -> master name body]} {
            set pins {}
            foreach connection [split_top $body] {
                set connection [string trim $connection]
                if {$connection eq ""} continue
                if {![regexp {^\.(\w+)\s*\((.*)\)$} $connection -> pin expression]} {
                    fail "cannot read pin '$connection' of $name in $module"
                }
                dict set pins $pin [bit_list $module $expression]
            }
            dict set instances $module $name [list $master $pins]
            continue
        }
        fail "cannot read statement in $module: [string range $statement 0 80]"
    }
}
if {![dict exists $instances $top]} { fail "no module $top in [join $netlists]" }

# --------------------------------------------------------------------------
# Drivers
# --------------------------------------------------------------------------
# Each net bit maps to {port NAME} or {pin INSTANCE PIN}.
proc pin_bits {module master pin bits} {
    if {[llength $bits] <= 1} { return [list $pin] }
    if {[dict exists $::ranges $master $pin]} {
        lassign [dict get $::ranges $master $pin] high low
        return [range_bits $pin $high $low]
    }
    return [range_bits $pin [expr {[llength $bits] - 1}] 0]
}

proc is_output {master pin} {
    if {[dict exists $::directions $master $pin]} { return [expr {[dict get $::directions $master $pin] eq "output"}] }
    return [dict exists $::outputs $master $pin]
}

proc driver_map {module} {
    set drivers [dict create]
    dict for {name kind} [dict get $::directions $module] {
        if {$kind ne "input"} continue
        if {[dict exists $::ranges $module $name]} {
            lassign [dict get $::ranges $module $name] high low
            foreach bit [range_bits $name $high $low] { dict set drivers $bit [list port $bit] }
        } else {
            dict set drivers $name [list port $name]
        }
    }
    dict for {inst entry} [dict get $::instances $module] {
        lassign $entry master pins
        if {![dict exists $::cells $master] && ![dict exists $::directions $master]} {
            fail "no view of cell $master ($inst in $module)"
        }
        dict for {pin bits} $pins {
            if {![is_output $master $pin]} continue
            foreach bit $bits pin_bit [pin_bits $module $master $pin $bits] {
                if {[dict exists $drivers $bit]} { fail "net $bit in $module has two drivers" }
                dict set drivers $bit [list pin $inst $pin_bit]
            }
        }
    }
    return $drivers
}

proc connection {module inst pin} {
    lassign [dict get $::instances $module $inst] master pins
    regexp {^(\w+)(?:\[(\d+)\])?$} $pin -> base index
    if {![dict exists $pins $base]} { fail "$inst ($master) in $module has no connection on $base" }
    set bits [dict get $pins $base]
    if {$index eq ""} { return [lindex $bits 0] }
    set position [lsearch -exact [pin_bits $module $master $base $bits] $pin]
    return [lindex $bits $position]
}

# --------------------------------------------------------------------------
# Chain trace, from the output port back to the input port
# --------------------------------------------------------------------------
# Buffers and inverters are passed, and a hardened block's chain counts with
# its own trace. Returns {length inversions} of each chain.
proc trace_module {module} {
    if {[dict exists $::traced $module]} { return [dict get $::traced $module] }
    if {![dict exists $::ranges $module scan_out]} { fail "module $module has no scan_out bus" }
    lassign [dict get $::ranges $module scan_out] high low
    set chains [expr {abs($high - $low) + 1}]
    set drivers [driver_map $module]
    set owner [dict create]
    set results {}

    for {set chain 0} {$chain < $chains} {incr chain} {
        set net "scan_out\[$chain\]"
        set length 0
        set inversions 0
        set seen [dict create]
        while 1 {
            while {[dict exists $::assigns $module $net]} { set net [dict get $::assigns $module $net] }
            if {[dict exists $seen $net]} { fail "$module chain $chain loops at net $net" }
            dict set seen $net 1
            if {![dict exists $drivers $net]} { fail "$module chain $chain: net $net has no driver" }
            set driver [dict get $drivers $net]
            if {[lindex $driver 0] eq "port"} {
                if {[lindex $driver 1] ne "scan_in\[$chain\]"} {
                    fail "$module chain $chain leads back to [lindex $driver 1], not scan_in\[$chain\]"
                }
                break
            }
            lassign $driver - inst pin
            set master [lindex [dict get $::instances $module $inst] 0]
            if {[regexp {^SDF[HL]x\d+_} $master] && $pin eq "QN"} {
                if {[dict exists $owner $inst]} { fail "$module scan flop $inst on chains [dict get $owner $inst] and $chain" }
                dict set owner $inst $chain
                incr length
                incr inversions
                set net [connection $module $inst SI]
            } elseif {[regexp {^(BUF|HB)\w*_} $master] && $pin eq "Y"} {
                set net [connection $module $inst A]
            } elseif {[regexp {^(INV|CKINV)\w*_} $master] && $pin eq "Y"} {
                incr inversions
                set net [connection $module $inst A]
            } elseif {[dict exists $::instances $master] && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
                lassign [lindex [trace_module $master] $inner] inner_length inner_inversions
                incr length $inner_length
                incr inversions $inner_inversions
                set net [connection $module $inst "scan_in\[$inner\]"]
            } else {
                fail "$module chain $chain: net $net is driven by $inst ($master) pin $pin, not by a scan path"
            }
        }
        lappend results [list $length $inversions]
    }

    # Every scan flop of this module on exactly one chain
    set lost {}
    dict for {inst entry} [dict get $::instances $module] {
        if {[regexp {^SDF[HL]x\d+_} [lindex $entry 0]] && ![dict exists $owner $inst]} { lappend lost $inst }
    }
    if {[llength $lost]} {
        fail "$module: [llength $lost] scan flops on no chain, first [lindex $lost 0]"
    }
    puts "scan_chains: $module [dict size $owner] scan flops in $chains chains"
    dict set ::traced $module $results
    return $results
}

set traced [dict create]
set results [trace_module $top]

# --------------------------------------------------------------------------
# Plusargs for the testbench
# --------------------------------------------------------------------------
file mkdir [file dirname $plusarg_file]
set channel [open $plusarg_file w]
puts $channel "+chains=[llength $results]"
set chain 0
foreach entry $results {
    lassign $entry length inversions
    puts $channel "+length_$chain=$length +inversions_$chain=$inversions"
    puts [format "scan_chains: %-10s chain %2d  length %5d  inversions %5d" $top $chain $length $inversions]
    incr chain
}
close $channel
