# ==========================================================================
# clock.tcl  Macro clock pins around the tree builder
# ==========================================================================

# Takes the clock pin of every instance of a master off its net, and returns
# {instance pin port} for clock_attach_leaves, where port is the clock port
# that the pin was on. Where the macro has a clock gate of its own, the
# gate's clock pin is taken instead, and the gate stays with the macro.
proc clock_detach {master_pattern pin} {
    set detached {}
    foreach inst [macro_instances $master_pattern] {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set gate [clock_gate_driver $net]
        if {$gate ne ""} {
            set iterm [$gate findITerm CLK]
            set net [$iterm getNet]
        }
        set port [clock_source_port $net]
        if {$port eq ""} { error "clock: [$inst getName]/$pin is not clocked from a port through buffers" }
        $iterm disconnect
        lappend detached [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $port]
    }
    return $detached
}

# Clock gate that drives a net, or ""
proc clock_gate_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Clock port that drives a net through buffers alone, or "" where a clock
# gate or other logic stands on the way
proc clock_source_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Gives each detached pin a buffer of its own, of the same cell as the leaf
# buffer of the nearest register that the same port clocks through buffers
# alone, driven from that leaf buffer's input and placed at the pin. The
# macro is then clocked with the registers that it talks to, never through
# a clock gate, and its pin and wire load no register's leaf. With levels
# above 0 the buffer is driven that many tree buffers nearer the root, so
# that the macro is clocked ahead of its registers.
proc clock_attach_leaves {detached {levels 0}} {
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set port [clock_source_port $net]
        if {$port eq "" || [llength [$net getBTerms]]} continue
        lassign [$inst getLocation] x y
        lappend leaves [list $x $y $net $port]
    }

    foreach entry $detached {
        lassign $entry name pin port
        set iterm [[$block findInst $name] findITerm $pin]
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set distance 1e30
        foreach leaf $leaves {
            lassign $leaf x y net leaf_port
            if {$leaf_port ne $port} continue
            set d [expr {abs($x - $px) + abs($y - $py)}]
            if {$d < $distance} { set distance $d; set best $net }
        }
        if {$best eq ""} { error "clock: no ungated register of $port for $name/$pin" }

        foreach driver [$best getITerms] {
            if {[$driver isOutputSignal]} { set leaf_buffer [$driver getInst] }
        }
        set parent [[$leaf_buffer findITerm A] getNet]
        for {set level 0} {$level < $levels && ![llength [$parent getBTerms]]} {incr level} {
            set upper ""
            foreach driver [$parent getITerms] {
                if {[$driver isOutputSignal]} { set upper [$driver getInst] }
            }
            if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} break
            set parent [[$upper findITerm A] getNet]
        }
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_clock_leaf]
        $buffer setLocation [expr {min($px, [[$block getCoreArea] xMax] - [[$leaf_buffer getMaster] getWidth])}] $py
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        puts "clock: $name/$pin on its own [[$leaf_buffer getMaster] getName] from [$parent getName], beside a register [format %.1f [expr {$distance / double($unit)}]] um away"
    }
}

# Puts one buffer of the given cell behind each clock gate whose registers
# match a pattern, so that they are clocked that buffer's delay late, and
# returns the number of gates
proc clock_delay_gates {patterns cell} {
    set block [ord::get_db_block]
    set delayed 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set out [[$gate findITerm GCLK] getNet]
        if {$out eq "NULL"} continue
        set registers [clock_registers_below $out]
        set found 0
        foreach pattern $patterns {
            if {[lsearch -glob $registers $pattern] >= 0} { set found 1 }
        }
        if {!$found} continue
        insert_buffer -net [$out getName] -buffer_cell $cell -buffer_name [$gate getName]_late
        incr delayed
    }
    return $delayed
}

# Names of the instances that a clock net reaches through buffers
proc clock_registers_below {net} {
    set names {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend names {*}[clock_registers_below [[$inst findITerm Y] getNet]]
        } else {
            lappend names [$inst getName]
        }
    }
    return $names
}
