# ==========================================================================
# setup.tcl  Engine views, names and settings
# ==========================================================================

source flow/lib/views.tcl
source flow/lib/stage.tcl
source flow/lib/macros.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
source flow/lib/repair.tcl

set design       pqs_engine
set build        [flow_setting FLOW_BUILD build/pqs_engine]
set slice_build  [flow_setting SLICE_BUILD build/pqs_slice]
set func_sdc     constraints/pqs_engine_func.sdc
set shift_sdc    constraints/pqs_engine_shift.sdc
set codebook_ram fakeram_256x128

# Slow corner, with the fast one added for hold from the tree on; the slice
# enters as a hard block through its abstract and timing views.
if {![info exists corners]} { set corners [flow_setting FLOW_CORNER SS] }
set corner [lindex $corners 0]
flow_read_views {L SL} $corners [list $codebook_ram fakeram7_128x64] \
    [list $slice_build/abstract/pqs_slice.lef $slice_build/abstract/pqs_slice_[string tolower $corner].lib]

# Synchronizer flops stay plain and out of the chains
set plain_registers {*_sync.stage_1* *_sync.stage_2*}

set timing_groups {}
