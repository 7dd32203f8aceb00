# ==========================================================================
# scan.tcl  Scan flop swap and stitching by placement
# ==========================================================================
# ASAP7 scan flops (SDFHx1-3) have only QN, like the plain DFFHQNx1-3 that
# synthesis maps to, so D, CLK and QN carry over and every chain inverts at
# each flop.

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Replaces each plain flop by the scan flop of the same drive and flavour,
# and ties the test enable of every clock gate to scan_en.
proc scan_swap {exclude} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_port_net scan_en]
    set swapped 0
    set kept 0
    set gates 0

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]

        if {[regexp {^ICGx\d+.*_ASAP7_75t_(L|SL|R)$} $master_name]} {
            set test [$inst findITerm SE]
            set old [$test getNet]
            $test disconnect
            scan_drop_tie $old
            $test connect $enable
            incr gates
            continue
        }

        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} continue
        set name [$inst getName]
        if {[scan_excluded $name $exclude]} {
            incr kept
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} { error "scan: no scan twin for $master_name" }

        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped, $kept left plain, $gates clock gate test enables on scan_en"
    return $swapped
}

# Removes the tie cell, and the buffers behind it, that drove a net whose
# last load has just been taken away
proc scan_drop_tie {net} {
    if {$net eq "NULL"} return
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} return
    }
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { scan_drop_tie $input }
}

# Clock port that reaches a register's clock pin, through clock gates and buffers
proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set through [[$driver getInst] findITerm CLK]
        if {$through eq "NULL"} { set through [[$driver getInst] findITerm A] }
        if {$through eq "NULL"} break
        set net [$through getNet]
    }
    return unknown
}

# Stitches the scan flops into chains by place: a serpentine over horizontal
# stripes, cut into equal parts. chain_clocks names the clock of each chain,
# and the flops of a clock are shared out over that clock's chains alone, so
# that no chain changes clock and the shift clocks may arrive skewed.
proc scan_stitch {scan_in scan_out chain_clocks {stripe_um 5.4}} {
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set stripe [expr {round($stripe_um * $unit)}]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFHx* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set band [expr {$y / $stripe}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend flops [list [scan_clock_root $inst] $band $along $inst]
    }
    set flops [lsort -integer -index 2 $flops]
    set flops [lsort -integer -index 1 $flops]

    set lengths {}
    set stitched 0
    foreach clock [lsort -unique $chain_clocks] {
        set members [lsearch -all -inline -exact -index 0 $flops $clock]
        set chains [lsearch -all -exact $chain_clocks $clock]
        set total [llength $members]
        if {$total < [llength $chains]} { error "scan: $total $clock scan flops for [llength $chains] chains" }
        set parts [llength $chains]
        set index 0
        foreach chain $chains {
            set first [expr {$index * $total / $parts}]
            set last [expr {($index + 1) * $total / $parts - 1}]
            incr index

            set previous [scan_port_net [lindex $scan_in $chain]]
            foreach entry [lrange $members $first $last] {
                set inst [lindex $entry 3]
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                    [$inst findITerm QN] connect $previous
                }
            }
            scan_drive_port [lindex $scan_out $chain] $previous
            dict set lengths $chain [expr {$last - $first + 1}]
            incr stitched [expr {$last - $first + 1}]
        }
    }
    if {$stitched != [llength $flops]} {
        error "scan: [expr {[llength $flops] - $stitched}] scan flops on a clock that no chain takes"
    }
    set lengths [lmap chain [lsort -integer [dict keys $lengths]] { dict get $lengths $chain }]
    puts "scan: [llength $flops] flops in [llength $chain_clocks] chains of [join $lengths {, }]"
    return $lengths
}

# Moves an output port from its tie cell to the end of a chain
proc scan_drive_port {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && $old ne $net} { scan_drop_tie $old }
}

