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
# way, so the 909 ps period is split evenly between the levels. A data input
# changes no sooner than 15 ps after the clock (constraints, functional
# mode).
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

# Every port in shift, a quarter of the 10 ns period on each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.015, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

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

# Activity of the workload run, over the scan of its list. The grid is fed
# at the supply pin sites where the engine's M7 straps land on the M6
# straps, as the slice's power stage writes them; that stage fails where
# these lists differ (scripts/power_sources.py).
[power]
workload = "test=workload"
from_ns = "workload_scan_start_ns"
to_ns = "workload_scan_end_ns"
sources.VDD = [
    ["M6",    2.916,   99.177], ["M6",   10.014,   99.177], ["M6",   17.112,   99.177], ["M6",   24.210,   99.177], ["M6",   31.308,   99.177],
    ["M6",   38.406,   99.177], ["M6",   45.504,   99.177], ["M6",   52.602,   99.177], ["M6",   59.700,   99.177], ["M6",   66.798,   99.177],
    ["M6",   73.896,   99.177], ["M6",   80.994,   99.177], ["M6",   88.092,   99.177], ["M6",   95.190,   99.177], ["M6",  102.288,   99.177],
    ["M6",  109.386,   99.177], ["M6",  116.484,   99.177], ["M6",  123.582,   99.177], ["M6",  130.680,   99.177], ["M6",    2.916,   93.777],
    ["M6",   10.014,   93.777], ["M6",   17.112,   93.777], ["M6",   24.210,   93.777], ["M6",   31.308,   93.777], ["M6",   38.406,   93.777],
    ["M6",   45.504,   93.777], ["M6",   52.602,   93.777], ["M6",   59.700,   93.777], ["M6",   66.798,   93.777], ["M6",   73.896,   93.777],
    ["M6",   80.994,   93.777], ["M6",   88.092,   93.777], ["M6",   95.190,   93.777], ["M6",  102.288,   93.777], ["M6",  109.386,   93.777],
    ["M6",  116.484,   93.777], ["M6",  123.582,   93.777], ["M6",  130.680,   93.777], ["M6",    2.916,   88.377], ["M6",   10.014,   88.377],
    ["M6",   17.112,   88.377], ["M6",   24.210,   88.377], ["M6",   31.308,   88.377], ["M6",   38.406,   88.377], ["M6",   45.504,   88.377],
    ["M6",   52.602,   88.377], ["M6",   59.700,   88.377], ["M6",   66.798,   88.377], ["M6",   73.896,   88.377], ["M6",   80.994,   88.377],
    ["M6",   88.092,   88.377], ["M6",   95.190,   88.377], ["M6",  102.288,   88.377], ["M6",  109.386,   88.377], ["M6",  116.484,   88.377],
    ["M6",  123.582,   88.377], ["M6",  130.680,   88.377], ["M6",    2.916,   82.977], ["M6",   10.014,   82.977], ["M6",   17.112,   82.977],
    ["M6",   24.210,   82.977], ["M6",   31.308,   82.977], ["M6",   38.406,   82.977], ["M6",   45.504,   82.977], ["M6",   52.602,   82.977],
    ["M6",   59.700,   82.977], ["M6",   66.798,   82.977], ["M6",   73.896,   82.977], ["M6",   80.994,   82.977], ["M6",   88.092,   82.977],
    ["M6",   95.190,   82.977], ["M6",  102.288,   82.977], ["M6",  109.386,   82.977], ["M6",  116.484,   82.977], ["M6",  123.582,   82.977],
    ["M6",  130.680,   82.977], ["M6",    2.916,   77.577], ["M6",   10.014,   77.577], ["M6",   17.112,   77.577], ["M6",   24.210,   77.577],
    ["M6",   31.308,   77.577], ["M6",   38.406,   77.577], ["M6",   45.504,   77.577], ["M6",   52.602,   77.577], ["M6",   59.700,   77.577],
    ["M6",   66.798,   77.577], ["M6",   73.896,   77.577], ["M6",   80.994,   77.577], ["M6",   88.092,   77.577], ["M6",   95.190,   77.577],
    ["M6",  102.288,   77.577], ["M6",  109.386,   77.577], ["M6",  116.484,   77.577], ["M6",  123.582,   77.577], ["M6",  130.680,   77.577],
    ["M6",    2.916,   72.177], ["M6",   10.014,   72.177], ["M6",   17.112,   72.177], ["M6",   24.210,   72.177], ["M6",   31.308,   72.177],
    ["M6",   38.406,   72.177], ["M6",   45.504,   72.177], ["M6",   52.602,   72.177], ["M6",   59.700,   72.177], ["M6",   66.798,   72.177],
    ["M6",   73.896,   72.177], ["M6",   80.994,   72.177], ["M6",   88.092,   72.177], ["M6",   95.190,   72.177], ["M6",  102.288,   72.177],
    ["M6",  109.386,   72.177], ["M6",  116.484,   72.177], ["M6",  123.582,   72.177], ["M6",  130.680,   72.177], ["M6",    2.916,   66.777],
    ["M6",   10.014,   66.777], ["M6",   17.112,   66.777], ["M6",   24.210,   66.777], ["M6",   31.308,   66.777], ["M6",   38.406,   66.777],
    ["M6",   45.504,   66.777], ["M6",   52.602,   66.777], ["M6",   59.700,   66.777], ["M6",   66.798,   66.777], ["M6",   73.896,   66.777],
    ["M6",   80.994,   66.777], ["M6",   88.092,   66.777], ["M6",   95.190,   66.777], ["M6",  102.288,   66.777], ["M6",  109.386,   66.777],
    ["M6",  116.484,   66.777], ["M6",  123.582,   66.777], ["M6",  130.680,   66.777], ["M6",    2.916,   61.377], ["M6",   10.014,   61.377],
    ["M6",   17.112,   61.377], ["M6",   24.210,   61.377], ["M6",   31.308,   61.377], ["M6",   38.406,   61.377], ["M6",   45.504,   61.377],
    ["M6",   52.602,   61.377], ["M6",   59.700,   61.377], ["M6",   66.798,   61.377], ["M6",   73.896,   61.377], ["M6",   80.994,   61.377],
    ["M6",   88.092,   61.377], ["M6",   95.190,   61.377], ["M6",  102.288,   61.377], ["M6",  109.386,   61.377], ["M6",  116.484,   61.377],
    ["M6",  123.582,   61.377], ["M6",  130.680,   61.377], ["M6",    2.916,   55.977], ["M6",   10.014,   55.977], ["M6",   17.112,   55.977],
    ["M6",   24.210,   55.977], ["M6",   31.308,   55.977], ["M6",   38.406,   55.977], ["M6",   45.504,   55.977], ["M6",   52.602,   55.977],
    ["M6",   59.700,   55.977], ["M6",   66.798,   55.977], ["M6",   73.896,   55.977], ["M6",   80.994,   55.977], ["M6",   88.092,   55.977],
    ["M6",   95.190,   55.977], ["M6",  102.288,   55.977], ["M6",  109.386,   55.977], ["M6",  116.484,   55.977], ["M6",  123.582,   55.977],
    ["M6",  130.680,   55.977], ["M6",    2.916,   50.577], ["M6",   10.014,   50.577], ["M6",   17.112,   50.577], ["M6",   24.210,   50.577],
    ["M6",   31.308,   50.577], ["M6",   38.406,   50.577], ["M6",   45.504,   50.577], ["M6",   52.602,   50.577], ["M6",   59.700,   50.577],
    ["M6",   66.798,   50.577], ["M6",   73.896,   50.577], ["M6",   80.994,   50.577], ["M6",   88.092,   50.577], ["M6",   95.190,   50.577],
    ["M6",  102.288,   50.577], ["M6",  109.386,   50.577], ["M6",  116.484,   50.577], ["M6",  123.582,   50.577], ["M6",  130.680,   50.577],
    ["M6",    2.916,   45.177], ["M6",   10.014,   45.177], ["M6",   17.112,   45.177], ["M6",   24.210,   45.177], ["M6",   31.308,   45.177],
    ["M6",   38.406,   45.177], ["M6",   45.504,   45.177], ["M6",   52.602,   45.177], ["M6",   59.700,   45.177], ["M6",   66.798,   45.177],
    ["M6",   73.896,   45.177], ["M6",   80.994,   45.177], ["M6",   88.092,   45.177], ["M6",   95.190,   45.177], ["M6",  102.288,   45.177],
    ["M6",  109.386,   45.177], ["M6",  116.484,   45.177], ["M6",  123.582,   45.177], ["M6",  130.680,   45.177], ["M6",    2.916,   39.777],
    ["M6",   10.014,   39.777], ["M6",   17.112,   39.777], ["M6",   24.210,   39.777], ["M6",   31.308,   39.777], ["M6",   38.406,   39.777],
    ["M6",   45.504,   39.777], ["M6",   52.602,   39.777], ["M6",   59.700,   39.777], ["M6",   66.798,   39.777], ["M6",   73.896,   39.777],
    ["M6",   80.994,   39.777], ["M6",   88.092,   39.777], ["M6",   95.190,   39.777], ["M6",  102.288,   39.777], ["M6",  109.386,   39.777],
    ["M6",  116.484,   39.777], ["M6",  123.582,   39.777], ["M6",  130.680,   39.777], ["M6",    2.916,   34.377], ["M6",   10.014,   34.377],
    ["M6",   17.112,   34.377], ["M6",   24.210,   34.377], ["M6",   31.308,   34.377], ["M6",   38.406,   34.377], ["M6",   45.504,   34.377],
    ["M6",   52.602,   34.377], ["M6",   59.700,   34.377], ["M6",   66.798,   34.377], ["M6",   73.896,   34.377], ["M6",   80.994,   34.377],
    ["M6",   88.092,   34.377], ["M6",   95.190,   34.377], ["M6",  102.288,   34.377], ["M6",  109.386,   34.377], ["M6",  116.484,   34.377],
    ["M6",  123.582,   34.377], ["M6",  130.680,   34.377], ["M6",    2.916,   28.977], ["M6",   10.014,   28.977], ["M6",   17.112,   28.977],
    ["M6",   24.210,   28.977], ["M6",   31.308,   28.977], ["M6",   38.406,   28.977], ["M6",   45.504,   28.977], ["M6",   52.602,   28.977],
    ["M6",   59.700,   28.977], ["M6",   66.798,   28.977], ["M6",   73.896,   28.977], ["M6",   80.994,   28.977], ["M6",   88.092,   28.977],
    ["M6",   95.190,   28.977], ["M6",  102.288,   28.977], ["M6",  109.386,   28.977], ["M6",  116.484,   28.977], ["M6",  123.582,   28.977],
    ["M6",  130.680,   28.977], ["M6",    2.916,   23.577], ["M6",   10.014,   23.577], ["M6",   17.112,   23.577], ["M6",   24.210,   23.577],
    ["M6",   31.308,   23.577], ["M6",   38.406,   23.577], ["M6",   45.504,   23.577], ["M6",   52.602,   23.577], ["M6",   59.700,   23.577],
    ["M6",   66.798,   23.577], ["M6",   73.896,   23.577], ["M6",   80.994,   23.577], ["M6",   88.092,   23.577], ["M6",   95.190,   23.577],
    ["M6",  102.288,   23.577], ["M6",  109.386,   23.577], ["M6",  116.484,   23.577], ["M6",  123.582,   23.577], ["M6",  130.680,   23.577],
    ["M6",    2.916,   18.177], ["M6",   10.014,   18.177], ["M6",   17.112,   18.177], ["M6",   24.210,   18.177], ["M6",   31.308,   18.177],
    ["M6",   38.406,   18.177], ["M6",   45.504,   18.177], ["M6",   52.602,   18.177], ["M6",   59.700,   18.177], ["M6",   66.798,   18.177],
    ["M6",   73.896,   18.177], ["M6",   80.994,   18.177], ["M6",   88.092,   18.177], ["M6",   95.190,   18.177], ["M6",  102.288,   18.177],
    ["M6",  109.386,   18.177], ["M6",  116.484,   18.177], ["M6",  123.582,   18.177], ["M6",  130.680,   18.177], ["M6",    2.916,   12.777],
    ["M6",   10.014,   12.777], ["M6",   17.112,   12.777], ["M6",   24.210,   12.777], ["M6",   31.308,   12.777], ["M6",   38.406,   12.777],
    ["M6",   45.504,   12.777], ["M6",   52.602,   12.777], ["M6",   59.700,   12.777], ["M6",   66.798,   12.777], ["M6",   73.896,   12.777],
    ["M6",   80.994,   12.777], ["M6",   88.092,   12.777], ["M6",   95.190,   12.777], ["M6",  102.288,   12.777], ["M6",  109.386,   12.777],
    ["M6",  116.484,   12.777], ["M6",  123.582,   12.777], ["M6",  130.680,   12.777], ["M6",    2.916,    7.377], ["M6",   10.014,    7.377],
    ["M6",   17.112,    7.377], ["M6",   24.210,    7.377], ["M6",   31.308,    7.377], ["M6",   38.406,    7.377], ["M6",   45.504,    7.377],
    ["M6",   52.602,    7.377], ["M6",   59.700,    7.377], ["M6",   66.798,    7.377], ["M6",   73.896,    7.377], ["M6",   80.994,    7.377],
    ["M6",   88.092,    7.377], ["M6",   95.190,    7.377], ["M6",  102.288,    7.377], ["M6",  109.386,    7.377], ["M6",  116.484,    7.377],
    ["M6",  123.582,    7.377], ["M6",  130.680,    7.377], ["M6",    2.916,    1.977], ["M6",   10.014,    1.977], ["M6",   17.112,    1.977],
    ["M6",   24.210,    1.977], ["M6",   31.308,    1.977], ["M6",   38.406,    1.977], ["M6",   45.504,    1.977], ["M6",   52.602,    1.977],
    ["M6",   59.700,    1.977], ["M6",   66.798,    1.977], ["M6",   73.896,    1.977], ["M6",   80.994,    1.977], ["M6",   88.092,    1.977],
    ["M6",   95.190,    1.977], ["M6",  102.288,    1.977], ["M6",  109.386,    1.977], ["M6",  116.484,    1.977], ["M6",  123.582,    1.977],
    ["M6",  130.680,    1.977],
]
sources.VSS = [
    ["M6",    6.465,   98.793], ["M6",   13.563,   98.793], ["M6",   20.661,   98.793], ["M6",   27.759,   98.793], ["M6",   34.857,   98.793],
    ["M6",   41.955,   98.793], ["M6",   49.053,   98.793], ["M6",   56.151,   98.793], ["M6",   63.249,   98.793], ["M6",   70.347,   98.793],
    ["M6",   77.445,   98.793], ["M6",   84.543,   98.793], ["M6",   91.641,   98.793], ["M6",   98.739,   98.793], ["M6",  105.837,   98.793],
    ["M6",  112.935,   98.793], ["M6",  120.033,   98.793], ["M6",  127.131,   98.793], ["M6",    6.465,   93.393], ["M6",   13.563,   93.393],
    ["M6",   20.661,   93.393], ["M6",   27.759,   93.393], ["M6",   34.857,   93.393], ["M6",   41.955,   93.393], ["M6",   49.053,   93.393],
    ["M6",   56.151,   93.393], ["M6",   63.249,   93.393], ["M6",   70.347,   93.393], ["M6",   77.445,   93.393], ["M6",   84.543,   93.393],
    ["M6",   91.641,   93.393], ["M6",   98.739,   93.393], ["M6",  105.837,   93.393], ["M6",  112.935,   93.393], ["M6",  120.033,   93.393],
    ["M6",  127.131,   93.393], ["M6",    6.465,   87.993], ["M6",   13.563,   87.993], ["M6",   20.661,   87.993], ["M6",   27.759,   87.993],
    ["M6",   34.857,   87.993], ["M6",   41.955,   87.993], ["M6",   49.053,   87.993], ["M6",   56.151,   87.993], ["M6",   63.249,   87.993],
    ["M6",   70.347,   87.993], ["M6",   77.445,   87.993], ["M6",   84.543,   87.993], ["M6",   91.641,   87.993], ["M6",   98.739,   87.993],
    ["M6",  105.837,   87.993], ["M6",  112.935,   87.993], ["M6",  120.033,   87.993], ["M6",  127.131,   87.993], ["M6",    6.465,   82.593],
    ["M6",   13.563,   82.593], ["M6",   20.661,   82.593], ["M6",   27.759,   82.593], ["M6",   34.857,   82.593], ["M6",   41.955,   82.593],
    ["M6",   49.053,   82.593], ["M6",   56.151,   82.593], ["M6",   63.249,   82.593], ["M6",   70.347,   82.593], ["M6",   77.445,   82.593],
    ["M6",   84.543,   82.593], ["M6",   91.641,   82.593], ["M6",   98.739,   82.593], ["M6",  105.837,   82.593], ["M6",  112.935,   82.593],
    ["M6",  120.033,   82.593], ["M6",  127.131,   82.593], ["M6",    6.465,   77.193], ["M6",   13.563,   77.193], ["M6",   20.661,   77.193],
    ["M6",   27.759,   77.193], ["M6",   34.857,   77.193], ["M6",   41.955,   77.193], ["M6",   49.053,   77.193], ["M6",   56.151,   77.193],
    ["M6",   63.249,   77.193], ["M6",   70.347,   77.193], ["M6",   77.445,   77.193], ["M6",   84.543,   77.193], ["M6",   91.641,   77.193],
    ["M6",   98.739,   77.193], ["M6",  105.837,   77.193], ["M6",  112.935,   77.193], ["M6",  120.033,   77.193], ["M6",  127.131,   77.193],
    ["M6",    6.465,   71.793], ["M6",   13.563,   71.793], ["M6",   20.661,   71.793], ["M6",   27.759,   71.793], ["M6",   34.857,   71.793],
    ["M6",   41.955,   71.793], ["M6",   49.053,   71.793], ["M6",   56.151,   71.793], ["M6",   63.249,   71.793], ["M6",   70.347,   71.793],
    ["M6",   77.445,   71.793], ["M6",   84.543,   71.793], ["M6",   91.641,   71.793], ["M6",   98.739,   71.793], ["M6",  105.837,   71.793],
    ["M6",  112.935,   71.793], ["M6",  120.033,   71.793], ["M6",  127.131,   71.793], ["M6",    6.465,   66.393], ["M6",   13.563,   66.393],
    ["M6",   20.661,   66.393], ["M6",   27.759,   66.393], ["M6",   34.857,   66.393], ["M6",   41.955,   66.393], ["M6",   49.053,   66.393],
    ["M6",   56.151,   66.393], ["M6",   63.249,   66.393], ["M6",   70.347,   66.393], ["M6",   77.445,   66.393], ["M6",   84.543,   66.393],
    ["M6",   91.641,   66.393], ["M6",   98.739,   66.393], ["M6",  105.837,   66.393], ["M6",  112.935,   66.393], ["M6",  120.033,   66.393],
    ["M6",  127.131,   66.393], ["M6",    6.465,   60.993], ["M6",   13.563,   60.993], ["M6",   20.661,   60.993], ["M6",   27.759,   60.993],
    ["M6",   34.857,   60.993], ["M6",   41.955,   60.993], ["M6",   49.053,   60.993], ["M6",   56.151,   60.993], ["M6",   63.249,   60.993],
    ["M6",   70.347,   60.993], ["M6",   77.445,   60.993], ["M6",   84.543,   60.993], ["M6",   91.641,   60.993], ["M6",   98.739,   60.993],
    ["M6",  105.837,   60.993], ["M6",  112.935,   60.993], ["M6",  120.033,   60.993], ["M6",  127.131,   60.993], ["M6",    6.465,   55.593],
    ["M6",   13.563,   55.593], ["M6",   20.661,   55.593], ["M6",   27.759,   55.593], ["M6",   34.857,   55.593], ["M6",   41.955,   55.593],
    ["M6",   49.053,   55.593], ["M6",   56.151,   55.593], ["M6",   63.249,   55.593], ["M6",   70.347,   55.593], ["M6",   77.445,   55.593],
    ["M6",   84.543,   55.593], ["M6",   91.641,   55.593], ["M6",   98.739,   55.593], ["M6",  105.837,   55.593], ["M6",  112.935,   55.593],
    ["M6",  120.033,   55.593], ["M6",  127.131,   55.593], ["M6",    6.465,   50.193], ["M6",   13.563,   50.193], ["M6",   20.661,   50.193],
    ["M6",   27.759,   50.193], ["M6",   34.857,   50.193], ["M6",   41.955,   50.193], ["M6",   49.053,   50.193], ["M6",   56.151,   50.193],
    ["M6",   63.249,   50.193], ["M6",   70.347,   50.193], ["M6",   77.445,   50.193], ["M6",   84.543,   50.193], ["M6",   91.641,   50.193],
    ["M6",   98.739,   50.193], ["M6",  105.837,   50.193], ["M6",  112.935,   50.193], ["M6",  120.033,   50.193], ["M6",  127.131,   50.193],
    ["M6",    6.465,   44.793], ["M6",   13.563,   44.793], ["M6",   20.661,   44.793], ["M6",   27.759,   44.793], ["M6",   34.857,   44.793],
    ["M6",   41.955,   44.793], ["M6",   49.053,   44.793], ["M6",   56.151,   44.793], ["M6",   63.249,   44.793], ["M6",   70.347,   44.793],
    ["M6",   77.445,   44.793], ["M6",   84.543,   44.793], ["M6",   91.641,   44.793], ["M6",   98.739,   44.793], ["M6",  105.837,   44.793],
    ["M6",  112.935,   44.793], ["M6",  120.033,   44.793], ["M6",  127.131,   44.793], ["M6",    6.465,   39.393], ["M6",   13.563,   39.393],
    ["M6",   20.661,   39.393], ["M6",   27.759,   39.393], ["M6",   34.857,   39.393], ["M6",   41.955,   39.393], ["M6",   49.053,   39.393],
    ["M6",   56.151,   39.393], ["M6",   63.249,   39.393], ["M6",   70.347,   39.393], ["M6",   77.445,   39.393], ["M6",   84.543,   39.393],
    ["M6",   91.641,   39.393], ["M6",   98.739,   39.393], ["M6",  105.837,   39.393], ["M6",  112.935,   39.393], ["M6",  120.033,   39.393],
    ["M6",  127.131,   39.393], ["M6",    6.465,   33.993], ["M6",   13.563,   33.993], ["M6",   20.661,   33.993], ["M6",   27.759,   33.993],
    ["M6",   34.857,   33.993], ["M6",   41.955,   33.993], ["M6",   49.053,   33.993], ["M6",   56.151,   33.993], ["M6",   63.249,   33.993],
    ["M6",   70.347,   33.993], ["M6",   77.445,   33.993], ["M6",   84.543,   33.993], ["M6",   91.641,   33.993], ["M6",   98.739,   33.993],
    ["M6",  105.837,   33.993], ["M6",  112.935,   33.993], ["M6",  120.033,   33.993], ["M6",  127.131,   33.993], ["M6",    6.465,   28.593],
    ["M6",   13.563,   28.593], ["M6",   20.661,   28.593], ["M6",   27.759,   28.593], ["M6",   34.857,   28.593], ["M6",   41.955,   28.593],
    ["M6",   49.053,   28.593], ["M6",   56.151,   28.593], ["M6",   63.249,   28.593], ["M6",   70.347,   28.593], ["M6",   77.445,   28.593],
    ["M6",   84.543,   28.593], ["M6",   91.641,   28.593], ["M6",   98.739,   28.593], ["M6",  105.837,   28.593], ["M6",  112.935,   28.593],
    ["M6",  120.033,   28.593], ["M6",  127.131,   28.593], ["M6",    6.465,   23.193], ["M6",   13.563,   23.193], ["M6",   20.661,   23.193],
    ["M6",   27.759,   23.193], ["M6",   34.857,   23.193], ["M6",   41.955,   23.193], ["M6",   49.053,   23.193], ["M6",   56.151,   23.193],
    ["M6",   63.249,   23.193], ["M6",   70.347,   23.193], ["M6",   77.445,   23.193], ["M6",   84.543,   23.193], ["M6",   91.641,   23.193],
    ["M6",   98.739,   23.193], ["M6",  105.837,   23.193], ["M6",  112.935,   23.193], ["M6",  120.033,   23.193], ["M6",  127.131,   23.193],
    ["M6",    6.465,   17.793], ["M6",   13.563,   17.793], ["M6",   20.661,   17.793], ["M6",   27.759,   17.793], ["M6",   34.857,   17.793],
    ["M6",   41.955,   17.793], ["M6",   49.053,   17.793], ["M6",   56.151,   17.793], ["M6",   63.249,   17.793], ["M6",   70.347,   17.793],
    ["M6",   77.445,   17.793], ["M6",   84.543,   17.793], ["M6",   91.641,   17.793], ["M6",   98.739,   17.793], ["M6",  105.837,   17.793],
    ["M6",  112.935,   17.793], ["M6",  120.033,   17.793], ["M6",  127.131,   17.793], ["M6",    6.465,   12.393], ["M6",   13.563,   12.393],
    ["M6",   20.661,   12.393], ["M6",   27.759,   12.393], ["M6",   34.857,   12.393], ["M6",   41.955,   12.393], ["M6",   49.053,   12.393],
    ["M6",   56.151,   12.393], ["M6",   63.249,   12.393], ["M6",   70.347,   12.393], ["M6",   77.445,   12.393], ["M6",   84.543,   12.393],
    ["M6",   91.641,   12.393], ["M6",   98.739,   12.393], ["M6",  105.837,   12.393], ["M6",  112.935,   12.393], ["M6",  120.033,   12.393],
    ["M6",  127.131,   12.393], ["M6",    6.465,    6.993], ["M6",   13.563,    6.993], ["M6",   20.661,    6.993], ["M6",   27.759,    6.993],
    ["M6",   34.857,    6.993], ["M6",   41.955,    6.993], ["M6",   49.053,    6.993], ["M6",   56.151,    6.993], ["M6",   63.249,    6.993],
    ["M6",   70.347,    6.993], ["M6",   77.445,    6.993], ["M6",   84.543,    6.993], ["M6",   91.641,    6.993], ["M6",   98.739,    6.993],
    ["M6",  105.837,    6.993], ["M6",  112.935,    6.993], ["M6",  120.033,    6.993], ["M6",  127.131,    6.993], ["M6",    6.465,    1.593],
    ["M6",   13.563,    1.593], ["M6",   20.661,    1.593], ["M6",   27.759,    1.593], ["M6",   34.857,    1.593], ["M6",   41.955,    1.593],
    ["M6",   49.053,    1.593], ["M6",   56.151,    1.593], ["M6",   63.249,    1.593], ["M6",   70.347,    1.593], ["M6",   77.445,    1.593],
    ["M6",   84.543,    1.593], ["M6",   91.641,    1.593], ["M6",   98.739,    1.593], ["M6",  105.837,    1.593], ["M6",  112.935,    1.593],
    ["M6",  120.033,    1.593], ["M6",  127.131,    1.593],
]

# The floorplan check fails on a copy with one bank turned and one pin moved
[[fault]]
name = "turned_bank"
build = "make slice-damage"
command = "make slice-check-db"
says = "FAIL"
needs = ["build/pqs_slice/place/place.odb"]
