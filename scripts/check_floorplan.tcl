# ==========================================================================
# check_floorplan.tcl  Floorplan and scan targets of a placed level
# ==========================================================================
# Run by the layout tool from the project root. CHECK_LEVEL names the level
# (pqs_slice or pqs_engine), CHECK_DB its database and CHECK_STAGE (place or
# final) the stage that wrote it.

source flow/lib/views.tcl
source flow/lib/macros.tcl
source flow/lib/reports.tcl

set level [flow_setting CHECK_LEVEL pqs_slice]
set db_file [flow_setting CHECK_DB build/$level/place/place.odb]
set report_dir [flow_setting CHECK_REPORT build/$level/check]
set stage [flow_setting CHECK_STAGE place]
if {$level eq "pqs_slice"} {
    flow_read_views {L SL} SS {fakeram7_128x64}
} else {
    flow_read_views {L SL} SS {fakeram_256x128 fakeram7_128x64} \
        [list build/pqs_slice/abstract/pqs_slice.lef build/pqs_slice/abstract/pqs_slice_ss.lib]
}
read_db $db_file

set block [ord::get_db_block]
set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set lines {}

proc fail {text} { lappend ::failures $text }
proc note {name value} { lappend ::lines [format "%-28s %s" $name $value] }
proc um {value} { expr {$value / $::unit} }

# --------------------------------------------------------------------------
# Targets of each level
# --------------------------------------------------------------------------
if {$level eq "pqs_slice"} {
    # Placed; the tree, hold buffers and repairs bring the routed slice to 56%.
    set util_range      {50.0 55.0}
    if {$stage eq "final"} { set util_range {55.0 57.0} }
    set keep_out        1.08
    set top_layer       M6
    set chains          4
    set pointer_pattern {*u_allocator.loop_bank_pointer*}
    set pointer_flops   [flow_setting CHECK_POINTER_FLOPS 64]
    # In each bank row, from west to east, pins face east, east, west, west.
    set macro_rules     {fakeram7_128x64 {right right left left}}
} else {
    set util_range      {0.0 100.0}
    set keep_out        1.08
    set top_layer       M7
    set chains          4
    set pointer_pattern ""
    set macro_rules     {}
}

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------
# A routed database holds fill and decoupling cells, which neither count
# nor break a keep-out.
proc physical_only {inst} {
    expr {$::stage eq "final" && [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]}
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[physical_only $inst]} continue
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
note utilization_pct [format %.1f $utilization]
lassign $util_range low high
if {$utilization < $low || $utilization > $high} {
    fail "utilization [format %.1f $utilization]% outside $low to $high%"
}

# --------------------------------------------------------------------------
# Macros: inside the core, fixed, orientation by pin side, keep-outs
# --------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set rows {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is not fixed"
    }
    set row [expr {([$box yMin] + [$box yMax]) / 2 < $centre_y ? "south" : "north"}]
    dict lappend rows "[[$inst getMaster] getName] $row" [list [$box xMin] $inst]
}
foreach {rule_master sides} $macro_rules {
    foreach row {south north} {
        if {![dict exists $rows "$rule_master $row"]} { fail "no $rule_master in the $row row"; continue }
        set placed [lsort -integer -index 0 [dict get $rows "$rule_master $row"]]
        if {[llength $placed] != [llength $sides]} { fail "[llength $placed] $rule_master in the $row row, not [llength $sides]" }
        foreach entry $placed side $sides {
            if {$entry eq "" || $side eq ""} break
            set inst [lindex $entry 1]
            set facing [macro_pin_side $inst]
            if {$facing ne $side} { fail "macro [$inst getName] ([$inst getOrient]) in the $row row faces $facing, not $side" }
        }
    }
}
note macros "[llength $macros] ([join [lsort -unique [lmap inst $macros {$inst getOrient}]] {, }])"

