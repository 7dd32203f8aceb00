# ==========================================================================
# report.tcl  Timing and size of a saved stage
# ==========================================================================
# Reads the stage's database afresh, at the corner that FLOW_CORNER names,
# so that the figures do not depend on what the stage's own session kept.

set level [expr {[info exists ::env(REPORT_LEVEL)] ? $::env(REPORT_LEVEL) : "pqs_slice"}]
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]
source flow/$level/setup.tcl

# Behind the tree, clocks are propagated and port budgets count from the
# tree's mean arrival; a routed stage is timed on extracted wires.
set routed [expr {$stage in {route final}}]
if {$stage in {clock route final}} { set ::clock_tree_built 1 }
flow_load_stage $build/$stage/$stage.odb $func_sdc
if {$stage in {clock route final}} { set_propagated_clock [all_clocks] }

set name [expr {$corner eq "SS" ? $stage : "${stage}_[string tolower $corner]"}]
flow_report_stage $build/$stage $name $timing_groups [expr {$routed ? "extracted" : "placement"}]
