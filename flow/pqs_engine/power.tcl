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
# Rails and M5/M6 straps as in the slice; the mesh is level M8 and upright M9
# over the whole die. Straps of 1.6 um need 1.0 um to their neighbour on M8
# and M9, and the via pitches keep the cut spacing of V6 and V8.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.2   -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.2   -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# --------------------------------------------------------------------------
# Slices and codebook
# --------------------------------------------------------------------------
# Each slice's M6 supply straps meet the M9 straps that cross them. The
# codebook's level M4 pins meet the upright M5 straps, as in the kit's grid.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells pqs_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch {0.34 0.08}
define_pdn_grid -name codebook -voltage_domains CORE -macro -cells $codebook_ram -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid codebook -layers {M4 M5}

pdngen

# --------------------------------------------------------------------------
# Bumps
# --------------------------------------------------------------------------
# Flip-chip bumps of 16 um on a 43.2 um grid for each rail. VDD bumps sit
# on every second VDD strap, VSS bumps on the VSS straps between them and
# half a pitch higher. Each bump feeds its strap at five points under its
# pad, which are written as sign-off's power sources.
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die xMax] / double($unit)}]
set die_height [expr {[$die yMax] / double($unit)}]
set bump_pitch 43.2
set pad 16.0
set sources [open $build/power/bumps.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} row_start [list [expr {$pad / 2 + 2.0}] [expr {$pad / 2 + 2.0 + $bump_pitch / 2}]] {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        }
    }
    set straps [lsort -real -unique $straps]
    set points {}
    set column 0
    foreach x $straps {
        if {$x < $pad / 2 || $x > $die_width - $pad / 2} continue
        if {$column % 2 == ($net eq "VDD" ? 0 : 1)} {
            for {set y $row_start} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
                foreach offset {-6.4 -3.2 0.0 3.2 6.4} {
                    lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
                }
            }
        }
        incr column
    }
    puts "power: [expr {[llength $points] / 5}] $net bumps"
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

flow_check_rules $build/power power 0
flow_save_stage $build/power power
