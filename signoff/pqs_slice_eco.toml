# ==========================================================================
# pqs_slice_eco.toml  Slice sign-off settings, ECO revision
# ==========================================================================

include = "signoff/pqs_slice.limits.toml"
design = "designs/pqs_slice_eco.json"

[files]
synth = "build/pqs_slice_eco/synth/pqs_slice.v"
def = "build/pqs_slice_eco/final/final.def"
gds = "build/pqs_slice_eco/final/pqs_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/pqs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pqs_slice_shift.sdc"]

# Port budgets, drivers and loads as in the base revision
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Distance table bank, typical view only
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

# Scan flops, their chains and the clock gates' test enables
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched after placement"

# Activity of the workload run, over the scan of its list
[power]
workload = "test=workload,eco"
from_ns = "workload_scan_start_ns"
to_ns = "workload_scan_end_ns"

# The ECO is a change of the routed base slice. Its outline, pins, ports
# and clock tree stay; the SRAMs are fixed cells that the ECO script never
# moves.
[frozen]
start = "build/pqs_slice/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300