if {$level eq "pqs_engine"} {
    # Slices two by two, pins toward the spine; at most 10 um between a north
    # and a south slice; a die of 1.5:1 (within 0.1)
    set die_width [um [$die dx]]
    set die_height [um [$die dy]]
    set aspect [expr {$die_width / $die_height}]
    note die_aspect [format %.3f $aspect]
    if {abs($aspect - 1.5) > 0.1} { fail "die aspect [format %.2f $aspect]:1, not about 1.5:1" }
    set quadrants {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "pqs_slice"} continue
        set box [$inst getBBox]
        set west [expr {[$box xMax] <= [$die xMax] / 2}]
        set south [expr {[$box yMax] <= [$die yMax] / 2}]
        set want [dict get {11 R0 10 MX 01 MY 00 R180} $west$south]
        if {[$inst getOrient] ne $want} { fail "slice [$inst getName] is [$inst getOrient], not $want" }
        set side [macro_pin_side $inst]
        if {$side ne [expr {$west ? "right" : "left"}]} { fail "slice [$inst getName] pins face $side, not the spine" }
        dict set quadrants $west$south $box
    }
    foreach column {1 0} {
        if {[dict exists $quadrants ${column}1] && [dict exists $quadrants ${column}0]} {
            set gap [um [expr {[[dict get $quadrants ${column}0] yMin] - [[dict get $quadrants ${column}1] yMax]}]]
            note channel_[expr {$column ? "west" : "east"}]_um [format %.2f $gap]
            if {$gap > 10.0 || $gap < 0} { fail "channel of [format %.2f $gap] um between the slices" }
        }
    }
    # Codebook as two pairs, one north and one south of the centre line, each
    # facing east and west across its channel from west to east, with the
    # read data pins at the end next to the centre line
    set pairs [dict create north {} south {}]
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        set box [$inst getBBox]
        if {[$box yMin] >= [$die yMax] / 2} {
            dict lappend pairs north [list [$box xMin] $inst]
        } elseif {[$box yMax] <= [$die yMax] / 2} {
            dict lappend pairs south [list [$box xMin] $inst]
        } else {
            fail "codebook [$inst getName] spans the centre line"
        }
    }
    dict for {half entries} $pairs {
        if {[llength $entries] != 2} { fail "[llength $entries] codebook SRAMs in the $half half, not 2"; continue }
        foreach entry [lsort -integer -index 0 $entries] want {right left} {
            set inst [lindex $entry 1]
            set side [macro_pin_side $inst]
            if {$side ne $want} { fail "codebook [$inst getName] pins face $side, not $want" }
            set read_y 0.0
            set reads 0
            foreach iterm [$inst getITerms] {
                if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
                set read_y [expr {$read_y + ([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0}]
                incr reads
            }
            set box [$inst getBBox]
            set toward_centre [expr {($read_y / $reads < ([$box yMin] + [$box yMax]) / 2.0) == ($half eq "north")}]
            if {!$toward_centre} { fail "codebook [$inst getName] read pins face away from the centre line" }
        }
    }
}

set intruders 0
set margin [expr {round($keep_out * $unit) - 1}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [physical_only $inst]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set zone [$macro getBBox]
        if {[$box xMax] > [$zone xMin] - $margin && [$box xMin] < [$zone xMax] + $margin &&
            [$box yMax] > [$zone yMin] - $margin && [$box yMin] < [$zone yMax] + $margin} {
            incr intruders
            if {$intruders <= 5} { fail "cell [$inst getName] within the keep-out of [$macro getName]" }
        }
    }
}
note keep_out_intruders $intruders

# --------------------------------------------------------------------------
# Pins: edge by port
# --------------------------------------------------------------------------
proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    set gaps [list left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
                   bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
    set edge left
    foreach {name gap} $gaps { if {$gap < [dict get $gaps $edge]} { set edge $name } }
    return $edge
}

