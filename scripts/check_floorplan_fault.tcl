# ==========================================================================
# check_floorplan_fault.tcl  Damaged copy of the placed slice
# ==========================================================================
# Mirrors one bank so that its pins face the die edge and moves one port to
# the west edge; check_floorplan.tcl must fail on the copy. DAMAGE_DB names
# the copy, which may be the placed database itself in a scratch checkout.

source flow/lib/views.tcl
source flow/lib/macros.tcl
flow_read_views {L SL} SS {fakeram7_128x64}
read_db build/pqs_slice/place/place.odb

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

set damaged [flow_setting DAMAGE_DB build/pqs_slice/check_fault/damaged.odb]
file mkdir [file dirname $damaged]
write_db $damaged
