# ==========================================================================
# floorplan.tcl  Engine outline, slices, codebook, pins and taps
# ==========================================================================

source flow/pqs_engine/setup.tcl

read_verilog $build/synth/$design.v
link_design $design
read_sdc $func_sdc
flow_wire_rc

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# Four slices two by two beside a spine, 10 um between a north and a south
# slice. The spine holds the codebook as two pairs, one north of the north
# slices' pin bands and one south of the south slices' bands; each pair faces
# across its own pin channel.
source flow/lib/outline.tcl
set unit         [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster pqs_slice]
set slice_width  [expr {[$slice_master getWidth] / double($unit)}]
set slice_height [expr {[$slice_master getHeight] / double($unit)}]
set codebook     [macro_instances $codebook_ram]
lassign [macro_size [[lindex $codebook 0] getMaster] R0] ram_width ram_height
set side_gap     $::outline(side_gap)
set slice_gap    $::outline(slice_gap)
set spine_width  $::outline(spine_width)
set channel      [expr {$spine_width - 2 * $ram_width - 2 * $side_gap}]

set site_width 0.054
set row_height 0.270
set sites [expr {int(ceil((2 * $slice_width + $spine_width) / $site_width))}]
set rows  [expr {int(floor((2 * $slice_height + $slice_gap) / $row_height))}]
# The core stops 1.08 um short of the north and south edges, so that the
# grid's rails and straps stay clear of the pins there.
set edge_margin 1.08
initialize_floorplan -rows $rows -sites $sites -core_space [list $edge_margin $edge_margin 0 0] -site asap7sc7p5t
source $::platform_dir/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal M2-M7 -clock M2-M7

set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die xMax] / double($unit)}]
set die_height [expr {[$die yMax] / double($unit)}]
set centre_y [expr {$die_height / 2}]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um ([format %.2f [expr {$die_width / $die_height}]]:1), spine [format %.2f $spine_width] um"

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------
scan_swap $plain_registers

# --------------------------------------------------------------------------
# Slices
# --------------------------------------------------------------------------
# West slices R0 (south) and MX (north), east slices MY (south) and R180
# (north): every slice's pins face the spine next to the centre line.
set east_x [expr {$die_width - $slice_width}]
# Slices snap to the M4 tracks, so the north ones start one track low.
set core_uy [expr {[[[ord::get_db_block] getCoreArea] yMax] / double($unit)}]
set north_y [expr {$core_uy - $slice_height - 0.048}]
set slice_places [list \
    u_slice_0 0       $edge_margin R0   right \
    u_slice_1 0       $north_y     MX   right \
    u_slice_2 $east_x $edge_margin MY   left  \
    u_slice_3 $east_x $north_y     R180 left]
foreach {name x y orient side} $slice_places {
    set inst [[ord::get_db_block] findInst $name]
    macro_place_facing $inst $x $y $side [list $orient]
}

# --------------------------------------------------------------------------
# Codebook
# --------------------------------------------------------------------------
# SRAMs 0 and 1 stand north of the north slices' pin bands, 2 and 3 south
# of the south slices' bands, 1.08 um clear of the pins. In each pair the
# west SRAM faces east and the east one west, backs toward the slices, and
# the read data pins lie at the end next to the centre line, where the
# distance units and the table broadcast are placed.
proc slice_pin_span {name} {
    set low 1e12
    set high -1e12
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set box [$iterm getBBox]
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
    }
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {$low / double($unit)}] [expr {$high / double($unit)}]]
}
set north_y [expr {[lindex [slice_pin_span u_slice_1] 1] + $side_gap}]
set south_y [expr {[lindex [slice_pin_span u_slice_0] 0] - $side_gap - $ram_height}]
set ram_x0 [expr {$slice_width + $side_gap}]
set ram_x1 [expr {$ram_x0 + $ram_width + $channel}]
set ram_places [list \
    0 $ram_x0 $north_y right {R0 MY}   \
    1 $ram_x1 $north_y left  {R0 MY}   \
    2 $ram_x0 $south_y right {MX R180} \
    3 $ram_x1 $south_y left  {MX R180}]
foreach {index x y side orients} $ram_places {
    set inst [lindex $codebook $index]
    macro_place_facing $inst $x $y $side $orients
    macro_snap_to_tracks $inst M5 M4
}
set core [[ord::get_db_block] getCoreArea]
if {$north_y + $ram_height > [$core yMax] / double($unit) || $south_y < [$core yMin] / double($unit)} {
    error "floorplan: the codebook does not fit beside the slices ($south_y to [expr {$north_y + $ram_height}] um)"
}
puts "floorplan: codebook from [format %.2f $north_y] and from [format %.2f $south_y] um, channel [format %.2f $channel] um, die top [format %.2f $die_height] um"

# --------------------------------------------------------------------------
# Taps and keep-outs
# --------------------------------------------------------------------------
set keep_out 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $keep_out -halo_width_y $keep_out

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Streams, core clock and core reset on the south edge, above the south
# pair's channel. The result stream, AHB-Lite, fabric clock and reset, and
# test ports on the north edge above the north pair's channel, AHB-Lite in
# its west half.
set south {}
set north_west {}
set north_east {}
foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[regexp {^(code_|query_|core_)} $name]} {
        lappend south $name
    } elseif {[regexp {^(ahb_|fabric_)} $name]} {
        lappend north_west $name
    } else {
        lappend north_east $name
    }
}
# Pins keep 1 um from the SRAMs' sides, where the SRAMs block M1 to M4.
set channel_lx [expr {$ram_x0 + $ram_width + 1.0}]
set channel_ux [expr {$ram_x1 - 1.0}]
set channel_mid [expr {($channel_lx + $channel_ux) / 2}]
set_io_pin_constraint -region bottom:[format %.3f $channel_lx]-[format %.3f $channel_ux] -pin_names $south
set_io_pin_constraint -region top:[format %.3f $channel_lx]-[format %.3f $channel_mid] -pin_names $north_west
set_io_pin_constraint -region top:[format %.3f $channel_mid]-[format %.3f $channel_ux] -pin_names $north_east
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

flow_save_stage $build/floorplan floorplan
