# ==========================================================================
# check_floorplan_fault.tcl  Damaged copy of a placed level
# ==========================================================================
# Slice: mirrors one bank so that its pins face the die edge and moves one
# port to the west edge. Engine: mirrors the south-west slice so that its
# pins face the die edge. check_floorplan.tcl must fail on the copy.
# DAMAGE_SOURCE names the slice database to damage (the placed one unless
# set), DAMAGE_DB the copy, which may be the source itself in a scratch
# checkout.

source flow/lib/views.tcl
source flow/lib/macros.tcl
set level [flow_setting DAMAGE_LEVEL pqs_slice]

if {$level eq "pqs_slice"} {
    flow_read_views {L SL} SS {fakeram7_128x64}
    read_db [flow_setting DAMAGE_SOURCE build/pqs_slice/place/place.odb]

    set bank [lindex [macro_instances fakeram7_128x64] 0]
    $bank setPlacementStatus PLACED
    $bank setOrient [expr {[$bank getOrient] eq "R0" ? "MY" : "R0"}]
    $bank setPlacementStatus FIRM

    set block [ord::get_db_block]
    set pin [lindex [[$block findBTerm core_rst] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer 0 [expr {[[$block getDieArea] yMax] / 2}] $width [expr {[[$block getDieArea] yMax] / 2 + $height}]
} else {
    flow_read_views {L SL} SS {fakeram_256x128 fakeram7_128x64} \
        [list build/pqs_slice/abstract/pqs_slice.lef build/pqs_slice/abstract/pqs_slice_ss.lib]
    read_db build/pqs_engine/place/place.odb

    set slice [[ord::get_db_block] findInst u_slice_0]
    $slice setPlacementStatus PLACED
    $slice setOrient MY
    $slice setPlacementStatus FIRM
}

set damaged [flow_setting DAMAGE_DB build/$level/check_fault/damaged.odb]
file mkdir [file dirname $damaged]
write_db $damaged
