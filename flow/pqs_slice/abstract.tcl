# ==========================================================================
# abstract.tcl  Slice abstract and timing view for the engine
# ==========================================================================

source flow/pqs_slice/setup.tcl
set stage [flow_setting ABSTRACT_STAGE place]
flow_load_stage $build/$stage/$stage.odb $func_sdc

# The engine's own port drivers stand in front of the slice pins, so the
# view must not count the slice's stand-in driver into its arcs.
set_drive 0 [all_inputs]

file mkdir $build/abstract
estimate_parasitics -placement
# One corner a session, so that each view has its own clock-to-output
set view [string tolower $corner]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
}
write_timing_model -library_name ${design}_$view $build/abstract/${design}_$view.lib
