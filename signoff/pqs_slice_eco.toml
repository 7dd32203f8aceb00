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
input_ns = [0.015, 0.455]
output_ns = [0.0, 0.455]

# The scan inputs come from the engine's ports through buffers alone, so
# they keep no hold budget.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.015, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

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

# Activity of the workload run, over the scan of its list. The grid is fed
# at the supply pin sites where the engine's M7 straps land on the M6
# straps, as the slice's power stage writes them; that stage fails where
# these lists differ (scripts/power_sources.py).
[power]
workload = "test=workload,eco"
from_ns = "workload_scan_start_ns"
to_ns = "workload_scan_end_ns"
sources.VDD = [
    ["M6",    3.042,   99.177], ["M6",   10.168,   99.177], ["M6",   17.294,   99.177], ["M6",   24.420,   99.177], ["M6",   31.546,   99.177],
    ["M6",   38.672,   99.177], ["M6",   45.798,   99.177], ["M6",   52.924,   99.177], ["M6",   60.050,   99.177], ["M6",   67.176,   99.177],
    ["M6",   74.302,   99.177], ["M6",   81.428,   99.177], ["M6",   88.554,   99.177], ["M6",   95.680,   99.177], ["M6",  102.806,   99.177],
    ["M6",  109.932,   99.177], ["M6",  117.058,   99.177], ["M6",  124.184,   99.177], ["M6",    3.042,   93.777], ["M6",   10.168,   93.777],
    ["M6",   17.294,   93.777], ["M6",   24.420,   93.777], ["M6",   31.546,   93.777], ["M6",   38.672,   93.777], ["M6",   45.798,   93.777],
    ["M6",   52.924,   93.777], ["M6",   60.050,   93.777], ["M6",   67.176,   93.777], ["M6",   74.302,   93.777], ["M6",   81.428,   93.777],
    ["M6",   88.554,   93.777], ["M6",   95.680,   93.777], ["M6",  102.806,   93.777], ["M6",  109.932,   93.777], ["M6",  117.058,   93.777],
    ["M6",  124.184,   93.777], ["M6",    3.042,   88.377], ["M6",   10.168,   88.377], ["M6",   17.294,   88.377], ["M6",   24.420,   88.377],
    ["M6",   31.546,   88.377], ["M6",   38.672,   88.377], ["M6",   45.798,   88.377], ["M6",   52.924,   88.377], ["M6",   60.050,   88.377],
    ["M6",   67.176,   88.377], ["M6",   74.302,   88.377], ["M6",   81.428,   88.377], ["M6",   88.554,   88.377], ["M6",   95.680,   88.377],
    ["M6",  102.806,   88.377], ["M6",  109.932,   88.377], ["M6",  117.058,   88.377], ["M6",  124.184,   88.377], ["M6",    3.042,   82.977],
    ["M6",   10.168,   82.977], ["M6",   17.294,   82.977], ["M6",   24.420,   82.977], ["M6",   31.546,   82.977], ["M6",   38.672,   82.977],
    ["M6",   45.798,   82.977], ["M6",   52.924,   82.977], ["M6",   60.050,   82.977], ["M6",   67.176,   82.977], ["M6",   74.302,   82.977],
    ["M6",   81.428,   82.977], ["M6",   88.554,   82.977], ["M6",   95.680,   82.977], ["M6",  102.806,   82.977], ["M6",  109.932,   82.977],
    ["M6",  117.058,   82.977], ["M6",  124.184,   82.977], ["M6",    3.042,   77.577], ["M6",   10.168,   77.577], ["M6",   17.294,   77.577],
    ["M6",   24.420,   77.577], ["M6",   31.546,   77.577], ["M6",   38.672,   77.577], ["M6",   45.798,   77.577], ["M6",   52.924,   77.577],
    ["M6",   60.050,   77.577], ["M6",   67.176,   77.577], ["M6",   74.302,   77.577], ["M6",   81.428,   77.577], ["M6",   88.554,   77.577],
    ["M6",   95.680,   77.577], ["M6",  102.806,   77.577], ["M6",  109.932,   77.577], ["M6",  117.058,   77.577], ["M6",  124.184,   77.577],
    ["M6",    3.042,   72.177], ["M6",   10.168,   72.177], ["M6",   17.294,   72.177], ["M6",   24.420,   72.177], ["M6",   31.546,   72.177],
    ["M6",   38.672,   72.177], ["M6",   45.798,   72.177], ["M6",   52.924,   72.177], ["M6",   60.050,   72.177], ["M6",   67.176,   72.177],
    ["M6",   74.302,   72.177], ["M6",   81.428,   72.177], ["M6",   88.554,   72.177], ["M6",   95.680,   72.177], ["M6",  102.806,   72.177],
    ["M6",  109.932,   72.177], ["M6",  117.058,   72.177], ["M6",  124.184,   72.177], ["M6",    3.042,   66.777], ["M6",   10.168,   66.777],
    ["M6",   17.294,   66.777], ["M6",   24.420,   66.777], ["M6",   31.546,   66.777], ["M6",   38.672,   66.777], ["M6",   45.798,   66.777],
    ["M6",   52.924,   66.777], ["M6",   60.050,   66.777], ["M6",   67.176,   66.777], ["M6",   74.302,   66.777], ["M6",   81.428,   66.777],
    ["M6",   88.554,   66.777], ["M6",   95.680,   66.777], ["M6",  102.806,   66.777], ["M6",  109.932,   66.777], ["M6",  117.058,   66.777],
    ["M6",  124.184,   66.777], ["M6",    3.042,   61.377], ["M6",   10.168,   61.377], ["M6",   17.294,   61.377], ["M6",   24.420,   61.377],
    ["M6",   31.546,   61.377], ["M6",   38.672,   61.377], ["M6",   45.798,   61.377], ["M6",   52.924,   61.377], ["M6",   60.050,   61.377],
    ["M6",   67.176,   61.377], ["M6",   74.302,   61.377], ["M6",   81.428,   61.377], ["M6",   88.554,   61.377], ["M6",   95.680,   61.377],
    ["M6",  102.806,   61.377], ["M6",  109.932,   61.377], ["M6",  117.058,   61.377], ["M6",  124.184,   61.377], ["M6",    3.042,   55.977],
    ["M6",   10.168,   55.977], ["M6",   17.294,   55.977], ["M6",   24.420,   55.977], ["M6",   31.546,   55.977], ["M6",   38.672,   55.977],
    ["M6",   45.798,   55.977], ["M6",   52.924,   55.977], ["M6",   60.050,   55.977], ["M6",   67.176,   55.977], ["M6",   74.302,   55.977],
    ["M6",   81.428,   55.977], ["M6",   88.554,   55.977], ["M6",   95.680,   55.977], ["M6",  102.806,   55.977], ["M6",  109.932,   55.977],
    ["M6",  117.058,   55.977], ["M6",  124.184,   55.977], ["M6",    3.042,   50.577], ["M6",   10.168,   50.577], ["M6",   17.294,   50.577],
    ["M6",   24.420,   50.577], ["M6",   31.546,   50.577], ["M6",   38.672,   50.577], ["M6",   45.798,   50.577], ["M6",   52.924,   50.577],
    ["M6",   60.050,   50.577], ["M6",   67.176,   50.577], ["M6",   74.302,   50.577], ["M6",   81.428,   50.577], ["M6",   88.554,   50.577],
    ["M6",   95.680,   50.577], ["M6",  102.806,   50.577], ["M6",  109.932,   50.577], ["M6",  117.058,   50.577], ["M6",  124.184,   50.577],
    ["M6",    3.042,   45.177], ["M6",   10.168,   45.177], ["M6",   17.294,   45.177], ["M6",   24.420,   45.177], ["M6",   31.546,   45.177],
    ["M6",   38.672,   45.177], ["M6",   45.798,   45.177], ["M6",   52.924,   45.177], ["M6",   60.050,   45.177], ["M6",   67.176,   45.177],
    ["M6",   74.302,   45.177], ["M6",   81.428,   45.177], ["M6",   88.554,   45.177], ["M6",   95.680,   45.177], ["M6",  102.806,   45.177],
    ["M6",  109.932,   45.177], ["M6",  117.058,   45.177], ["M6",  124.184,   45.177], ["M6",    3.042,   39.777], ["M6",   10.168,   39.777],
    ["M6",   17.294,   39.777], ["M6",   24.420,   39.777], ["M6",   31.546,   39.777], ["M6",   38.672,   39.777], ["M6",   45.798,   39.777],
    ["M6",   52.924,   39.777], ["M6",   60.050,   39.777], ["M6",   67.176,   39.777], ["M6",   74.302,   39.777], ["M6",   81.428,   39.777],
    ["M6",   88.554,   39.777], ["M6",   95.680,   39.777], ["M6",  102.806,   39.777], ["M6",  109.932,   39.777], ["M6",  117.058,   39.777],
    ["M6",  124.184,   39.777], ["M6",    3.042,   34.377], ["M6",   10.168,   34.377], ["M6",   17.294,   34.377], ["M6",   24.420,   34.377],
    ["M6",   31.546,   34.377], ["M6",   38.672,   34.377], ["M6",   45.798,   34.377], ["M6",   52.924,   34.377], ["M6",   60.050,   34.377],
    ["M6",   67.176,   34.377], ["M6",   74.302,   34.377], ["M6",   81.428,   34.377], ["M6",   88.554,   34.377], ["M6",   95.680,   34.377],
    ["M6",  102.806,   34.377], ["M6",  109.932,   34.377], ["M6",  117.058,   34.377], ["M6",  124.184,   34.377], ["M6",    3.042,   28.977],
    ["M6",   10.168,   28.977], ["M6",   17.294,   28.977], ["M6",   24.420,   28.977], ["M6",   31.546,   28.977], ["M6",   38.672,   28.977],
    ["M6",   45.798,   28.977], ["M6",   52.924,   28.977], ["M6",   60.050,   28.977], ["M6",   67.176,   28.977], ["M6",   74.302,   28.977],
    ["M6",   81.428,   28.977], ["M6",   88.554,   28.977], ["M6",   95.680,   28.977], ["M6",  102.806,   28.977], ["M6",  109.932,   28.977],
    ["M6",  117.058,   28.977], ["M6",  124.184,   28.977], ["M6",    3.042,   23.577], ["M6",   10.168,   23.577], ["M6",   17.294,   23.577],
    ["M6",   24.420,   23.577], ["M6",   31.546,   23.577], ["M6",   38.672,   23.577], ["M6",   45.798,   23.577], ["M6",   52.924,   23.577],
    ["M6",   60.050,   23.577], ["M6",   67.176,   23.577], ["M6",   74.302,   23.577], ["M6",   81.428,   23.577], ["M6",   88.554,   23.577],
    ["M6",   95.680,   23.577], ["M6",  102.806,   23.577], ["M6",  109.932,   23.577], ["M6",  117.058,   23.577], ["M6",  124.184,   23.577],
    ["M6",    3.042,   18.177], ["M6",   10.168,   18.177], ["M6",   17.294,   18.177], ["M6",   24.420,   18.177], ["M6",   31.546,   18.177],
    ["M6",   38.672,   18.177], ["M6",   45.798,   18.177], ["M6",   52.924,   18.177], ["M6",   60.050,   18.177], ["M6",   67.176,   18.177],
    ["M6",   74.302,   18.177], ["M6",   81.428,   18.177], ["M6",   88.554,   18.177], ["M6",   95.680,   18.177], ["M6",  102.806,   18.177],
    ["M6",  109.932,   18.177], ["M6",  117.058,   18.177], ["M6",  124.184,   18.177], ["M6",    3.042,   12.777], ["M6",   10.168,   12.777],
    ["M6",   17.294,   12.777], ["M6",   24.420,   12.777], ["M6",   31.546,   12.777], ["M6",   38.672,   12.777], ["M6",   45.798,   12.777],
    ["M6",   52.924,   12.777], ["M6",   60.050,   12.777], ["M6",   67.176,   12.777], ["M6",   74.302,   12.777], ["M6",   81.428,   12.777],
    ["M6",   88.554,   12.777], ["M6",   95.680,   12.777], ["M6",  102.806,   12.777], ["M6",  109.932,   12.777], ["M6",  117.058,   12.777],
    ["M6",  124.184,   12.777], ["M6",    3.042,    7.377], ["M6",   10.168,    7.377], ["M6",   17.294,    7.377], ["M6",   24.420,    7.377],
    ["M6",   31.546,    7.377], ["M6",   38.672,    7.377], ["M6",   45.798,    7.377], ["M6",   52.924,    7.377], ["M6",   60.050,    7.377],
    ["M6",   67.176,    7.377], ["M6",   74.302,    7.377], ["M6",   81.428,    7.377], ["M6",   88.554,    7.377], ["M6",   95.680,    7.377],
    ["M6",  102.806,    7.377], ["M6",  109.932,    7.377], ["M6",  117.058,    7.377], ["M6",  124.184,    7.377], ["M6",    3.042,    1.977],
    ["M6",   10.168,    1.977], ["M6",   17.294,    1.977], ["M6",   24.420,    1.977], ["M6",   31.546,    1.977], ["M6",   38.672,    1.977],
    ["M6",   45.798,    1.977], ["M6",   52.924,    1.977], ["M6",   60.050,    1.977], ["M6",   67.176,    1.977], ["M6",   74.302,    1.977],
    ["M6",   81.428,    1.977], ["M6",   88.554,    1.977], ["M6",   95.680,    1.977], ["M6",  102.806,    1.977], ["M6",  109.932,    1.977],
    ["M6",  117.058,    1.977], ["M6",  124.184,    1.977],
]
sources.VSS = [
    ["M6",    6.605,   98.793], ["M6",   13.731,   98.793], ["M6",   20.857,   98.793], ["M6",   27.983,   98.793], ["M6",   35.109,   98.793],
    ["M6",   42.235,   98.793], ["M6",   49.361,   98.793], ["M6",   56.487,   98.793], ["M6",   63.613,   98.793], ["M6",   70.739,   98.793],
    ["M6",   77.865,   98.793], ["M6",   84.991,   98.793], ["M6",   92.117,   98.793], ["M6",   99.243,   98.793], ["M6",  106.369,   98.793],
    ["M6",  113.495,   98.793], ["M6",  120.621,   98.793], ["M6",  127.747,   98.793], ["M6",    6.605,   93.393], ["M6",   13.731,   93.393],
    ["M6",   20.857,   93.393], ["M6",   27.983,   93.393], ["M6",   35.109,   93.393], ["M6",   42.235,   93.393], ["M6",   49.361,   93.393],
    ["M6",   56.487,   93.393], ["M6",   63.613,   93.393], ["M6",   70.739,   93.393], ["M6",   77.865,   93.393], ["M6",   84.991,   93.393],
    ["M6",   92.117,   93.393], ["M6",   99.243,   93.393], ["M6",  106.369,   93.393], ["M6",  113.495,   93.393], ["M6",  120.621,   93.393],
    ["M6",  127.747,   93.393], ["M6",    6.605,   87.993], ["M6",   13.731,   87.993], ["M6",   20.857,   87.993], ["M6",   27.983,   87.993],
    ["M6",   35.109,   87.993], ["M6",   42.235,   87.993], ["M6",   49.361,   87.993], ["M6",   56.487,   87.993], ["M6",   63.613,   87.993],
    ["M6",   70.739,   87.993], ["M6",   77.865,   87.993], ["M6",   84.991,   87.993], ["M6",   92.117,   87.993], ["M6",   99.243,   87.993],
    ["M6",  106.369,   87.993], ["M6",  113.495,   87.993], ["M6",  120.621,   87.993], ["M6",  127.747,   87.993], ["M6",    6.605,   82.593],
    ["M6",   13.731,   82.593], ["M6",   20.857,   82.593], ["M6",   27.983,   82.593], ["M6",   35.109,   82.593], ["M6",   42.235,   82.593],
    ["M6",   49.361,   82.593], ["M6",   56.487,   82.593], ["M6",   63.613,   82.593], ["M6",   70.739,   82.593], ["M6",   77.865,   82.593],
    ["M6",   84.991,   82.593], ["M6",   92.117,   82.593], ["M6",   99.243,   82.593], ["M6",  106.369,   82.593], ["M6",  113.495,   82.593],
    ["M6",  120.621,   82.593], ["M6",  127.747,   82.593], ["M6",    6.605,   77.193], ["M6",   13.731,   77.193], ["M6",   20.857,   77.193],
    ["M6",   27.983,   77.193], ["M6",   35.109,   77.193], ["M6",   42.235,   77.193], ["M6",   49.361,   77.193], ["M6",   56.487,   77.193],
    ["M6",   63.613,   77.193], ["M6",   70.739,   77.193], ["M6",   77.865,   77.193], ["M6",   84.991,   77.193], ["M6",   92.117,   77.193],
    ["M6",   99.243,   77.193], ["M6",  106.369,   77.193], ["M6",  113.495,   77.193], ["M6",  120.621,   77.193], ["M6",  127.747,   77.193],
    ["M6",    6.605,   71.793], ["M6",   13.731,   71.793], ["M6",   20.857,   71.793], ["M6",   27.983,   71.793], ["M6",   35.109,   71.793],
    ["M6",   42.235,   71.793], ["M6",   49.361,   71.793], ["M6",   56.487,   71.793], ["M6",   63.613,   71.793], ["M6",   70.739,   71.793],
    ["M6",   77.865,   71.793], ["M6",   84.991,   71.793], ["M6",   92.117,   71.793], ["M6",   99.243,   71.793], ["M6",  106.369,   71.793],
    ["M6",  113.495,   71.793], ["M6",  120.621,   71.793], ["M6",  127.747,   71.793], ["M6",    6.605,   66.393], ["M6",   13.731,   66.393],
    ["M6",   20.857,   66.393], ["M6",   27.983,   66.393], ["M6",   35.109,   66.393], ["M6",   42.235,   66.393], ["M6",   49.361,   66.393],
    ["M6",   56.487,   66.393], ["M6",   63.613,   66.393], ["M6",   70.739,   66.393], ["M6",   77.865,   66.393], ["M6",   84.991,   66.393],
    ["M6",   92.117,   66.393], ["M6",   99.243,   66.393], ["M6",  106.369,   66.393], ["M6",  113.495,   66.393], ["M6",  120.621,   66.393],
    ["M6",  127.747,   66.393], ["M6",    6.605,   60.993], ["M6",   13.731,   60.993], ["M6",   20.857,   60.993], ["M6",   27.983,   60.993],
    ["M6",   35.109,   60.993], ["M6",   42.235,   60.993], ["M6",   49.361,   60.993], ["M6",   56.487,   60.993], ["M6",   63.613,   60.993],
    ["M6",   70.739,   60.993], ["M6",   77.865,   60.993], ["M6",   84.991,   60.993], ["M6",   92.117,   60.993], ["M6",   99.243,   60.993],
    ["M6",  106.369,   60.993], ["M6",  113.495,   60.993], ["M6",  120.621,   60.993], ["M6",  127.747,   60.993], ["M6",    6.605,   55.593],
    ["M6",   13.731,   55.593], ["M6",   20.857,   55.593], ["M6",   27.983,   55.593], ["M6",   35.109,   55.593], ["M6",   42.235,   55.593],
    ["M6",   49.361,   55.593], ["M6",   56.487,   55.593], ["M6",   63.613,   55.593], ["M6",   70.739,   55.593], ["M6",   77.865,   55.593],
    ["M6",   84.991,   55.593], ["M6",   92.117,   55.593], ["M6",   99.243,   55.593], ["M6",  106.369,   55.593], ["M6",  113.495,   55.593],
    ["M6",  120.621,   55.593], ["M6",  127.747,   55.593], ["M6",    6.605,   50.193], ["M6",   13.731,   50.193], ["M6",   20.857,   50.193],
    ["M6",   27.983,   50.193], ["M6",   35.109,   50.193], ["M6",   42.235,   50.193], ["M6",   49.361,   50.193], ["M6",   56.487,   50.193],
    ["M6",   63.613,   50.193], ["M6",   70.739,   50.193], ["M6",   77.865,   50.193], ["M6",   84.991,   50.193], ["M6",   92.117,   50.193],
    ["M6",   99.243,   50.193], ["M6",  106.369,   50.193], ["M6",  113.495,   50.193], ["M6",  120.621,   50.193], ["M6",  127.747,   50.193],
    ["M6",    6.605,   44.793], ["M6",   13.731,   44.793], ["M6",   20.857,   44.793], ["M6",   27.983,   44.793], ["M6",   35.109,   44.793],
    ["M6",   42.235,   44.793], ["M6",   49.361,   44.793], ["M6",   56.487,   44.793], ["M6",   63.613,   44.793], ["M6",   70.739,   44.793],
    ["M6",   77.865,   44.793], ["M6",   84.991,   44.793], ["M6",   92.117,   44.793], ["M6",   99.243,   44.793], ["M6",  106.369,   44.793],
    ["M6",  113.495,   44.793], ["M6",  120.621,   44.793], ["M6",  127.747,   44.793], ["M6",    6.605,   39.393], ["M6",   13.731,   39.393],
    ["M6",   20.857,   39.393], ["M6",   27.983,   39.393], ["M6",   35.109,   39.393], ["M6",   42.235,   39.393], ["M6",   49.361,   39.393],
    ["M6",   56.487,   39.393], ["M6",   63.613,   39.393], ["M6",   70.739,   39.393], ["M6",   77.865,   39.393], ["M6",   84.991,   39.393],
    ["M6",   92.117,   39.393], ["M6",   99.243,   39.393], ["M6",  106.369,   39.393], ["M6",  113.495,   39.393], ["M6",  120.621,   39.393],
    ["M6",  127.747,   39.393], ["M6",    6.605,   33.993], ["M6",   13.731,   33.993], ["M6",   20.857,   33.993], ["M6",   27.983,   33.993],
    ["M6",   35.109,   33.993], ["M6",   42.235,   33.993], ["M6",   49.361,   33.993], ["M6",   56.487,   33.993], ["M6",   63.613,   33.993],
    ["M6",   70.739,   33.993], ["M6",   77.865,   33.993], ["M6",   84.991,   33.993], ["M6",   92.117,   33.993], ["M6",   99.243,   33.993],
    ["M6",  106.369,   33.993], ["M6",  113.495,   33.993], ["M6",  120.621,   33.993], ["M6",  127.747,   33.993], ["M6",    6.605,   28.593],
    ["M6",   13.731,   28.593], ["M6",   20.857,   28.593], ["M6",   27.983,   28.593], ["M6",   35.109,   28.593], ["M6",   42.235,   28.593],
    ["M6",   49.361,   28.593], ["M6",   56.487,   28.593], ["M6",   63.613,   28.593], ["M6",   70.739,   28.593], ["M6",   77.865,   28.593],
    ["M6",   84.991,   28.593], ["M6",   92.117,   28.593], ["M6",   99.243,   28.593], ["M6",  106.369,   28.593], ["M6",  113.495,   28.593],
    ["M6",  120.621,   28.593], ["M6",  127.747,   28.593], ["M6",    6.605,   23.193], ["M6",   13.731,   23.193], ["M6",   20.857,   23.193],
    ["M6",   27.983,   23.193], ["M6",   35.109,   23.193], ["M6",   42.235,   23.193], ["M6",   49.361,   23.193], ["M6",   56.487,   23.193],
    ["M6",   63.613,   23.193], ["M6",   70.739,   23.193], ["M6",   77.865,   23.193], ["M6",   84.991,   23.193], ["M6",   92.117,   23.193],
    ["M6",   99.243,   23.193], ["M6",  106.369,   23.193], ["M6",  113.495,   23.193], ["M6",  120.621,   23.193], ["M6",  127.747,   23.193],
    ["M6",    6.605,   17.793], ["M6",   13.731,   17.793], ["M6",   20.857,   17.793], ["M6",   27.983,   17.793], ["M6",   35.109,   17.793],
    ["M6",   42.235,   17.793], ["M6",   49.361,   17.793], ["M6",   56.487,   17.793], ["M6",   63.613,   17.793], ["M6",   70.739,   17.793],
    ["M6",   77.865,   17.793], ["M6",   84.991,   17.793], ["M6",   92.117,   17.793], ["M6",   99.243,   17.793], ["M6",  106.369,   17.793],
    ["M6",  113.495,   17.793], ["M6",  120.621,   17.793], ["M6",  127.747,   17.793], ["M6",    6.605,   12.393], ["M6",   13.731,   12.393],
    ["M6",   20.857,   12.393], ["M6",   27.983,   12.393], ["M6",   35.109,   12.393], ["M6",   42.235,   12.393], ["M6",   49.361,   12.393],
    ["M6",   56.487,   12.393], ["M6",   63.613,   12.393], ["M6",   70.739,   12.393], ["M6",   77.865,   12.393], ["M6",   84.991,   12.393],
    ["M6",   92.117,   12.393], ["M6",   99.243,   12.393], ["M6",  106.369,   12.393], ["M6",  113.495,   12.393], ["M6",  120.621,   12.393],
    ["M6",  127.747,   12.393], ["M6",    6.605,    6.993], ["M6",   13.731,    6.993], ["M6",   20.857,    6.993], ["M6",   27.983,    6.993],
    ["M6",   35.109,    6.993], ["M6",   42.235,    6.993], ["M6",   49.361,    6.993], ["M6",   56.487,    6.993], ["M6",   63.613,    6.993],
    ["M6",   70.739,    6.993], ["M6",   77.865,    6.993], ["M6",   84.991,    6.993], ["M6",   92.117,    6.993], ["M6",   99.243,    6.993],
    ["M6",  106.369,    6.993], ["M6",  113.495,    6.993], ["M6",  120.621,    6.993], ["M6",  127.747,    6.993], ["M6",    6.605,    1.593],
    ["M6",   13.731,    1.593], ["M6",   20.857,    1.593], ["M6",   27.983,    1.593], ["M6",   35.109,    1.593], ["M6",   42.235,    1.593],
    ["M6",   49.361,    1.593], ["M6",   56.487,    1.593], ["M6",   63.613,    1.593], ["M6",   70.739,    1.593], ["M6",   77.865,    1.593],
    ["M6",   84.991,    1.593], ["M6",   92.117,    1.593], ["M6",   99.243,    1.593], ["M6",  106.369,    1.593], ["M6",  113.495,    1.593],
    ["M6",  120.621,    1.593], ["M6",  127.747,    1.593],
]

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
