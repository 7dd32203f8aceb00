# ==========================================================================
# handoff_check.tcl  Hand-off netlist, parasitics and constraints at one corner
# ==========================================================================
# Runs in the check folder, which holds nothing but the hand-off files and
# the lists of the kit's views. It serves sta and the layout tool alike.

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set layout [llength [info commands read_lef]]
set prefix [expr {$layout ? "layout" : "sta"}]

proc listed_files {list} {
    set handle [open $list]
    set files [split [string trim [read $handle]] "\n"]
    close $handle
    return $files
}

# The layout tool times with the flow's own options.
if {$layout} { source $::env(HANDOFF_LAYOUT_OPTIONS) }

# Views
if {$layout} {
    foreach file [listed_files lef.txt] { read_lef $file }
    foreach file [lsort [glob -nocomplain *.lef]] { read_lef $file }
}
foreach file [listed_files liberty_$corner.txt] { read_liberty $file }
foreach file [lsort [glob -nocomplain *_$corner.lib]] { read_liberty $file }

# Netlist, parasitics and constraints
set netlist [glob *.v]
read_verilog $netlist
link_design [file rootname $netlist]
read_spef [glob *.spef]
read_sdc ${mode}_$corner.sdc

# sta 3.1.0 takes a clock gate whose test enable is held at 1 for a
# constant and disables its clock arc, so the registers behind it lose
# their clock. The count tells the check which figures to trust.
with_output_to_variable disabled { report_disabled_edges }
set gates [regexp -all -line {\sCLK GCLK constant} $disabled]
puts "handoff_check: clock gate arcs disabled by case analysis $gates"

# Figures
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
report_checks -path_delay max -digits 2 > ${prefix}_setup_$corner.rpt
report_checks -path_delay min -digits 2 > ${prefix}_hold_$corner.rpt
puts [format "handoff_check: %s %s setup_slack_ps %.3f hold_slack_ps %.3f" $mode $corner $setup $hold]
