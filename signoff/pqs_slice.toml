# ==========================================================================
# pqs_slice.toml  Slice sign-off settings
# ==========================================================================

include = "signoff/pqs_slice.limits.toml"
design = "designs/pqs_slice.json"

[files]
synth = "build/pqs_slice/synth/pqs_slice.v"
def = "build/pqs_slice/final/final.def"
gds = "build/pqs_slice/final/pqs_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/pqs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pqs_slice_shift.sdc"]

# Port budgets of the slice, derived from the engine: the top's register
# drives each slice input through the spine and takes each output the same
# way, so the 909 ps period is split evenly between the levels.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# Every port in shift, a quarter of the 10 ns period on each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads, as at the engine's ports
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
workload = "test=workload"
from_ns = "workload_scan_start_ns"
to_ns = "workload_scan_end_ns"

# The floorplan check fails on a copy with one bank turned and one pin moved
[[fault]]
name = "turned_bank"
build = "make slice-damage"
command = "make slice-check-db"
says = "FAIL"
needs = ["build/pqs_slice/place/place.odb"]
