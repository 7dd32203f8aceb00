# ==========================================================================
# layout_options.tcl  Layout tool options beyond OpenROAD's
# ==========================================================================

# Design repair leaves inputs held by case analysis to their drivers.
set ::layout_options(case_ports) {-case_ports}

# Slew repair on global routes: limits that the tool tightens for nets into
# or over hardened blocks keep their own value and take no margin on top.
set ::layout_options(route_slew_repair) {-spare_tight_limits}

# Skew bound of the tree builder, in ps, which otherwise spends skew on timing.
set ::layout_options(tree_skew) {-max_skew 30}

# Extraction for timing views and reports.
set ::layout_options(extraction) {-for_timing}

# Gate inputs that carry one signal are timed one by one, as sign-off's
# timer and sta time them, so that repairs and reports read what sign-off
# reads. The tool's own default takes them to switch together.
set_joint_inputs 0
