# ==========================================================================
# setup.tcl  Engine views, names and settings
# ==========================================================================

source flow/lib/views.tcl
source flow/lib/stage.tcl
source flow/lib/macros.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl

set design       pqs_engine
set build        [flow_setting FLOW_BUILD build/pqs_engine]
set slice_build  [flow_setting SLICE_BUILD build/pqs_slice]
set func_sdc     constraints/pqs_engine_func.sdc
set shift_sdc    constraints/pqs_engine_shift.sdc
set codebook_ram fakeram_256x128

# Slow corner; the slice enters as a hard block through its abstract
flow_read_views {L SL} SS [list $codebook_ram fakeram7_128x64] \
    [list $slice_build/abstract/pqs_slice.lef $slice_build/abstract/pqs_slice_ss.lib]

# Synchronizer flops stay plain and out of the chains
set plain_registers {*_sync.stage_1* *_sync.stage_2*}

set timing_groups {}
