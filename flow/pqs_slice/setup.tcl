# ==========================================================================
# setup.tcl  Slice views, names and settings
# ==========================================================================

source flow/lib/views.tcl
source flow/lib/stage.tcl
source flow/lib/macros.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
source flow/lib/repair.tcl

set design    pqs_slice
set build     [flow_setting FLOW_BUILD build/pqs_slice]
set func_sdc  constraints/pqs_slice_func.sdc
set shift_sdc constraints/pqs_slice_shift.sdc
set bank_ram  fakeram7_128x64

# Slow corner, with the fast one added for hold from the tree on; a view of
# one corner is written with that corner alone. LVT, with SLVT where repair
# needs it.
if {![info exists corners]} { set corners [flow_setting FLOW_CORNER SS] }
set corner [lindex $corners 0]
flow_read_views {L SL} $corners [list $bank_ram]

# Endpoint groups reported apart: the allocation loop as a whole, its
# pointer registers in the allocator, its lane counts and flags, and the
# grant registers that the ECO will feed back
set timing_groups {
    allocation_loop   {*loop_*/D}
    loop_pointers     {u_allocator.loop_*/D}
    loop_lane_state   {g_lane*.u_lane.loop_*/D}
    grant_registers   {u_allocator.grant_*/D}
}
