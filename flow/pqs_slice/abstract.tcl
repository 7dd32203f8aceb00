# ==========================================================================
# abstract.tcl  Slice abstract and timing view for the engine
# ==========================================================================

source flow/pqs_slice/setup.tcl
set stage [flow_setting ABSTRACT_STAGE clock]

# Behind the tree the view carries the clock's latency and pin load.
if {$stage ne "place"} { set ::clock_tree_built 1 }
flow_load_stage $build/$stage/$stage.odb $func_sdc
if {$stage ne "place"} { set_propagated_clock [all_clocks] }

# The view leaves out the SDC's port drivers (checked: the same view with
# and without set_driving_cell), so the engine's own drivers count once.
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
# One corner a session, so that each view has its own clock-to-output.
file mkdir $build/abstract
set view [string tolower $corner]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
}
write_timing_model -library_name ${design}_$view $build/abstract/${design}_$view.lib
