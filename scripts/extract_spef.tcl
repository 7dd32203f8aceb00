# ==========================================================================
# extract_spef.tcl  Parasitics of a routed level as SPEF
# ==========================================================================
# Run by the layout tool. CHECK_LEVEL names the level, CHECK_DB its routed
# database and CHECK_SPEF the output.

source flow/lib/views.tcl

set level     [flow_setting CHECK_LEVEL pqs_slice]
set db_file   [flow_setting CHECK_DB build/$level/final/final.odb]
set spef_file [flow_setting CHECK_SPEF build/checks/spef/$level.spef]
if {![file exists $db_file]} { error "extract_spef: no routed database $db_file" }

read_db $db_file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules

file mkdir [file dirname $spef_file]
write_spef $spef_file
puts "extract_spef: $level parasitics in $spef_file"
