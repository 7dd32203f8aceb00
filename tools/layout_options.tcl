# ==========================================================================
# layout_options.tcl  Layout tool options beyond OpenROAD's
# ==========================================================================

# Slew repair on global routes: limits that the tool tightens for nets into
# or over hardened blocks keep their own value and take no margin on top.
set ::layout_options(route_slew_repair) {-spare_tight_limits}
