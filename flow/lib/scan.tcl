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
# stripes, cut into equal parts. Flops are grouped by clock first, so that a
# chain changes clock at most twice, and flops of another clock than the
# ports' stand inside their chain, never next to a scan port: a port path
# from such a flop would be a functional crossing.
proc scan_stitch {chains scan_in scan_out {port_clock core_clk} {stripe_um 5.4}} {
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
    set flops [lsort -index 0 $flops]

    set total [llength $flops]
    if {$total < $chains} { error "scan: $total scan flops for $chains chains" }
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set own {}
        set other {}
        foreach entry [lrange $flops $first $last] {
            if {[lindex $entry 0] eq $port_clock} { lappend own $entry } else { lappend other $entry }
        }
        set half [expr {[llength $own] / 2}]
        set ordered [concat [lrange $own 0 [expr {$half - 1}]] $other [lrange $own $half end]]
        if {[llength $other] && [llength $own] < 2} { error "scan: chain $chain has no $port_clock flop to end on" }

        set previous [scan_port_net [lindex $scan_in $chain]]
        foreach entry $ordered {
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
        lappend lengths [expr {$last - $first + 1}]
    }
    puts "scan: $total flops in $chains chains of [join $lengths {, }]"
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