set pin_faults 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    set box [$bterm getBBox]
    if {$level eq "pqs_slice"} {
        # East edge, within 22 um of the north end (the die's centre line)
        set want right
        set from_top [um [expr {[$die yMax] - [$box yMax]}]]
        if {$from_top > 22.0} { incr pin_faults; fail "pin $name is [format %.1f $from_top] um from the north end" }
    } elseif {[regexp {^(core_|code_|query_)} $name]} {
        set want bottom
    } else {
        set want top
    }
    if {$edge ne $want} { incr pin_faults; if {$pin_faults <= 10} { fail "pin $name on the $edge edge, not $want" } }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getRoutingLevel]
            if {$layer > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} { fail "pin $name above $top_layer" }
        }
    }
}
note pin_faults $pin_faults

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
    fail "signal routing reaches level [$block getMaxRoutingLayer], above $top_layer"
}
note max_routing_layer [$block getMaxRoutingLayer]
if {$level eq "pqs_slice"} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                    fail "supply wire of [$net getName] on [$layer getName]"
                    break
                }
            }
        }
    }
}

# --------------------------------------------------------------------------
# Scan chains: traced back from each scan output through buffers
# --------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

set chained {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    if {$out_term eq "NULL" || $in_term eq "NULL"} { fail "no scan port for chain $chain"; continue }
    set net [$out_term getNet]
    set length 0
    set reached 0
    while {$net ne "NULL" && $length < 100000} {
        if {[llength [$net getBTerms]] && [lsearch -exact [lmap term [$net getBTerms] {$term getName}] "scan_in\[$chain\]"] >= 0} {
            set reached 1
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr length
            dict set chained [$inst getName] $chain
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    note chain_$chain $length
    if {!$reached} { fail "chain $chain does not lead from scan_out\[$chain\] back to scan_in\[$chain\]" }
}

set plain {}
set unchained 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $chained [$inst getName]]} { incr unchained }
    if {[string match DFF* $master]} { lappend plain [$inst getName] }
}
note unchained_scan_flops $unchained
note plain_flops [llength $plain]
if {$unchained} { fail "$unchained scan flops are in no chain" }
foreach name $plain {
    if {![string match {*_sync.stage_[12]*} $name]} { fail "flop $name is not a scan flop"; break }
}

# scan_en reaches every scan flop and clock gate through a buffer tree
set frontier [list [[$block findBTerm scan_en] getNet]]
set enable_sinks 0
set widest 0
for {set depth 0} {[llength $frontier] && $depth < 32} {incr depth} {
    set next {}
    foreach net $frontier {
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm Y] getNet]
            } else {
                incr enable_sinks
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    set frontier $next
}
note scan_enable_sinks $enable_sinks
note scan_enable_fanout $widest
# The placement stage limits fanout to 48, which the scan enable tree keeps.
# Repair after placement may join two of its nets, so a routed database is
# left to sign-off's fanout check.
if {$stage eq "place" && $widest > 48} { fail "scan_en drives $widest pins from one net, more than the tree's fanout of 48" }
if {$enable_sinks < [dict size $chained]} { fail "scan_en reaches $enable_sinks pins, fewer than the [dict size $chained] scan flops" }

# --------------------------------------------------------------------------
# Bank pointer registers kept by name
# --------------------------------------------------------------------------
if {$pointer_pattern ne ""} {
    set pointers 0
    foreach inst [$block getInsts] {
        if {[string match $pointer_pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} { incr pointers }
    }
    note bank_pointer_flops $pointers
    if {$pointers != $pointer_flops} { fail "$pointers bank pointer flops, not $pointer_flops" }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
file mkdir $report_dir
set report [open $report_dir/check.txt w]
foreach line $lines { puts $report $line; puts $line }
foreach failure $failures { puts $report "FAIL $failure"; puts "FAIL $failure" }
close $report
if {[llength $failures]} {
    puts "check_floorplan: $level FAILED ([llength $failures] findings)"
    exit 1
}
puts "check_floorplan: $level passed"
