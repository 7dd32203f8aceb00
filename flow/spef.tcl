# ==========================================================================
# spef.tcl  Parasitics of a level's final layout
# ==========================================================================

set level [expr {[info exists ::env(REPORT_LEVEL)] ? $::env(REPORT_LEVEL) : "pqs_slice"}]
source flow/$level/setup.tcl
read_db $build/final/final.odb

extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build/final/$design.spef
