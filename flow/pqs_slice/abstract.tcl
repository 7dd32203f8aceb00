# ==========================================================================
# abstract.tcl  Slice abstract and timing view for the engine
# ==========================================================================

source flow/pqs_slice/setup.tcl
set stage [flow_setting ABSTRACT_STAGE final]

# The view carries the tree's latency and clock pin load, and leaves out
# the SDC's port drivers, so that the engine's own drivers count once.
set ::flow_views 1
if {$stage ne "place"} { set ::clock_tree_built 1 }
flow_load_stage $build/$stage/$stage.odb $func_sdc
if {$stage ne "place"} { set_propagated_clock [all_clocks] }

if {$stage in {route final}} {
    extract_parasitics {*}$::layout_options(extraction) -ext_model_file $::platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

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
