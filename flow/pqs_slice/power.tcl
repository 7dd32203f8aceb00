# ==========================================================================
# power.tcl  Slice power grid, M1 to M6, supply pins on M6
# ==========================================================================

source flow/pqs_slice/setup.tcl
flow_load_stage $build/floorplan/floorplan.odb $func_sdc

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
# Rails on M1 and M2, upright M5 straps and level M6 straps every 5.4 um.
# The M6 straps are the slice's supply pins, which the engine's mesh meets.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# Banks
# --------------------------------------------------------------------------
# The banks' level M4 supply pins meet the upright M5 straps that cross them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_ram -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# The chains are stitched after placement, so scan inputs are still open.
flow_check_rules $build/power power 0
flow_save_stage $build/power power
