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
# slice. The spine holds the codebook in two pairs that face each other
# across a pin channel: four 16.72 um SRAMs, two 9.72 um channels and 1.08 um
# toward each slice.
set unit         [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster pqs_slice]
set slice_width  [expr {[$slice_master getWidth] / double($unit)}]
set slice_height [expr {[$slice_master getHeight] / double($unit)}]
set codebook     [macro_instances $codebook_ram]
lassign [macro_size [[lindex $codebook 0] getMaster] R0] ram_width ram_height
set channel      9.72
set side_gap     1.08
set slice_gap    10.0
set spine_width  [expr {4 * $ram_width + 2 * $channel + 2 * $side_gap}]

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
# SRAMs 0 and 1 face each other across the west channel, 2 and 3 across the
# east one, backs toward the slices, just north of the north slices' pin band.
set pin_band 20.0
set ram_y [expr {$centre_y + $slice_gap / 2 + $pin_band + $side_gap}]
set ram_x0 [expr {$slice_width + $side_gap}]
set ram_places [list \
    0 $ram_x0                                             right \
    1 [expr {$ram_x0 + $ram_width + $channel}]            left  \
    2 [expr {$ram_x0 + 2 * $ram_width + $channel}]        right \
    3 [expr {$ram_x0 + 3 * $ram_width + 2 * $channel}]    left]
foreach {index x side} $ram_places {
    set inst [lindex $codebook $index]
    macro_place_facing $inst $x $ram_y $side
    macro_snap_to_tracks $inst M5 M4
}
set ram_top [expr {$ram_y + $ram_height}]
puts "floorplan: codebook from [format %.2f $ram_y] to [format %.2f $ram_top] um, die top [format %.2f $die_height] um"

# --------------------------------------------------------------------------
# Taps and keep-outs
# --------------------------------------------------------------------------
set keep_out 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $keep_out -halo_width_y $keep_out

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Streams, core clock and core reset on the south edge of the spine. The
# result stream, AHB-Lite, fabric clock and reset, and test ports on the
# north edge, above the two pin channels where the codebook reaches the top.
set spine_lx [expr {$slice_width + $side_gap}]
set spine_ux [expr {$die_width - $slice_width - $side_gap}]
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
set west_channel [list [expr {$ram_x0 + $ram_width + 1.0}] [expr {$ram_x0 + $ram_width + $channel - 1.0}]]
set east_channel [list [expr {$ram_x0 + 3 * $ram_width + $channel + 1.0}] [expr {$ram_x0 + 3 * $ram_width + 2 * $channel - 1.0}]]
set_io_pin_constraint -region bottom:[format %.3f $spine_lx]-[format %.3f $spine_ux] -pin_names $south
set_io_pin_constraint -region top:[format %.3f [lindex $west_channel 0]]-[format %.3f [lindex $west_channel 1]] -pin_names $north_west
set_io_pin_constraint -region top:[format %.3f [lindex $east_channel 0]]-[format %.3f [lindex $east_channel 1]] -pin_names $north_east
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

flow_save_stage $build/floorplan floorplan
