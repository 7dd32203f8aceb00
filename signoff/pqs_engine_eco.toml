# ==========================================================================
# pqs_engine_eco.toml  Engine sign-off settings, ECO revision
# ==========================================================================

include = "signoff/pqs_engine.limits.toml"
design = "designs/pqs_engine_eco.json"

[files]
synth = "build/pqs_engine/synth/pqs_engine.v"
def = "build/pqs_engine_eco/final.def"
gds = "build/pqs_engine_eco/pqs_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/pqs_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pqs_engine_shift.sdc"]

# Scan ports in func, where they carry nothing: a third of the period keeps
# their wires through the spine in bounds
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Workload activity over the scan of the list, and the flip-chip bumps on
# M9 (16 um pads on a 43.2 um grid for each rail, the VSS grid shifted by
# 18.8 um in x and 21.6 um in y), each fed at five points along its strap
# under the pad
[power]
workload = "test=workload"
from_ns = "workload_scan_start_ns"
to_ns = "workload_scan_end_ns"
sources.VDD = [
    ["M9",  26.400,   3.600], ["M9",  26.400,   6.800], ["M9",  26.400,  10.000], ["M9",  26.400,  13.200], ["M9",  26.400,  16.400],
    ["M9",  26.400,  46.800], ["M9",  26.400,  50.000], ["M9",  26.400,  53.200], ["M9",  26.400,  56.400], ["M9",  26.400,  59.600],
    ["M9",  26.400,  90.000], ["M9",  26.400,  93.200], ["M9",  26.400,  96.400], ["M9",  26.400,  99.600], ["M9",  26.400, 102.800],
    ["M9",  26.400, 133.200], ["M9",  26.400, 136.400], ["M9",  26.400, 139.600], ["M9",  26.400, 142.800], ["M9",  26.400, 146.000],
    ["M9",  26.400, 176.400], ["M9",  26.400, 179.600], ["M9",  26.400, 182.800], ["M9",  26.400, 186.000], ["M9",  26.400, 189.200],
    ["M9",  26.400, 219.600], ["M9",  26.400, 222.800], ["M9",  26.400, 226.000], ["M9",  26.400, 229.200], ["M9",  26.400, 232.400],
    ["M9",  69.600,   3.600], ["M9",  69.600,   6.800], ["M9",  69.600,  10.000], ["M9",  69.600,  13.200], ["M9",  69.600,  16.400],
    ["M9",  69.600,  46.800], ["M9",  69.600,  50.000], ["M9",  69.600,  53.200], ["M9",  69.600,  56.400], ["M9",  69.600,  59.600],
    ["M9",  69.600,  90.000], ["M9",  69.600,  93.200], ["M9",  69.600,  96.400], ["M9",  69.600,  99.600], ["M9",  69.600, 102.800],
    ["M9",  69.600, 133.200], ["M9",  69.600, 136.400], ["M9",  69.600, 139.600], ["M9",  69.600, 142.800], ["M9",  69.600, 146.000],
    ["M9",  69.600, 176.400], ["M9",  69.600, 179.600], ["M9",  69.600, 182.800], ["M9",  69.600, 186.000], ["M9",  69.600, 189.200],
    ["M9",  69.600, 219.600], ["M9",  69.600, 222.800], ["M9",  69.600, 226.000], ["M9",  69.600, 229.200], ["M9",  69.600, 232.400],
    ["M9", 112.800,   3.600], ["M9", 112.800,   6.800], ["M9", 112.800,  10.000], ["M9", 112.800,  13.200], ["M9", 112.800,  16.400],
    ["M9", 112.800,  46.800], ["M9", 112.800,  50.000], ["M9", 112.800,  53.200], ["M9", 112.800,  56.400], ["M9", 112.800,  59.600],
    ["M9", 112.800,  90.000], ["M9", 112.800,  93.200], ["M9", 112.800,  96.400], ["M9", 112.800,  99.600], ["M9", 112.800, 102.800],
    ["M9", 112.800, 133.200], ["M9", 112.800, 136.400], ["M9", 112.800, 139.600], ["M9", 112.800, 142.800], ["M9", 112.800, 146.000],
    ["M9", 112.800, 176.400], ["M9", 112.800, 179.600], ["M9", 112.800, 182.800], ["M9", 112.800, 186.000], ["M9", 112.800, 189.200],
    ["M9", 112.800, 219.600], ["M9", 112.800, 222.800], ["M9", 112.800, 226.000], ["M9", 112.800, 229.200], ["M9", 112.800, 232.400],
    ["M9", 156.000,   3.600], ["M9", 156.000,   6.800], ["M9", 156.000,  10.000], ["M9", 156.000,  13.200], ["M9", 156.000,  16.400],
    ["M9", 156.000,  46.800], ["M9", 156.000,  50.000], ["M9", 156.000,  53.200], ["M9", 156.000,  56.400], ["M9", 156.000,  59.600],
    ["M9", 156.000,  90.000], ["M9", 156.000,  93.200], ["M9", 156.000,  96.400], ["M9", 156.000,  99.600], ["M9", 156.000, 102.800],
    ["M9", 156.000, 133.200], ["M9", 156.000, 136.400], ["M9", 156.000, 139.600], ["M9", 156.000, 142.800], ["M9", 156.000, 146.000],
    ["M9", 156.000, 176.400], ["M9", 156.000, 179.600], ["M9", 156.000, 182.800], ["M9", 156.000, 186.000], ["M9", 156.000, 189.200],
    ["M9", 156.000, 219.600], ["M9", 156.000, 222.800], ["M9", 156.000, 226.000], ["M9", 156.000, 229.200], ["M9", 156.000, 232.400],
    ["M9", 199.200,   3.600], ["M9", 199.200,   6.800], ["M9", 199.200,  10.000], ["M9", 199.200,  13.200], ["M9", 199.200,  16.400],
    ["M9", 199.200,  46.800], ["M9", 199.200,  50.000], ["M9", 199.200,  53.200], ["M9", 199.200,  56.400], ["M9", 199.200,  59.600],
    ["M9", 199.200,  90.000], ["M9", 199.200,  93.200], ["M9", 199.200,  96.400], ["M9", 199.200,  99.600], ["M9", 199.200, 102.800],
    ["M9", 199.200, 133.200], ["M9", 199.200, 136.400], ["M9", 199.200, 139.600], ["M9", 199.200, 142.800], ["M9", 199.200, 146.000],
    ["M9", 199.200, 176.400], ["M9", 199.200, 179.600], ["M9", 199.200, 182.800], ["M9", 199.200, 186.000], ["M9", 199.200, 189.200],
    ["M9", 199.200, 219.600], ["M9", 199.200, 222.800], ["M9", 199.200, 226.000], ["M9", 199.200, 229.200], ["M9", 199.200, 232.400],
    ["M9", 242.400,   3.600], ["M9", 242.400,   6.800], ["M9", 242.400,  10.000], ["M9", 242.400,  13.200], ["M9", 242.400,  16.400],
    ["M9", 242.400,  46.800], ["M9", 242.400,  50.000], ["M9", 242.400,  53.200], ["M9", 242.400,  56.400], ["M9", 242.400,  59.600],
    ["M9", 242.400,  90.000], ["M9", 242.400,  93.200], ["M9", 242.400,  96.400], ["M9", 242.400,  99.600], ["M9", 242.400, 102.800],
    ["M9", 242.400, 133.200], ["M9", 242.400, 136.400], ["M9", 242.400, 139.600], ["M9", 242.400, 142.800], ["M9", 242.400, 146.000],
    ["M9", 242.400, 176.400], ["M9", 242.400, 179.600], ["M9", 242.400, 182.800], ["M9", 242.400, 186.000], ["M9", 242.400, 189.200],
    ["M9", 242.400, 219.600], ["M9", 242.400, 222.800], ["M9", 242.400, 226.000], ["M9", 242.400, 229.200], ["M9", 242.400, 232.400],
    ["M9", 285.600,   3.600], ["M9", 285.600,   6.800], ["M9", 285.600,  10.000], ["M9", 285.600,  13.200], ["M9", 285.600,  16.400],
    ["M9", 285.600,  46.800], ["M9", 285.600,  50.000], ["M9", 285.600,  53.200], ["M9", 285.600,  56.400], ["M9", 285.600,  59.600],
    ["M9", 285.600,  90.000], ["M9", 285.600,  93.200], ["M9", 285.600,  96.400], ["M9", 285.600,  99.600], ["M9", 285.600, 102.800],
    ["M9", 285.600, 133.200], ["M9", 285.600, 136.400], ["M9", 285.600, 139.600], ["M9", 285.600, 142.800], ["M9", 285.600, 146.000],
    ["M9", 285.600, 176.400], ["M9", 285.600, 179.600], ["M9", 285.600, 182.800], ["M9", 285.600, 186.000], ["M9", 285.600, 189.200],
    ["M9", 285.600, 219.600], ["M9", 285.600, 222.800], ["M9", 285.600, 226.000], ["M9", 285.600, 229.200], ["M9", 285.600, 232.400],
    ["M9", 328.800,   3.600], ["M9", 328.800,   6.800], ["M9", 328.800,  10.000], ["M9", 328.800,  13.200], ["M9", 328.800,  16.400],
    ["M9", 328.800,  46.800], ["M9", 328.800,  50.000], ["M9", 328.800,  53.200], ["M9", 328.800,  56.400], ["M9", 328.800,  59.600],
    ["M9", 328.800,  90.000], ["M9", 328.800,  93.200], ["M9", 328.800,  96.400], ["M9", 328.800,  99.600], ["M9", 328.800, 102.800],
    ["M9", 328.800, 133.200], ["M9", 328.800, 136.400], ["M9", 328.800, 139.600], ["M9", 328.800, 142.800], ["M9", 328.800, 146.000],
    ["M9", 328.800, 176.400], ["M9", 328.800, 179.600], ["M9", 328.800, 182.800], ["M9", 328.800, 186.000], ["M9", 328.800, 189.200],
    ["M9", 328.800, 219.600], ["M9", 328.800, 222.800], ["M9", 328.800, 226.000], ["M9", 328.800, 229.200], ["M9", 328.800, 232.400],
]
sources.VSS = [
    ["M9",  45.200,  25.200], ["M9",  45.200,  28.400], ["M9",  45.200,  31.600], ["M9",  45.200,  34.800], ["M9",  45.200,  38.000],
    ["M9",  45.200,  68.400], ["M9",  45.200,  71.600], ["M9",  45.200,  74.800], ["M9",  45.200,  78.000], ["M9",  45.200,  81.200],
    ["M9",  45.200, 111.600], ["M9",  45.200, 114.800], ["M9",  45.200, 118.000], ["M9",  45.200, 121.200], ["M9",  45.200, 124.400],
    ["M9",  45.200, 154.800], ["M9",  45.200, 158.000], ["M9",  45.200, 161.200], ["M9",  45.200, 164.400], ["M9",  45.200, 167.600],
    ["M9",  45.200, 198.000], ["M9",  45.200, 201.200], ["M9",  45.200, 204.400], ["M9",  45.200, 207.600], ["M9",  45.200, 210.800],
    ["M9",  88.400,  25.200], ["M9",  88.400,  28.400], ["M9",  88.400,  31.600], ["M9",  88.400,  34.800], ["M9",  88.400,  38.000],
    ["M9",  88.400,  68.400], ["M9",  88.400,  71.600], ["M9",  88.400,  74.800], ["M9",  88.400,  78.000], ["M9",  88.400,  81.200],
    ["M9",  88.400, 111.600], ["M9",  88.400, 114.800], ["M9",  88.400, 118.000], ["M9",  88.400, 121.200], ["M9",  88.400, 124.400],
    ["M9",  88.400, 154.800], ["M9",  88.400, 158.000], ["M9",  88.400, 161.200], ["M9",  88.400, 164.400], ["M9",  88.400, 167.600],
    ["M9",  88.400, 198.000], ["M9",  88.400, 201.200], ["M9",  88.400, 204.400], ["M9",  88.400, 207.600], ["M9",  88.400, 210.800],
    ["M9", 131.600,  25.200], ["M9", 131.600,  28.400], ["M9", 131.600,  31.600], ["M9", 131.600,  34.800], ["M9", 131.600,  38.000],
    ["M9", 131.600,  68.400], ["M9", 131.600,  71.600], ["M9", 131.600,  74.800], ["M9", 131.600,  78.000], ["M9", 131.600,  81.200],
    ["M9", 131.600, 111.600], ["M9", 131.600, 114.800], ["M9", 131.600, 118.000], ["M9", 131.600, 121.200], ["M9", 131.600, 124.400],
    ["M9", 131.600, 154.800], ["M9", 131.600, 158.000], ["M9", 131.600, 161.200], ["M9", 131.600, 164.400], ["M9", 131.600, 167.600],
    ["M9", 131.600, 198.000], ["M9", 131.600, 201.200], ["M9", 131.600, 204.400], ["M9", 131.600, 207.600], ["M9", 131.600, 210.800],
    ["M9", 174.800,  25.200], ["M9", 174.800,  28.400], ["M9", 174.800,  31.600], ["M9", 174.800,  34.800], ["M9", 174.800,  38.000],
    ["M9", 174.800,  68.400], ["M9", 174.800,  71.600], ["M9", 174.800,  74.800], ["M9", 174.800,  78.000], ["M9", 174.800,  81.200],
    ["M9", 174.800, 111.600], ["M9", 174.800, 114.800], ["M9", 174.800, 118.000], ["M9", 174.800, 121.200], ["M9", 174.800, 124.400],
    ["M9", 174.800, 154.800], ["M9", 174.800, 158.000], ["M9", 174.800, 161.200], ["M9", 174.800, 164.400], ["M9", 174.800, 167.600],
    ["M9", 174.800, 198.000], ["M9", 174.800, 201.200], ["M9", 174.800, 204.400], ["M9", 174.800, 207.600], ["M9", 174.800, 210.800],
    ["M9", 218.000,  25.200], ["M9", 218.000,  28.400], ["M9", 218.000,  31.600], ["M9", 218.000,  34.800], ["M9", 218.000,  38.000],
    ["M9", 218.000,  68.400], ["M9", 218.000,  71.600], ["M9", 218.000,  74.800], ["M9", 218.000,  78.000], ["M9", 218.000,  81.200],
    ["M9", 218.000, 111.600], ["M9", 218.000, 114.800], ["M9", 218.000, 118.000], ["M9", 218.000, 121.200], ["M9", 218.000, 124.400],
    ["M9", 218.000, 154.800], ["M9", 218.000, 158.000], ["M9", 218.000, 161.200], ["M9", 218.000, 164.400], ["M9", 218.000, 167.600],
    ["M9", 218.000, 198.000], ["M9", 218.000, 201.200], ["M9", 218.000, 204.400], ["M9", 218.000, 207.600], ["M9", 218.000, 210.800],
    ["M9", 261.200,  25.200], ["M9", 261.200,  28.400], ["M9", 261.200,  31.600], ["M9", 261.200,  34.800], ["M9", 261.200,  38.000],
    ["M9", 261.200,  68.400], ["M9", 261.200,  71.600], ["M9", 261.200,  74.800], ["M9", 261.200,  78.000], ["M9", 261.200,  81.200],
    ["M9", 261.200, 111.600], ["M9", 261.200, 114.800], ["M9", 261.200, 118.000], ["M9", 261.200, 121.200], ["M9", 261.200, 124.400],
    ["M9", 261.200, 154.800], ["M9", 261.200, 158.000], ["M9", 261.200, 161.200], ["M9", 261.200, 164.400], ["M9", 261.200, 167.600],
    ["M9", 261.200, 198.000], ["M9", 261.200, 201.200], ["M9", 261.200, 204.400], ["M9", 261.200, 207.600], ["M9", 261.200, 210.800],
    ["M9", 304.400,  25.200], ["M9", 304.400,  28.400], ["M9", 304.400,  31.600], ["M9", 304.400,  34.800], ["M9", 304.400,  38.000],
    ["M9", 304.400,  68.400], ["M9", 304.400,  71.600], ["M9", 304.400,  74.800], ["M9", 304.400,  78.000], ["M9", 304.400,  81.200],
    ["M9", 304.400, 111.600], ["M9", 304.400, 114.800], ["M9", 304.400, 118.000], ["M9", 304.400, 121.200], ["M9", 304.400, 124.400],
    ["M9", 304.400, 154.800], ["M9", 304.400, 158.000], ["M9", 304.400, 161.200], ["M9", 304.400, 164.400], ["M9", 304.400, 167.600],
    ["M9", 304.400, 198.000], ["M9", 304.400, 201.200], ["M9", 304.400, 204.400], ["M9", 304.400, 207.600], ["M9", 304.400, 210.800],
    ["M9", 347.600,  25.200], ["M9", 347.600,  28.400], ["M9", 347.600,  31.600], ["M9", 347.600,  34.800], ["M9", 347.600,  38.000],
    ["M9", 347.600,  68.400], ["M9", 347.600,  71.600], ["M9", 347.600,  74.800], ["M9", 347.600,  78.000], ["M9", 347.600,  81.200],
    ["M9", 347.600, 111.600], ["M9", 347.600, 114.800], ["M9", 347.600, 118.000], ["M9", 347.600, 121.200], ["M9", 347.600, 124.400],
    ["M9", 347.600, 154.800], ["M9", 347.600, 158.000], ["M9", 347.600, 161.200], ["M9", 347.600, 164.400], ["M9", 347.600, 167.600],
    ["M9", 347.600, 198.000], ["M9", 347.600, 201.200], ["M9", 347.600, 204.400], ["M9", 347.600, 207.600], ["M9", 347.600, 210.800],
]

