# ==========================================================================
# floorplan.tcl  Slice outline, banks, pins, taps and scan flops
# ==========================================================================

source flow/pqs_slice/setup.tcl

read_verilog $build/synth/$design.v
link_design $design
read_sdc $func_sdc
flow_wire_rc

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# Cells and banks fill 56% of the core in the routed and filled layout. The
# synthesized cells, with every flop counted as its scan twin, grow by the
# tree, the hold buffers and the repairs; the growth is the ratio of routed
# to estimated cell area in the last routed run (4,613 over 4,220 um2 in
# slice_cells_2, taken as 1.10). The engine die is 1.5:1, with two slices
# and the slice gap in its height and two slices and the spine in its
# width, so a slice of height H is 0.75 (2 H + gap) - spine / 2 wide. A
# codebook SRAM and its keep-outs must fit beside the slice above the pin
# band, which sets the least height.
source flow/lib/outline.tcl
set utilization   0.56
set growth        [flow_setting FLOORPLAN_GROWTH 1.10]
set site_width    0.054
set row_height    0.270
set margin        1.08
set spine_width   $::outline(spine_width)
set slice_gap     $::outline(slice_gap)
set least_height  [expr {$::outline(pin_band) + $::outline(codebook_height) + 2 * $::outline(side_gap)}]

set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> drive vt]} {
        set plain [$inst getMaster]
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$plain getWidth]) * double([$plain getHeight]) / 1e6}]
    }
}
set cell_area [expr {[flow_cell_area] + $scan_growth}]
set core_area [expr {($cell_area * $growth + [flow_macro_area]) / $utilization}]

set low 10.0
set high 1000.0
for {set step 0} {$step < 60} {incr step} {
    set die_height [expr {($low + $high) / 2}]
    set die_width [expr {0.75 * (2 * $die_height + $slice_gap) - $spine_width / 2}]
    if {($die_width - 2 * $margin) * ($die_height - 2 * $margin) > $core_area} { set high $die_height } else { set low $die_height }
}
if {$die_height < $least_height} {
    set die_height $least_height
    set die_width [expr {$core_area / ($die_height - 2 * $margin) + 2 * $margin}]
}
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set rows  [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_width / $site_width))}]
puts "floorplan: cells [format %.0f $cell_area] um2, banks [format %.0f [flow_macro_area]] um2, core $sites sites x $rows rows"

initialize_floorplan -rows $rows -sites $sites -core_space $margin -site asap7sc7p5t
source $::platform_dir/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal M2-M6 -clock M2-M6

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------
scan_swap {}

# --------------------------------------------------------------------------
# Table banks
# --------------------------------------------------------------------------
# Two rows of four along the long edges, upright, pins facing the middle
# of the row: the two west banks face east and the two east banks face west.
# The outer banks' pins face the next bank's back across a channel, and the
# two inner banks share the middle channel, which is twice as wide. The
# banks are not turned, because the router finds no access to their M4 pins
# across a turned edge. The north row is mirrored, so that the address pins
# of both rows lie toward the middle of the slice. The east end of each row
# is left free for the pin corner, where the intake queue, the table write
# and the top-k list sit.
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_lx [expr {[$core xMin] / double($unit)}]
set core_ly [expr {[$core yMin] / double($unit)}]
set core_ux [expr {[$core xMax] / double($unit)}]
set core_uy [expr {[$core yMax] / double($unit)}]

set banks [macro_instances $bank_ram]
lassign [macro_size [[lindex $banks 0] getMaster] R0] bank_width bank_height
set corner_width 16.2
set channel [expr {($core_ux - $core_lx - $corner_width - 4 * $bank_width) / 4}]
set columns [list \
    $core_lx                                                  right \
    [expr {$core_lx + $bank_width + $channel}]                right \
    [expr {$core_lx + 2 * $bank_width + 3 * $channel}]        left  \
    [expr {$core_lx + 3 * $bank_width + 4 * $channel}]        left]

for {set index 0} {$index < 8} {incr index} {
    set bank [lindex $banks $index]
    lassign [lrange $columns [expr {2 * ($index % 4)}] [expr {2 * ($index % 4) + 1}]] x side
    if {$index < 4} {
        macro_place_facing $bank $x $core_ly $side {R0 MY}
    } else {
        macro_place_facing $bank $x [expr {$core_uy - $bank_height - 0.048}] $side {MX R180}
    }
    macro_snap_to_tracks $bank M5 M4
}
puts "floorplan: banks [format %.2f $bank_width] x [format %.2f $bank_height] um, channels [format %.2f $channel] and [format %.2f [expr {2 * $channel}]] um"

# --------------------------------------------------------------------------
# Taps and keep-outs
# --------------------------------------------------------------------------
# No rows within 1.08 um of a bank, which keeps cells off the tracks that
# reach the bank pins.
set keep_out 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $keep_out -halo_width_y $keep_out

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# All pins on the east edge, which faces the spine, at its north end next to
# the die's centre line, beside the pin corner that the bank rows leave free.
# They take one M4 track each.
set die_uy [expr {[[[ord::get_db_block] getDieArea] yMax] / double($unit)}]
set pin_band $::outline(pin_band)
set pin_top [expr {$die_uy - $margin}]
set pin_bottom [expr {$pin_top - $pin_band}]
set_io_pin_constraint -region right:[format %.3f $pin_bottom]-[format %.3f $pin_top] -pin_names [lmap term [[ord::get_db_block] getBTerms] {$term getName}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

flow_save_stage $build/floorplan floorplan
