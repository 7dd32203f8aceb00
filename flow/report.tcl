# ==========================================================================
# report.tcl  Timing and size of a saved stage
# ==========================================================================
# Reads the stage's database afresh, so that the figures do not depend on
# what the stage's own session kept.

set level [expr {[info exists ::env(REPORT_LEVEL)] ? $::env(REPORT_LEVEL) : "pqs_slice"}]
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]
source flow/$level/setup.tcl

# Behind the tree, clocks are propagated and port budgets count from the
# tree's mean arrival; a routed stage is timed on extracted wires.
if {$stage in {clock route}} { set ::clock_tree_built 1 }
flow_load_stage $build/$stage/$stage.odb $func_sdc
if {$stage in {clock route}} { set_propagated_clock [all_clocks] }
flow_report_stage $build/$stage $stage $timing_groups [expr {$stage eq "route" ? "extracted" : "placement"}]
