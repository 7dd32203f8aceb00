# ==========================================================================
# pqs_engine_common.sdc  Engine clocks, derates and port electrical
# ==========================================================================
# Units are ps and fF. The mode file sets core_period and fabric_period.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8   [all_clocks]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The codebook SRAM has a typical view only, so its arcs get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# --------------------------------------------------------------------------
# Port drivers and loads
# --------------------------------------------------------------------------
# Timing views are written without the drivers (flow_views set), because
# the view would count the clock port's driver into every arc.
if {![info exists ::flow_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]
