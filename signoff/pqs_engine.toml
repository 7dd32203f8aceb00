# ==========================================================================
# pqs_engine.toml  Engine sign-off settings
# ==========================================================================

include = "signoff/pqs_engine.limits.toml"
design = "design.json"

[files]
synth = "build/pqs_engine/synth/pqs_engine.v"
def = "build/pqs_engine/final/final.def"
gds = "build/pqs_engine/final/pqs_engine.gds"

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

# Hardened scan slice, from its own flow
[[macro]]
name = "pqs_slice"
lef = "build/pqs_slice/abstract/pqs_slice.lef"
gds = "build/pqs_slice/final/pqs_slice.gds"
lib = { slow = "build/pqs_slice/abstract/pqs_slice_ss.lib", typical = "build/pqs_slice/abstract/pqs_slice_tt.lib", fast = "build/pqs_slice/abstract/pqs_slice_ff.lib" }
report = "build/signoff_full/pqs_slice/report.json"

# Scan flops, the engine's own chains and the clock gates' test enables
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched after placement"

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
scheme = "qualified"
from = ["u_ahb_slave.hold_op", "u_ahb_slave.hold_addr", "u_ahb_slave.hold_data"]
modes = ["func"]
reason = "held operation, loaded only while request and acknowledge are low and read by the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing_core.read_data"]
modes = ["func"]
reason = "read data, loaded before the acknowledge rises and read by the fabric after the synchronized acknowledge"
