# ==========================================================================
# synth.tcl  Synthesis of one level for the slow corner
# ==========================================================================
# Settings come from the environment (tools.mk passes them).

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top      [setting SYNTH_TOP]
set out      [setting SYNTH_OUT]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count [setting SYNTH_THREADS 8]

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# The first file sets the time unit (ps); the macro views come last.
foreach vt [setting SYNTH_VT "L"] {
    foreach group {INVBUF_%sVT_SS_nldm_220122.lib.gz AO_%sVT_SS_nldm_211120.lib.gz OA_%sVT_SS_nldm_211120.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro [setting SYNTH_MACROS] {
    read_liberty $lib_dir/$macro.lib
}
foreach extra [setting SYNTH_EXTRA_LIBS] {
    read_liberty $extra
}

# Scan-ready flops only: every flop has a scan twin of the same drive
# (DFFHQNx1-3 to SDFHx1-3). DFFHQx4, the asynchronous and falling-edge
# flops and the latches have none. Scan flops and clock gates are placed by
# the flow and by clock gating, never by mapping.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQNx1_* DFFL* DHLx* DLLx* SDF* ICG*]
unset_dont_use ICGx4_ASAP7_75t_*

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
set read_options [list -top $top]
foreach parameter [setting SYNTH_PARAMETERS] {
    lappend read_options -parameter $parameter
}
foreach box [setting SYNTH_BLACKBOXES] {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}[setting SYNTH_FILES]

# Registers keep their source names (pointer registers that are equal in
# the base revision included), and no register holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates on load-enabled registers, allocation loop excluded. ICGx4
# has nearly the area of ICGx1 and drives a set of about 15 registers;
# with ICGx1 every set was split into gates of five to seven registers,
# 947 in a slice, and the tree builder put a buffer under each.
set gating_options [list -cells ICGx4_ASAP7_75t_[lindex [setting SYNTH_VT L] 0]]
if {[setting SYNTH_GATING_MAX_BITS] ne ""} {
    lappend gating_options -max_bits [setting SYNTH_GATING_MAX_BITS]
}
if {[setting SYNTH_GATING_EXCEPT] ne ""} {
    lappend gating_options -except [setting SYNTH_GATING_EXCEPT]
}
set_clock_gating {*}$gating_options

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------
file mkdir $out/stages $out/hints
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

write_netlist -flat $out/$top.v
write_hints $out/hints
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