# Codebook SRAM, typical view only
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

# Distance table bank inside each slice
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

# Hardened scan slice of the ECO revision, in the base slice's place
[[macro]]
name = "pqs_slice"
lef = "build/pqs_slice_eco/abstract/pqs_slice.lef"
gds = "build/pqs_slice_eco/final/pqs_slice.gds"
lib = { slow = "build/pqs_slice_eco/abstract/pqs_slice_ss.lib", typical = "build/pqs_slice_eco/abstract/pqs_slice_tt.lib", fast = "build/pqs_slice_eco/abstract/pqs_slice_ff.lib" }
report = "build/signoff_full/pqs_slice_eco/report.json"

# Scan flops, the engine's own chains and the clock gates' test enables
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched after placement"

# Ports that the interface specification leaves without function
[[allow]]
what = "constant_output"
names = ["result_tdata[45]", "result_tdata[46]", "result_tdata[47]", "result_tdata[48]", "result_tdata[49]",
         "result_tdata[50]", "result_tdata[51]", "result_tdata[52]", "result_tdata[53]", "result_tdata[54]",
         "result_tdata[55]", "result_tdata[56]", "result_tdata[57]", "result_tdata[58]", "result_tdata[59]",
         "result_tdata[60]", "result_tdata[61]", "result_tdata[62]", "result_tdata[63]"]
reason = "bits 63:45 of a result entry are 0 by the interface specification"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the AHB-Lite slave ignores burst, protection and lock, and takes a transfer on htrans[1] alone (IDLE and BUSY alike, SEQ as NONSEQ), as the interface specification states"

# Reset pins, each sampled as data by a two-flop synchronizer of its domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin of the core domain"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin of the fabric domain"

# Four-phase handshake between the AHB-Lite slave and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request"]
modes = ["func"]
reason = "request level, fabric to core"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_core.ready", "u_crossing_core.acknowledge"]
modes = ["func"]
reason = "ready level and acknowledge, core to fabric"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.ready_echo"]
modes = ["func"]
reason = "echo of the synchronized ready level, fabric to core"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hold_op", "u_ahb_slave.hold_addr", "u_ahb_slave.hold_data"]
modes = ["func"]
reason = "held operation, loaded only while request and acknowledge are low and read by the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing_core.read_data"]
modes = ["func"]
reason = "read data, loaded before the acknowledge rises and read by the fabric after the synchronized acknowledge"

# The engine's own layout is a copy of the base one, unchanged.
[frozen]
start = "build/pqs_engine/route/route.def"
keep = ["ports", "netlist", "placement", "pins", "pin_order", "outline", "clock_tree"]
