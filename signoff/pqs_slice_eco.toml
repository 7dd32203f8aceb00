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
    ["M6",    7.747,  104.577], ["M6",   15.747,  104.577], ["M6",   23.747,  104.577], ["M6",   31.747,  104.577], ["M6",   39.747,  104.577],
    ["M6",   47.747,  104.577], ["M6",   55.747,  104.577], ["M6",   63.747,  104.577], ["M6",   71.747,  104.577], ["M6",   79.747,  104.577],
    ["M6",   87.747,  104.577], ["M6",   95.747,  104.577], ["M6",  103.747,  104.577], ["M6",  111.747,  104.577], ["M6",  119.747,  104.577],
    ["M6",    7.747,   99.177], ["M6",   15.747,   99.177], ["M6",   23.747,   99.177], ["M6",   31.747,   99.177], ["M6",   39.747,   99.177],
    ["M6",   47.747,   99.177], ["M6",   55.747,   99.177], ["M6",   63.747,   99.177], ["M6",   71.747,   99.177], ["M6",   79.747,   99.177],
    ["M6",   87.747,   99.177], ["M6",   95.747,   99.177], ["M6",  103.747,   99.177], ["M6",  111.747,   99.177], ["M6",  119.747,   99.177],
    ["M6",    7.747,   93.777], ["M6",   15.747,   93.777], ["M6",   23.747,   93.777], ["M6",   31.747,   93.777], ["M6",   39.747,   93.777],
    ["M6",   47.747,   93.777], ["M6",   55.747,   93.777], ["M6",   63.747,   93.777], ["M6",   71.747,   93.777], ["M6",   79.747,   93.777],
    ["M6",   87.747,   93.777], ["M6",   95.747,   93.777], ["M6",  103.747,   93.777], ["M6",  111.747,   93.777], ["M6",  119.747,   93.777],
    ["M6",    7.747,   88.377], ["M6",   15.747,   88.377], ["M6",   23.747,   88.377], ["M6",   31.747,   88.377], ["M6",   39.747,   88.377],
    ["M6",   47.747,   88.377], ["M6",   55.747,   88.377], ["M6",   63.747,   88.377], ["M6",   71.747,   88.377], ["M6",   79.747,   88.377],
    ["M6",   87.747,   88.377], ["M6",   95.747,   88.377], ["M6",  103.747,   88.377], ["M6",  111.747,   88.377], ["M6",  119.747,   88.377],
    ["M6",    7.747,   82.977], ["M6",   15.747,   82.977], ["M6",   23.747,   82.977], ["M6",   31.747,   82.977], ["M6",   39.747,   82.977],
    ["M6",   47.747,   82.977], ["M6",   55.747,   82.977], ["M6",   63.747,   82.977], ["M6",   71.747,   82.977], ["M6",   79.747,   82.977],
    ["M6",   87.747,   82.977], ["M6",   95.747,   82.977], ["M6",  103.747,   82.977], ["M6",  111.747,   82.977], ["M6",  119.747,   82.977],
    ["M6",    7.747,   77.577], ["M6",   15.747,   77.577], ["M6",   23.747,   77.577], ["M6",   31.747,   77.577], ["M6",   39.747,   77.577],
    ["M6",   47.747,   77.577], ["M6",   55.747,   77.577], ["M6",   63.747,   77.577], ["M6",   71.747,   77.577], ["M6",   79.747,   77.577],
    ["M6",   87.747,   77.577], ["M6",   95.747,   77.577], ["M6",  103.747,   77.577], ["M6",  111.747,   77.577], ["M6",  119.747,   77.577],
    ["M6",    7.747,   72.177], ["M6",   15.747,   72.177], ["M6",   23.747,   72.177], ["M6",   31.747,   72.177], ["M6",   39.747,   72.177],
    ["M6",   47.747,   72.177], ["M6",   55.747,   72.177], ["M6",   63.747,   72.177], ["M6",   71.747,   72.177], ["M6",   79.747,   72.177],
    ["M6",   87.747,   72.177], ["M6",   95.747,   72.177], ["M6",  103.747,   72.177], ["M6",  111.747,   72.177], ["M6",  119.747,   72.177],
    ["M6",    7.747,   66.777], ["M6",   15.747,   66.777], ["M6",   23.747,   66.777], ["M6",   31.747,   66.777], ["M6",   39.747,   66.777],
    ["M6",   47.747,   66.777], ["M6",   55.747,   66.777], ["M6",   63.747,   66.777], ["M6",   71.747,   66.777], ["M6",   79.747,   66.777],
    ["M6",   87.747,   66.777], ["M6",   95.747,   66.777], ["M6",  103.747,   66.777], ["M6",  111.747,   66.777], ["M6",  119.747,   66.777],
    ["M6",    7.747,   61.377], ["M6",   15.747,   61.377], ["M6",   23.747,   61.377], ["M6",   31.747,   61.377], ["M6",   39.747,   61.377],
    ["M6",   47.747,   61.377], ["M6",   55.747,   61.377], ["M6",   63.747,   61.377], ["M6",   71.747,   61.377], ["M6",   79.747,   61.377],
    ["M6",   87.747,   61.377], ["M6",   95.747,   61.377], ["M6",  103.747,   61.377], ["M6",  111.747,   61.377], ["M6",  119.747,   61.377],
    ["M6",    7.747,   55.977], ["M6",   15.747,   55.977], ["M6",   23.747,   55.977], ["M6",   31.747,   55.977], ["M6",   39.747,   55.977],
    ["M6",   47.747,   55.977], ["M6",   55.747,   55.977], ["M6",   63.747,   55.977], ["M6",   71.747,   55.977], ["M6",   79.747,   55.977],
    ["M6",   87.747,   55.977], ["M6",   95.747,   55.977], ["M6",  103.747,   55.977], ["M6",  111.747,   55.977], ["M6",  119.747,   55.977],
    ["M6",    7.747,   50.577], ["M6",   15.747,   50.577], ["M6",   23.747,   50.577], ["M6",   31.747,   50.577], ["M6",   39.747,   50.577],
    ["M6",   47.747,   50.577], ["M6",   55.747,   50.577], ["M6",   63.747,   50.577], ["M6",   71.747,   50.577], ["M6",   79.747,   50.577],
    ["M6",   87.747,   50.577], ["M6",   95.747,   50.577], ["M6",  103.747,   50.577], ["M6",  111.747,   50.577], ["M6",  119.747,   50.577],
    ["M6",    7.747,   45.177], ["M6",   15.747,   45.177], ["M6",   23.747,   45.177], ["M6",   31.747,   45.177], ["M6",   39.747,   45.177],
    ["M6",   47.747,   45.177], ["M6",   55.747,   45.177], ["M6",   63.747,   45.177], ["M6",   71.747,   45.177], ["M6",   79.747,   45.177],
    ["M6",   87.747,   45.177], ["M6",   95.747,   45.177], ["M6",  103.747,   45.177], ["M6",  111.747,   45.177], ["M6",  119.747,   45.177],
    ["M6",    7.747,   39.777], ["M6",   15.747,   39.777], ["M6",   23.747,   39.777], ["M6",   31.747,   39.777], ["M6",   39.747,   39.777],
    ["M6",   47.747,   39.777], ["M6",   55.747,   39.777], ["M6",   63.747,   39.777], ["M6",   71.747,   39.777], ["M6",   79.747,   39.777],
    ["M6",   87.747,   39.777], ["M6",   95.747,   39.777], ["M6",  103.747,   39.777], ["M6",  111.747,   39.777], ["M6",  119.747,   39.777],
    ["M6",    7.747,   34.377], ["M6",   15.747,   34.377], ["M6",   23.747,   34.377], ["M6",   31.747,   34.377], ["M6",   39.747,   34.377],
    ["M6",   47.747,   34.377], ["M6",   55.747,   34.377], ["M6",   63.747,   34.377], ["M6",   71.747,   34.377], ["M6",   79.747,   34.377],
    ["M6",   87.747,   34.377], ["M6",   95.747,   34.377], ["M6",  103.747,   34.377], ["M6",  111.747,   34.377], ["M6",  119.747,   34.377],
    ["M6",    7.747,   28.977], ["M6",   15.747,   28.977], ["M6",   23.747,   28.977], ["M6",   31.747,   28.977], ["M6",   39.747,   28.977],
    ["M6",   47.747,   28.977], ["M6",   55.747,   28.977], ["M6",   63.747,   28.977], ["M6",   71.747,   28.977], ["M6",   79.747,   28.977],
    ["M6",   87.747,   28.977], ["M6",   95.747,   28.977], ["M6",  103.747,   28.977], ["M6",  111.747,   28.977], ["M6",  119.747,   28.977],
    ["M6",    7.747,   23.577], ["M6",   15.747,   23.577], ["M6",   23.747,   23.577], ["M6",   31.747,   23.577], ["M6",   39.747,   23.577],
    ["M6",   47.747,   23.577], ["M6",   55.747,   23.577], ["M6",   63.747,   23.577], ["M6",   71.747,   23.577], ["M6",   79.747,   23.577],
    ["M6",   87.747,   23.577], ["M6",   95.747,   23.577], ["M6",  103.747,   23.577], ["M6",  111.747,   23.577], ["M6",  119.747,   23.577],
    ["M6",    7.747,   18.177], ["M6",   15.747,   18.177], ["M6",   23.747,   18.177], ["M6",   31.747,   18.177], ["M6",   39.747,   18.177],
    ["M6",   47.747,   18.177], ["M6",   55.747,   18.177], ["M6",   63.747,   18.177], ["M6",   71.747,   18.177], ["M6",   79.747,   18.177],
    ["M6",   87.747,   18.177], ["M6",   95.747,   18.177], ["M6",  103.747,   18.177], ["M6",  111.747,   18.177], ["M6",  119.747,   18.177],
    ["M6",    7.747,   12.777], ["M6",   15.747,   12.777], ["M6",   23.747,   12.777], ["M6",   31.747,   12.777], ["M6",   39.747,   12.777],
    ["M6",   47.747,   12.777], ["M6",   55.747,   12.777], ["M6",   63.747,   12.777], ["M6",   71.747,   12.777], ["M6",   79.747,   12.777],
    ["M6",   87.747,   12.777], ["M6",   95.747,   12.777], ["M6",  103.747,   12.777], ["M6",  111.747,   12.777], ["M6",  119.747,   12.777],
    ["M6",    7.747,    7.377], ["M6",   15.747,    7.377], ["M6",   23.747,    7.377], ["M6",   31.747,    7.377], ["M6",   39.747,    7.377],
    ["M6",   47.747,    7.377], ["M6",   55.747,    7.377], ["M6",   63.747,    7.377], ["M6",   71.747,    7.377], ["M6",   79.747,    7.377],
    ["M6",   87.747,    7.377], ["M6",   95.747,    7.377], ["M6",  103.747,    7.377], ["M6",  111.747,    7.377], ["M6",  119.747,    7.377],
    ["M6",    7.747,    1.977], ["M6",   15.747,    1.977], ["M6",   23.747,    1.977], ["M6",   31.747,    1.977], ["M6",   39.747,    1.977],
    ["M6",   47.747,    1.977], ["M6",   55.747,    1.977], ["M6",   63.747,    1.977], ["M6",   71.747,    1.977], ["M6",   79.747,    1.977],
    ["M6",   87.747,    1.977], ["M6",   95.747,    1.977], ["M6",  103.747,    1.977], ["M6",  111.747,    1.977], ["M6",  119.747,    1.977],
]
sources.VSS = [
    ["M6",    3.747,  104.193], ["M6",   11.747,  104.193], ["M6",   19.747,  104.193], ["M6",   27.747,  104.193], ["M6",   35.747,  104.193],
    ["M6",   43.747,  104.193], ["M6",   51.747,  104.193], ["M6",   59.747,  104.193], ["M6",   67.747,  104.193], ["M6",   75.747,  104.193],
    ["M6",   83.747,  104.193], ["M6",   91.747,  104.193], ["M6",   99.747,  104.193], ["M6",  107.747,  104.193], ["M6",  115.747,  104.193],
    ["M6",  123.747,  104.193], ["M6",    3.747,   98.793], ["M6",   11.747,   98.793], ["M6",   19.747,   98.793], ["M6",   27.747,   98.793],
    ["M6",   35.747,   98.793], ["M6",   43.747,   98.793], ["M6",   51.747,   98.793], ["M6",   59.747,   98.793], ["M6",   67.747,   98.793],
    ["M6",   75.747,   98.793], ["M6",   83.747,   98.793], ["M6",   91.747,   98.793], ["M6",   99.747,   98.793], ["M6",  107.747,   98.793],
    ["M6",  115.747,   98.793], ["M6",  123.747,   98.793], ["M6",    3.747,   93.393], ["M6",   11.747,   93.393], ["M6",   19.747,   93.393],
    ["M6",   27.747,   93.393], ["M6",   35.747,   93.393], ["M6",   43.747,   93.393], ["M6",   51.747,   93.393], ["M6",   59.747,   93.393],
    ["M6",   67.747,   93.393], ["M6",   75.747,   93.393], ["M6",   83.747,   93.393], ["M6",   91.747,   93.393], ["M6",   99.747,   93.393],
    ["M6",  107.747,   93.393], ["M6",  115.747,   93.393], ["M6",  123.747,   93.393], ["M6",    3.747,   87.993], ["M6",   11.747,   87.993],
    ["M6",   19.747,   87.993], ["M6",   27.747,   87.993], ["M6",   35.747,   87.993], ["M6",   43.747,   87.993], ["M6",   51.747,   87.993],
    ["M6",   59.747,   87.993], ["M6",   67.747,   87.993], ["M6",   75.747,   87.993], ["M6",   83.747,   87.993], ["M6",   91.747,   87.993],
    ["M6",   99.747,   87.993], ["M6",  107.747,   87.993], ["M6",  115.747,   87.993], ["M6",  123.747,   87.993], ["M6",    3.747,   82.593],
    ["M6",   11.747,   82.593], ["M6",   19.747,   82.593], ["M6",   27.747,   82.593], ["M6",   35.747,   82.593], ["M6",   43.747,   82.593],
    ["M6",   51.747,   82.593], ["M6",   59.747,   82.593], ["M6",   67.747,   82.593], ["M6",   75.747,   82.593], ["M6",   83.747,   82.593],
    ["M6",   91.747,   82.593], ["M6",   99.747,   82.593], ["M6",  107.747,   82.593], ["M6",  115.747,   82.593], ["M6",  123.747,   82.593],
    ["M6",    3.747,   77.193], ["M6",   11.747,   77.193], ["M6",   19.747,   77.193], ["M6",   27.747,   77.193], ["M6",   35.747,   77.193],
    ["M6",   43.747,   77.193], ["M6",   51.747,   77.193], ["M6",   59.747,   77.193], ["M6",   67.747,   77.193], ["M6",   75.747,   77.193],
    ["M6",   83.747,   77.193], ["M6",   91.747,   77.193], ["M6",   99.747,   77.193], ["M6",  107.747,   77.193], ["M6",  115.747,   77.193],
    ["M6",  123.747,   77.193], ["M6",    3.747,   71.793], ["M6",   11.747,   71.793], ["M6",   19.747,   71.793], ["M6",   27.747,   71.793],
    ["M6",   35.747,   71.793], ["M6",   43.747,   71.793], ["M6",   51.747,   71.793], ["M6",   59.747,   71.793], ["M6",   67.747,   71.793],
    ["M6",   75.747,   71.793], ["M6",   83.747,   71.793], ["M6",   91.747,   71.793], ["M6",   99.747,   71.793], ["M6",  107.747,   71.793],
    ["M6",  115.747,   71.793], ["M6",  123.747,   71.793], ["M6",    3.747,   66.393], ["M6",   11.747,   66.393], ["M6",   19.747,   66.393],
    ["M6",   27.747,   66.393], ["M6",   35.747,   66.393], ["M6",   43.747,   66.393], ["M6",   51.747,   66.393], ["M6",   59.747,   66.393],
    ["M6",   67.747,   66.393], ["M6",   75.747,   66.393], ["M6",   83.747,   66.393], ["M6",   91.747,   66.393], ["M6",   99.747,   66.393],
    ["M6",  107.747,   66.393], ["M6",  115.747,   66.393], ["M6",  123.747,   66.393], ["M6",    3.747,   60.993], ["M6",   11.747,   60.993],
    ["M6",   19.747,   60.993], ["M6",   27.747,   60.993], ["M6",   35.747,   60.993], ["M6",   43.747,   60.993], ["M6",   51.747,   60.993],
    ["M6",   59.747,   60.993], ["M6",   67.747,   60.993], ["M6",   75.747,   60.993], ["M6",   83.747,   60.993], ["M6",   91.747,   60.993],
    ["M6",   99.747,   60.993], ["M6",  107.747,   60.993], ["M6",  115.747,   60.993], ["M6",  123.747,   60.993], ["M6",    3.747,   55.593],
    ["M6",   11.747,   55.593], ["M6",   19.747,   55.593], ["M6",   27.747,   55.593], ["M6",   35.747,   55.593], ["M6",   43.747,   55.593],
    ["M6",   51.747,   55.593], ["M6",   59.747,   55.593], ["M6",   67.747,   55.593], ["M6",   75.747,   55.593], ["M6",   83.747,   55.593],
    ["M6",   91.747,   55.593], ["M6",   99.747,   55.593], ["M6",  107.747,   55.593], ["M6",  115.747,   55.593], ["M6",  123.747,   55.593],
    ["M6",    3.747,   50.193], ["M6",   11.747,   50.193], ["M6",   19.747,   50.193], ["M6",   27.747,   50.193], ["M6",   35.747,   50.193],
    ["M6",   43.747,   50.193], ["M6",   51.747,   50.193], ["M6",   59.747,   50.193], ["M6",   67.747,   50.193], ["M6",   75.747,   50.193],
    ["M6",   83.747,   50.193], ["M6",   91.747,   50.193], ["M6",   99.747,   50.193], ["M6",  107.747,   50.193], ["M6",  115.747,   50.193],
    ["M6",  123.747,   50.193], ["M6",    3.747,   44.793], ["M6",   11.747,   44.793], ["M6",   19.747,   44.793], ["M6",   27.747,   44.793],
    ["M6",   35.747,   44.793], ["M6",   43.747,   44.793], ["M6",   51.747,   44.793], ["M6",   59.747,   44.793], ["M6",   67.747,   44.793],
    ["M6",   75.747,   44.793], ["M6",   83.747,   44.793], ["M6",   91.747,   44.793], ["M6",   99.747,   44.793], ["M6",  107.747,   44.793],
    ["M6",  115.747,   44.793], ["M6",  123.747,   44.793], ["M6",    3.747,   39.393], ["M6",   11.747,   39.393], ["M6",   19.747,   39.393],
    ["M6",   27.747,   39.393], ["M6",   35.747,   39.393], ["M6",   43.747,   39.393], ["M6",   51.747,   39.393], ["M6",   59.747,   39.393],
    ["M6",   67.747,   39.393], ["M6",   75.747,   39.393], ["M6",   83.747,   39.393], ["M6",   91.747,   39.393], ["M6",   99.747,   39.393],
    ["M6",  107.747,   39.393], ["M6",  115.747,   39.393], ["M6",  123.747,   39.393], ["M6",    3.747,   33.993], ["M6",   11.747,   33.993],
    ["M6",   19.747,   33.993], ["M6",   27.747,   33.993], ["M6",   35.747,   33.993], ["M6",   43.747,   33.993], ["M6",   51.747,   33.993],
    ["M6",   59.747,   33.993], ["M6",   67.747,   33.993], ["M6",   75.747,   33.993], ["M6",   83.747,   33.993], ["M6",   91.747,   33.993],
    ["M6",   99.747,   33.993], ["M6",  107.747,   33.993], ["M6",  115.747,   33.993], ["M6",  123.747,   33.993], ["M6",    3.747,   28.593],
    ["M6",   11.747,   28.593], ["M6",   19.747,   28.593], ["M6",   27.747,   28.593], ["M6",   35.747,   28.593], ["M6",   43.747,   28.593],
    ["M6",   51.747,   28.593], ["M6",   59.747,   28.593], ["M6",   67.747,   28.593], ["M6",   75.747,   28.593], ["M6",   83.747,   28.593],
    ["M6",   91.747,   28.593], ["M6",   99.747,   28.593], ["M6",  107.747,   28.593], ["M6",  115.747,   28.593], ["M6",  123.747,   28.593],
    ["M6",    3.747,   23.193], ["M6",   11.747,   23.193], ["M6",   19.747,   23.193], ["M6",   27.747,   23.193], ["M6",   35.747,   23.193],
    ["M6",   43.747,   23.193], ["M6",   51.747,   23.193], ["M6",   59.747,   23.193], ["M6",   67.747,   23.193], ["M6",   75.747,   23.193],
    ["M6",   83.747,   23.193], ["M6",   91.747,   23.193], ["M6",   99.747,   23.193], ["M6",  107.747,   23.193], ["M6",  115.747,   23.193],
    ["M6",  123.747,   23.193], ["M6",    3.747,   17.793], ["M6",   11.747,   17.793], ["M6",   19.747,   17.793], ["M6",   27.747,   17.793],
    ["M6",   35.747,   17.793], ["M6",   43.747,   17.793], ["M6",   51.747,   17.793], ["M6",   59.747,   17.793], ["M6",   67.747,   17.793],
    ["M6",   75.747,   17.793], ["M6",   83.747,   17.793], ["M6",   91.747,   17.793], ["M6",   99.747,   17.793], ["M6",  107.747,   17.793],
    ["M6",  115.747,   17.793], ["M6",  123.747,   17.793], ["M6",    3.747,   12.393], ["M6",   11.747,   12.393], ["M6",   19.747,   12.393],
    ["M6",   27.747,   12.393], ["M6",   35.747,   12.393], ["M6",   43.747,   12.393], ["M6",   51.747,   12.393], ["M6",   59.747,   12.393],
    ["M6",   67.747,   12.393], ["M6",   75.747,   12.393], ["M6",   83.747,   12.393], ["M6",   91.747,   12.393], ["M6",   99.747,   12.393],
    ["M6",  107.747,   12.393], ["M6",  115.747,   12.393], ["M6",  123.747,   12.393], ["M6",    3.747,    6.993], ["M6",   11.747,    6.993],
    ["M6",   19.747,    6.993], ["M6",   27.747,    6.993], ["M6",   35.747,    6.993], ["M6",   43.747,    6.993], ["M6",   51.747,    6.993],
    ["M6",   59.747,    6.993], ["M6",   67.747,    6.993], ["M6",   75.747,    6.993], ["M6",   83.747,    6.993], ["M6",   91.747,    6.993],
    ["M6",   99.747,    6.993], ["M6",  107.747,    6.993], ["M6",  115.747,    6.993], ["M6",  123.747,    6.993], ["M6",    3.747,    1.593],
    ["M6",   11.747,    1.593], ["M6",   19.747,    1.593], ["M6",   27.747,    1.593], ["M6",   35.747,    1.593], ["M6",   43.747,    1.593],
    ["M6",   51.747,    1.593], ["M6",   59.747,    1.593], ["M6",   67.747,    1.593], ["M6",   75.747,    1.593], ["M6",   83.747,    1.593],
    ["M6",   91.747,    1.593], ["M6",   99.747,    1.593], ["M6",  107.747,    1.593], ["M6",  115.747,    1.593], ["M6",  123.747,    1.593],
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