# --------------------------------------------------------------------------
# Order by clock leaf
# --------------------------------------------------------------------------
proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Flops of the chain that ends at a scan output, first flop first, with the
# net on the first flop's scan input and the pin that takes the last flop's
# output towards the port. Buffers and inverters on the way are passed.
proc scan_chain_flops {scan_out} {
    set block [ord::get_db_block]
    set load [$block findBTerm $scan_out]
    set net [$load getNet]
    set flops {}
    set tail ""
    while {1} {
        set driver [scan_net_driver $net]
        if {$driver eq ""} {
            if {![llength [$net getBTerms]] || ![llength $flops]} { error "scan: no chain behind $scan_out" }
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {$tail eq ""} { set tail $load }
            if {[llength $flops] > 100000} { error "scan: $scan_out chain does not end" }
            lappend flops $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set sinks [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr sinks }
            }
            if {$tail eq "" && $sinks == 1} { set load [$inst findITerm A] }
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: $master [$inst getName] on the way to $scan_out"
        }
    }
    set head [[[lindex $flops end] findITerm SI] getNet]
    return [list [lreverse $flops] $head $tail]
}

# Removes the buffers and inverters left driving nothing, back to the
# first cell that still has a load
proc scan_drop_dangling {net} {
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return 0 }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    return [expr {1 + [scan_drop_dangling $input]}]
}

# Mean of early and late clock arrival at a pin, at one scene
proc scan_clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "scan: no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

# Orders each chain anew once the clock tree stands, keeping its flops,
# ports and length. The flops of one leaf net follow each other, so that
# most shifts see no skew. The leaf groups keep their order along the
# chain, and within each stretch of about segment flops the later clocked
# groups come first: a shift from a later to an earlier clock needs no hold
# buffer. Runs on placed wires and before any hold repair.
proc scan_order_by_leaf {scan_out {segment 64} {scene FF}} {
    set moved 0
    set dropped 0
    foreach port $scan_out {
        lassign [scan_chain_flops $port] flops head tail

        set groups [dict create]
        set index 0
        foreach inst $flops {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
            incr index
        }
        set entries {}
        dict for {leaf members} $groups {
            set sum 0
            foreach member $members { incr sum [lindex $member 0] }
            set pin [get_pins [[lindex $members 0 1] getName]/CLK]
            lappend entries [list [expr {double($sum) / [llength $members]}] [scan_clock_arrival $pin $scene] $members]
        }

        set ordered {}
        set stretch {}
        set count 0
        set entries [lsort -real -index 0 $entries]
        foreach entry $entries {
            lappend stretch $entry
            incr count [llength [lindex $entry 2]]
            if {$count < $segment && $entry ne [lindex $entries end]} continue
            foreach group [lsort -real -decreasing -index 1 $stretch] {
                foreach member [lindex $group 2] { lappend ordered [lindex $member 1] }
            }
            set stretch {}
            set count 0
        }
        if {[llength $ordered] != [llength $flops]} { error "scan: $port has [llength $ordered] of [llength $flops] flops" }

        set previous $head
        set released {}
        foreach inst $ordered {
            set si [$inst findITerm SI]
            if {[$si getNet] ne $previous} {
                lappend released [[$si getNet] getName]
                $si disconnect
                $si connect $previous
                incr moved
            }
            set previous [[$inst findITerm QN] getNet]
        }
        # The chain may end on a port buffer that is kept from repair, which
        # is released for the reconnection alone.
        if {[$tail getNet] ne $previous} {
            lappend released [[$tail getNet] getName]
            set kept [expr {[string match *dbITerm* $tail] && [[$tail getInst] isDoNotTouch]}]
            if {$kept} { [$tail getInst] setDoNotTouch 0 }
            $tail disconnect
            $tail connect $previous
            if {$kept} { [$tail getInst] setDoNotTouch 1 }
        }
        # Looked up by name, because an earlier removal may have taken the net.
        foreach name [lsort -unique $released] {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL"} { incr dropped [scan_drop_dangling $net] }
        }
        puts "scan: $port in [dict size $groups] leaf groups, [llength $ordered] flops"
    }
    puts "scan: $moved scan inputs moved, $dropped cells left without load removed"
    return $moved
}
