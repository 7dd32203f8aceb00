# ==========================================================================
# handoff_check.tcl  Hand-off netlist, parasitics and constraints at one corner
# ==========================================================================
# Runs in the check folder, which holds nothing but the hand-off files and
# the list of the kit's Liberty files.

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)

# Views
set handle [open liberty_$corner.txt]
foreach file [split [string trim [read $handle]] "\n"] { read_liberty $file }
close $handle
foreach file [lsort [glob -nocomplain *_$corner.lib]] { read_liberty $file }

# Netlist, parasitics and constraints
set netlist [glob *.v]
read_verilog $netlist
link_design [file rootname $netlist]
read_spef [glob *.spef]
read_sdc $mode.sdc

# A clock gate whose SE is held at 1 passes the clock, but sta disables its
# clock arc as constant, so the registers behind it lose their clock.
with_output_to_variable disabled { report_disabled_edges }
set gates [regexp -all -line {\sCLK GCLK constant} $disabled]
puts "handoff_check: clock gate arcs disabled by case analysis $gates"

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
report_checks -path_delay max -digits 2 > setup_$corner.rpt
report_checks -path_delay min -digits 2 > hold_$corner.rpt
puts [format "handoff_check: %s %s setup_slack_ps %.3f hold_slack_ps %.3f" $mode $corner $setup $hold]
