# ==========================================================================
# power.tcl  Engine grid in the spine and M8/M9 mesh over the slices
# ==========================================================================

source flow/pqs_engine/setup.tcl
flow_load_stage $build/floorplan/floorplan.odb $func_sdc

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Spine grid and mesh
# --------------------------------------------------------------------------
# Rails and M5/M6 straps as in the slice. Upright M7 straps of 0.544 um, the
# widest that M7 allows, run over the whole die at a 27th of the distance
# between the slices' two columns, VDD on the slice centres' lattice and
# VSS half a pitch from it, so that they land on every slice's pin sites in
# each orientation; the slice draws its pins on the same lattice. Level M8 and
# upright M9 straps of 1.6 um every 8 um for each rail carry the bumps'
# current across the die; M8 and M9 hold no signal. Sixteen cuts at each
# crossing above M7 are far more than the current needs, and keep the via
# count that the layout checks read within bounds.
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set m7_width 0.544
set slice_centres {}
foreach inst [macro_instances pqs_slice] {
    set box [$inst getBBox]
    lappend slice_centres [expr {([$box xMin] + [$box xMax]) / 2}]
}
set slice_centres [lsort -integer -unique $slice_centres]
if {[llength $slice_centres] != 2} { error "power: slices stand in [llength $slice_centres] columns, not two" }
set stack_pitch [expr {([lindex $slice_centres 1] - [lindex $slice_centres 0]) / 27 / double($unit)}]
set lattice [expr {[lindex $slice_centres 0] / double($unit)}]
set core_lx [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($unit)}]
set m7_offset [expr {$lattice - $core_lx}]
set m7_offset [expr {$m7_offset - $stack_pitch * floor($m7_offset / $stack_pitch)}]

# A VSS strap ahead of the first VDD strap, where it fits, so that the west
# slices' outermost VSS sites have a strap too.
set m7_first POWER
if {$m7_offset >= ($stack_pitch + $m7_width) / 2} {
    set m7_offset [expr {$m7_offset - $stack_pitch / 2}]
    set m7_first GROUND
}
puts "power: M7 straps every [format %.3f $stack_pitch] um, centred from [format %.3f [expr {$core_lx + $m7_offset}]] um, $m7_first first"

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$stack_pitch / 2 - $m7_width}] \
    -pitch $stack_pitch -offset [format %.3f $m7_offset] -starts_with $m7_first
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08} -max_rows 4 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114} -max_rows 4 -max_columns 4

# --------------------------------------------------------------------------
# Slices and codebook
# --------------------------------------------------------------------------
# Each slice's M6 pin sites meet the M7 straps above them. The codebook's
# level M4 pins meet the upright M5 straps, as in the kit's grid.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells pqs_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name codebook -voltage_domains CORE -macro -cells $codebook_ram -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid codebook -layers {M4 M5}

pdngen

# Every supply pin site of every slice must meet its strap.
foreach inst [macro_instances pqs_slice] {
    set box [$inst getBBox]
    set sites 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] { incr sites [llength [$mpin getGeometry]] }
    }
    set landed 0
    foreach net_name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] || [$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]} continue
                if {[$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} continue
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                if {[[$via getBottomLayer] getName] eq "M6"} { incr landed }
            }
        }
    }
    puts "power: [$inst getName] has $landed of $sites supply pin sites on a strap"
    if {$landed != $sites} { error "power: [$inst getName] has [expr {$sites - $landed}] supply pin sites off the M7 straps" }
}

# --------------------------------------------------------------------------
# Bumps
# --------------------------------------------------------------------------
# Flip-chip bumps of 16 um on a 43.2 um grid for each rail, centred on
# the die. The VSS grid is shifted by half a pitch in x and y, so that the
# nearest bumps of the two rails stand 30.5 um apart. Each bump feeds every
# M9 strap of its rail under its pad, at five points 3.2 um apart along the
# strap, which are written as sign-off's power sources.
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die xMax] / double($unit)}]
set die_height [expr {[$die yMax] / double($unit)}]
set bump_pitch 43.2
set pad 16.0
set half [expr {$bump_pitch / 2}]
set columns [expr {int(floor(($die_width - $pad) / $half)) + 1}]
set rows [expr {int(floor(($die_height - $pad) / $half)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $half) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $half) / 2}]
set sources [open $build/power/bumps.toml w]
foreach net {VDD VSS} parity {0 1} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        }
    }
    set straps [lsort -real -unique $straps]
    set points {}
    set bumps 0
    for {set column $parity} {$column < $columns} {incr column 2} {
        set x [expr {$x0 + $column * $half}]
        for {set row $parity} {$row < $rows} {incr row 2} {
            set y [expr {$y0 + $row * $half}]
            incr bumps
            foreach strap $straps {
                if {abs($strap - $x) > $pad / 2 - 0.8} continue
                foreach offset {-6.4 -3.2 0.0 3.2 6.4} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
                }
            }
        }
    }
    puts "power: $bumps $net bumps, [llength $points] feed points"
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

flow_check_rules $build/power power 0
flow_save_stage $build/power power
