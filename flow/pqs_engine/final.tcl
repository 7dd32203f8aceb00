# ==========================================================================
# final.tcl  Engine fill and final database
# ==========================================================================

source flow/pqs_engine/setup.tcl
set ::clock_tree_built 1
flow_load_stage $build/route/route.odb $func_sdc

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
# Plain fill of both flavours, because an SLVT cell's implant needs an SLVT
# filler beside it. Decap cells placed after routing can break spacing to
# the routed M1 and M2 wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

flow_check_rules $build/final final
flow_save_stage $build/final final
