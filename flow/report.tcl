# ==========================================================================
# report.tcl  Timing and size of a saved stage
# ==========================================================================
# Reads the stage's database afresh, so that the figures do not depend on
# what the stage's own session kept.

set level [expr {[info exists ::env(REPORT_LEVEL)] ? $::env(REPORT_LEVEL) : "pqs_slice"}]
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]
source flow/$level/setup.tcl
flow_load_stage $build/$stage/$stage.odb $func_sdc
flow_report_stage $build/$stage $stage $timing_groups
