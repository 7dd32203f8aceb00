# ==========================================================================
# power.tcl  Slice power grid, M1 to M6, supply pins on M6
# ==========================================================================

source flow/pqs_slice/setup.tcl
flow_load_stage $build/floorplan/floorplan.odb $func_sdc

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
# Rails on M1 and M2, upright M5 straps and level M6 straps every 5.4 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# Banks
# --------------------------------------------------------------------------
# The banks' level M4 supply pins meet the upright M5 straps that cross them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_ram -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# --------------------------------------------------------------------------
# Supply pins
# --------------------------------------------------------------------------
# The engine's upright M7 straps land on the M6 straps on a lattice of
# half-pitch steps from the slice's vertical centre line, VDD on even and
# VSS on odd steps. The pitch is a 27th of the distance between the west
# and east slices' centres in the engine, which the engine's floorplan
# sets from the slice's width and the spine, so that the lattice
# of both columns of slices is one. Each landing is a pin of its own, 0.544
# um wide like the M7 strap, so that the engine's drop analysis draws the
# slice's current where the mesh feeds it and not at the centre of a strap.
# The pattern is symmetric about both centre lines, so every orientation
# lands. The same sites feed the slice's own drop analysis.
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set slice_width [expr {[$die xMax] - [$die xMin]}]
set site [expr {round(0.054 * $unit)}]
source flow/lib/outline.tcl
set engine_sites [expr {(2 * $slice_width + round($::outline(spine_width) * $unit) + $site - 1) / $site}]
set centre_distance [expr {$engine_sites * $site - $slice_width}]
if {$centre_distance % 54} { error "power: slice centres $centre_distance units apart, not on whole sites" }
set stack_pitch [expr {$centre_distance / 27 / double($unit)}]
set pin_width 0.544
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $unit}]
puts "power: engine slice centres [expr {$centre_distance / double($unit)}] um apart, M7 stack pitch $stack_pitch um"
set sources [open $build/power/sources.toml w]
foreach net_name {VDD VSS} parity {0 1} {
    set net [[ord::get_db_block] findNet $net_name]
    set term [odb::dbBTerm_create $net $net_name]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    set points {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            set strap_lx [expr {[$box xMin] / double($unit)}]
            set strap_ux [expr {[$box xMax] / double($unit)}]
            set step [expr {$parity - 2 * int(($centre_x - $strap_lx) / $stack_pitch) - 2}]
            for {} {1} {incr step 2} {
                set x [expr {$centre_x + $step * $stack_pitch / 2}]
                if {$x + $pin_width / 2 > $strap_ux} break
                if {$x - $pin_width / 2 < $strap_lx} continue
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin [$box getTechLayer] \
                    [expr {round(($x - $pin_width / 2) * $unit)}] [$box yMin] \
                    [expr {round(($x + $pin_width / 2) * $unit)}] [$box yMax]
                $pin setPlacementStatus FIRM
                lappend points [format {["M6", %.3f, %.3f]} $x [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
            }
        }
    }
    if {![llength $points]} { error "power: no $net_name pin site on the M6 straps" }
    puts "power: [llength $points] $net_name pin sites"
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

# The chains are stitched after placement, so scan inputs are still open.
flow_check_rules $build/power power 0
flow_save_stage $build/power power
