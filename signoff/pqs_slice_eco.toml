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
    ["M6",    8.605,  109.977], ["M6",   16.737,  109.977], ["M6",   24.869,  109.977], ["M6",   33.001,  109.977], ["M6",   41.133,  109.977],
    ["M6",   49.265,  109.977], ["M6",   57.397,  109.977], ["M6",   65.529,  109.977], ["M6",   73.661,  109.977], ["M6",   81.793,  109.977],
    ["M6",   89.925,  109.977], ["M6",   98.057,  109.977], ["M6",  106.189,  109.977], ["M6",  114.321,  109.977], ["M6",  122.453,  109.977],
    ["M6",    8.605,  104.577], ["M6",   16.737,  104.577], ["M6",   24.869,  104.577], ["M6",   33.001,  104.577], ["M6",   41.133,  104.577],
    ["M6",   49.265,  104.577], ["M6",   57.397,  104.577], ["M6",   65.529,  104.577], ["M6",   73.661,  104.577], ["M6",   81.793,  104.577],
    ["M6",   89.925,  104.577], ["M6",   98.057,  104.577], ["M6",  106.189,  104.577], ["M6",  114.321,  104.577], ["M6",  122.453,  104.577],
    ["M6",    8.605,   99.177], ["M6",   16.737,   99.177], ["M6",   24.869,   99.177], ["M6",   33.001,   99.177], ["M6",   41.133,   99.177],
    ["M6",   49.265,   99.177], ["M6",   57.397,   99.177], ["M6",   65.529,   99.177], ["M6",   73.661,   99.177], ["M6",   81.793,   99.177],
    ["M6",   89.925,   99.177], ["M6",   98.057,   99.177], ["M6",  106.189,   99.177], ["M6",  114.321,   99.177], ["M6",  122.453,   99.177],
    ["M6",    8.605,   93.777], ["M6",   16.737,   93.777], ["M6",   24.869,   93.777], ["M6",   33.001,   93.777], ["M6",   41.133,   93.777],
    ["M6",   49.265,   93.777], ["M6",   57.397,   93.777], ["M6",   65.529,   93.777], ["M6",   73.661,   93.777], ["M6",   81.793,   93.777],
    ["M6",   89.925,   93.777], ["M6",   98.057,   93.777], ["M6",  106.189,   93.777], ["M6",  114.321,   93.777], ["M6",  122.453,   93.777],
    ["M6",    8.605,   88.377], ["M6",   16.737,   88.377], ["M6",   24.869,   88.377], ["M6",   33.001,   88.377], ["M6",   41.133,   88.377],
    ["M6",   49.265,   88.377], ["M6",   57.397,   88.377], ["M6",   65.529,   88.377], ["M6",   73.661,   88.377], ["M6",   81.793,   88.377],
    ["M6",   89.925,   88.377], ["M6",   98.057,   88.377], ["M6",  106.189,   88.377], ["M6",  114.321,   88.377], ["M6",  122.453,   88.377],
    ["M6",    8.605,   82.977], ["M6",   16.737,   82.977], ["M6",   24.869,   82.977], ["M6",   33.001,   82.977], ["M6",   41.133,   82.977],
    ["M6",   49.265,   82.977], ["M6",   57.397,   82.977], ["M6",   65.529,   82.977], ["M6",   73.661,   82.977], ["M6",   81.793,   82.977],
    ["M6",   89.925,   82.977], ["M6",   98.057,   82.977], ["M6",  106.189,   82.977], ["M6",  114.321,   82.977], ["M6",  122.453,   82.977],
    ["M6",    8.605,   77.577], ["M6",   16.737,   77.577], ["M6",   24.869,   77.577], ["M6",   33.001,   77.577], ["M6",   41.133,   77.577],
    ["M6",   49.265,   77.577], ["M6",   57.397,   77.577], ["M6",   65.529,   77.577], ["M6",   73.661,   77.577], ["M6",   81.793,   77.577],
    ["M6",   89.925,   77.577], ["M6",   98.057,   77.577], ["M6",  106.189,   77.577], ["M6",  114.321,   77.577], ["M6",  122.453,   77.577],
    ["M6",    8.605,   72.177], ["M6",   16.737,   72.177], ["M6",   24.869,   72.177], ["M6",   33.001,   72.177], ["M6",   41.133,   72.177],
    ["M6",   49.265,   72.177], ["M6",   57.397,   72.177], ["M6",   65.529,   72.177], ["M6",   73.661,   72.177], ["M6",   81.793,   72.177],
    ["M6",   89.925,   72.177], ["M6",   98.057,   72.177], ["M6",  106.189,   72.177], ["M6",  114.321,   72.177], ["M6",  122.453,   72.177],
    ["M6",    8.605,   66.777], ["M6",   16.737,   66.777], ["M6",   24.869,   66.777], ["M6",   33.001,   66.777], ["M6",   41.133,   66.777],
    ["M6",   49.265,   66.777], ["M6",   57.397,   66.777], ["M6",   65.529,   66.777], ["M6",   73.661,   66.777], ["M6",   81.793,   66.777],
    ["M6",   89.925,   66.777], ["M6",   98.057,   66.777], ["M6",  106.189,   66.777], ["M6",  114.321,   66.777], ["M6",  122.453,   66.777],
    ["M6",    8.605,   61.377], ["M6",   16.737,   61.377], ["M6",   24.869,   61.377], ["M6",   33.001,   61.377], ["M6",   41.133,   61.377],
    ["M6",   49.265,   61.377], ["M6",   57.397,   61.377], ["M6",   65.529,   61.377], ["M6",   73.661,   61.377], ["M6",   81.793,   61.377],
    ["M6",   89.925,   61.377], ["M6",   98.057,   61.377], ["M6",  106.189,   61.377], ["M6",  114.321,   61.377], ["M6",  122.453,   61.377],
    ["M6",    8.605,   55.977], ["M6",   16.737,   55.977], ["M6",   24.869,   55.977], ["M6",   33.001,   55.977], ["M6",   41.133,   55.977],
    ["M6",   49.265,   55.977], ["M6",   57.397,   55.977], ["M6",   65.529,   55.977], ["M6",   73.661,   55.977], ["M6",   81.793,   55.977],
    ["M6",   89.925,   55.977], ["M6",   98.057,   55.977], ["M6",  106.189,   55.977], ["M6",  114.321,   55.977], ["M6",  122.453,   55.977],
    ["M6",    8.605,   50.577], ["M6",   16.737,   50.577], ["M6",   24.869,   50.577], ["M6",   33.001,   50.577], ["M6",   41.133,   50.577],
    ["M6",   49.265,   50.577], ["M6",   57.397,   50.577], ["M6",   65.529,   50.577], ["M6",   73.661,   50.577], ["M6",   81.793,   50.577],
    ["M6",   89.925,   50.577], ["M6",   98.057,   50.577], ["M6",  106.189,   50.577], ["M6",  114.321,   50.577], ["M6",  122.453,   50.577],
    ["M6",    8.605,   45.177], ["M6",   16.737,   45.177], ["M6",   24.869,   45.177], ["M6",   33.001,   45.177], ["M6",   41.133,   45.177],
    ["M6",   49.265,   45.177], ["M6",   57.397,   45.177], ["M6",   65.529,   45.177], ["M6",   73.661,   45.177], ["M6",   81.793,   45.177],
    ["M6",   89.925,   45.177], ["M6",   98.057,   45.177], ["M6",  106.189,   45.177], ["M6",  114.321,   45.177], ["M6",  122.453,   45.177],
    ["M6",    8.605,   39.777], ["M6",   16.737,   39.777], ["M6",   24.869,   39.777], ["M6",   33.001,   39.777], ["M6",   41.133,   39.777],
    ["M6",   49.265,   39.777], ["M6",   57.397,   39.777], ["M6",   65.529,   39.777], ["M6",   73.661,   39.777], ["M6",   81.793,   39.777],
    ["M6",   89.925,   39.777], ["M6",   98.057,   39.777], ["M6",  106.189,   39.777], ["M6",  114.321,   39.777], ["M6",  122.453,   39.777],
    ["M6",    8.605,   34.377], ["M6",   16.737,   34.377], ["M6",   24.869,   34.377], ["M6",   33.001,   34.377], ["M6",   41.133,   34.377],
    ["M6",   49.265,   34.377], ["M6",   57.397,   34.377], ["M6",   65.529,   34.377], ["M6",   73.661,   34.377], ["M6",   81.793,   34.377],
    ["M6",   89.925,   34.377], ["M6",   98.057,   34.377], ["M6",  106.189,   34.377], ["M6",  114.321,   34.377], ["M6",  122.453,   34.377],
    ["M6",    8.605,   28.977], ["M6",   16.737,   28.977], ["M6",   24.869,   28.977], ["M6",   33.001,   28.977], ["M6",   41.133,   28.977],
    ["M6",   49.265,   28.977], ["M6",   57.397,   28.977], ["M6",   65.529,   28.977], ["M6",   73.661,   28.977], ["M6",   81.793,   28.977],
    ["M6",   89.925,   28.977], ["M6",   98.057,   28.977], ["M6",  106.189,   28.977], ["M6",  114.321,   28.977], ["M6",  122.453,   28.977],
    ["M6",    8.605,   23.577], ["M6",   16.737,   23.577], ["M6",   24.869,   23.577], ["M6",   33.001,   23.577], ["M6",   41.133,   23.577],
    ["M6",   49.265,   23.577], ["M6",   57.397,   23.577], ["M6",   65.529,   23.577], ["M6",   73.661,   23.577], ["M6",   81.793,   23.577],
    ["M6",   89.925,   23.577], ["M6",   98.057,   23.577], ["M6",  106.189,   23.577], ["M6",  114.321,   23.577], ["M6",  122.453,   23.577],
    ["M6",    8.605,   18.177], ["M6",   16.737,   18.177], ["M6",   24.869,   18.177], ["M6",   33.001,   18.177], ["M6",   41.133,   18.177],
    ["M6",   49.265,   18.177], ["M6",   57.397,   18.177], ["M6",   65.529,   18.177], ["M6",   73.661,   18.177], ["M6",   81.793,   18.177],
    ["M6",   89.925,   18.177], ["M6",   98.057,   18.177], ["M6",  106.189,   18.177], ["M6",  114.321,   18.177], ["M6",  122.453,   18.177],
    ["M6",    8.605,   12.777], ["M6",   16.737,   12.777], ["M6",   24.869,   12.777], ["M6",   33.001,   12.777], ["M6",   41.133,   12.777],
    ["M6",   49.265,   12.777], ["M6",   57.397,   12.777], ["M6",   65.529,   12.777], ["M6",   73.661,   12.777], ["M6",   81.793,   12.777],
    ["M6",   89.925,   12.777], ["M6",   98.057,   12.777], ["M6",  106.189,   12.777], ["M6",  114.321,   12.777], ["M6",  122.453,   12.777],
    ["M6",    8.605,    7.377], ["M6",   16.737,    7.377], ["M6",   24.869,    7.377], ["M6",   33.001,    7.377], ["M6",   41.133,    7.377],
    ["M6",   49.265,    7.377], ["M6",   57.397,    7.377], ["M6",   65.529,    7.377], ["M6",   73.661,    7.377], ["M6",   81.793,    7.377],
    ["M6",   89.925,    7.377], ["M6",   98.057,    7.377], ["M6",  106.189,    7.377], ["M6",  114.321,    7.377], ["M6",  122.453,    7.377],
    ["M6",    8.605,    1.977], ["M6",   16.737,    1.977], ["M6",   24.869,    1.977], ["M6",   33.001,    1.977], ["M6",   41.133,    1.977],
    ["M6",   49.265,    1.977], ["M6",   57.397,    1.977], ["M6",   65.529,    1.977], ["M6",   73.661,    1.977], ["M6",   81.793,    1.977],
    ["M6",   89.925,    1.977], ["M6",   98.057,    1.977], ["M6",  106.189,    1.977], ["M6",  114.321,    1.977], ["M6",  122.453,    1.977],
]
sources.VSS = [
    ["M6",    4.539,  109.593], ["M6",   12.671,  109.593], ["M6",   20.803,  109.593], ["M6",   28.935,  109.593], ["M6",   37.067,  109.593],
    ["M6",   45.199,  109.593], ["M6",   53.331,  109.593], ["M6",   61.463,  109.593], ["M6",   69.595,  109.593], ["M6",   77.727,  109.593],
    ["M6",   85.859,  109.593], ["M6",   93.991,  109.593], ["M6",  102.123,  109.593], ["M6",  110.255,  109.593], ["M6",  118.387,  109.593],
    ["M6",    4.539,  104.193], ["M6",   12.671,  104.193], ["M6",   20.803,  104.193], ["M6",   28.935,  104.193], ["M6",   37.067,  104.193],
    ["M6",   45.199,  104.193], ["M6",   53.331,  104.193], ["M6",   61.463,  104.193], ["M6",   69.595,  104.193], ["M6",   77.727,  104.193],
    ["M6",   85.859,  104.193], ["M6",   93.991,  104.193], ["M6",  102.123,  104.193], ["M6",  110.255,  104.193], ["M6",  118.387,  104.193],
    ["M6",    4.539,   98.793], ["M6",   12.671,   98.793], ["M6",   20.803,   98.793], ["M6",   28.935,   98.793], ["M6",   37.067,   98.793],
    ["M6",   45.199,   98.793], ["M6",   53.331,   98.793], ["M6",   61.463,   98.793], ["M6",   69.595,   98.793], ["M6",   77.727,   98.793],
    ["M6",   85.859,   98.793], ["M6",   93.991,   98.793], ["M6",  102.123,   98.793], ["M6",  110.255,   98.793], ["M6",  118.387,   98.793],
    ["M6",    4.539,   93.393], ["M6",   12.671,   93.393], ["M6",   20.803,   93.393], ["M6",   28.935,   93.393], ["M6",   37.067,   93.393],
    ["M6",   45.199,   93.393], ["M6",   53.331,   93.393], ["M6",   61.463,   93.393], ["M6",   69.595,   93.393], ["M6",   77.727,   93.393],
    ["M6",   85.859,   93.393], ["M6",   93.991,   93.393], ["M6",  102.123,   93.393], ["M6",  110.255,   93.393], ["M6",  118.387,   93.393],
    ["M6",    4.539,   87.993], ["M6",   12.671,   87.993], ["M6",   20.803,   87.993], ["M6",   28.935,   87.993], ["M6",   37.067,   87.993],
    ["M6",   45.199,   87.993], ["M6",   53.331,   87.993], ["M6",   61.463,   87.993], ["M6",   69.595,   87.993], ["M6",   77.727,   87.993],
    ["M6",   85.859,   87.993], ["M6",   93.991,   87.993], ["M6",  102.123,   87.993], ["M6",  110.255,   87.993], ["M6",  118.387,   87.993],
    ["M6",    4.539,   82.593], ["M6",   12.671,   82.593], ["M6",   20.803,   82.593], ["M6",   28.935,   82.593], ["M6",   37.067,   82.593],
    ["M6",   45.199,   82.593], ["M6",   53.331,   82.593], ["M6",   61.463,   82.593], ["M6",   69.595,   82.593], ["M6",   77.727,   82.593],
    ["M6",   85.859,   82.593], ["M6",   93.991,   82.593], ["M6",  102.123,   82.593], ["M6",  110.255,   82.593], ["M6",  118.387,   82.593],
    ["M6",    4.539,   77.193], ["M6",   12.671,   77.193], ["M6",   20.803,   77.193], ["M6",   28.935,   77.193], ["M6",   37.067,   77.193],
    ["M6",   45.199,   77.193], ["M6",   53.331,   77.193], ["M6",   61.463,   77.193], ["M6",   69.595,   77.193], ["M6",   77.727,   77.193],
    ["M6",   85.859,   77.193], ["M6",   93.991,   77.193], ["M6",  102.123,   77.193], ["M6",  110.255,   77.193], ["M6",  118.387,   77.193],
    ["M6",    4.539,   71.793], ["M6",   12.671,   71.793], ["M6",   20.803,   71.793], ["M6",   28.935,   71.793], ["M6",   37.067,   71.793],
    ["M6",   45.199,   71.793], ["M6",   53.331,   71.793], ["M6",   61.463,   71.793], ["M6",   69.595,   71.793], ["M6",   77.727,   71.793],
    ["M6",   85.859,   71.793], ["M6",   93.991,   71.793], ["M6",  102.123,   71.793], ["M6",  110.255,   71.793], ["M6",  118.387,   71.793],
    ["M6",    4.539,   66.393], ["M6",   12.671,   66.393], ["M6",   20.803,   66.393], ["M6",   28.935,   66.393], ["M6",   37.067,   66.393],
    ["M6",   45.199,   66.393], ["M6",   53.331,   66.393], ["M6",   61.463,   66.393], ["M6",   69.595,   66.393], ["M6",   77.727,   66.393],
    ["M6",   85.859,   66.393], ["M6",   93.991,   66.393], ["M6",  102.123,   66.393], ["M6",  110.255,   66.393], ["M6",  118.387,   66.393],
    ["M6",    4.539,   60.993], ["M6",   12.671,   60.993], ["M6",   20.803,   60.993], ["M6",   28.935,   60.993], ["M6",   37.067,   60.993],
    ["M6",   45.199,   60.993], ["M6",   53.331,   60.993], ["M6",   61.463,   60.993], ["M6",   69.595,   60.993], ["M6",   77.727,   60.993],
    ["M6",   85.859,   60.993], ["M6",   93.991,   60.993], ["M6",  102.123,   60.993], ["M6",  110.255,   60.993], ["M6",  118.387,   60.993],
    ["M6",    4.539,   55.593], ["M6",   12.671,   55.593], ["M6",   20.803,   55.593], ["M6",   28.935,   55.593], ["M6",   37.067,   55.593],
    ["M6",   45.199,   55.593], ["M6",   53.331,   55.593], ["M6",   61.463,   55.593], ["M6",   69.595,   55.593], ["M6",   77.727,   55.593],
    ["M6",   85.859,   55.593], ["M6",   93.991,   55.593], ["M6",  102.123,   55.593], ["M6",  110.255,   55.593], ["M6",  118.387,   55.593],
    ["M6",    4.539,   50.193], ["M6",   12.671,   50.193], ["M6",   20.803,   50.193], ["M6",   28.935,   50.193], ["M6",   37.067,   50.193],
    ["M6",   45.199,   50.193], ["M6",   53.331,   50.193], ["M6",   61.463,   50.193], ["M6",   69.595,   50.193], ["M6",   77.727,   50.193],
    ["M6",   85.859,   50.193], ["M6",   93.991,   50.193], ["M6",  102.123,   50.193], ["M6",  110.255,   50.193], ["M6",  118.387,   50.193],
    ["M6",    4.539,   44.793], ["M6",   12.671,   44.793], ["M6",   20.803,   44.793], ["M6",   28.935,   44.793], ["M6",   37.067,   44.793],
    ["M6",   45.199,   44.793], ["M6",   53.331,   44.793], ["M6",   61.463,   44.793], ["M6",   69.595,   44.793], ["M6",   77.727,   44.793],
    ["M6",   85.859,   44.793], ["M6",   93.991,   44.793], ["M6",  102.123,   44.793], ["M6",  110.255,   44.793], ["M6",  118.387,   44.793],
    ["M6",    4.539,   39.393], ["M6",   12.671,   39.393], ["M6",   20.803,   39.393], ["M6",   28.935,   39.393], ["M6",   37.067,   39.393],
    ["M6",   45.199,   39.393], ["M6",   53.331,   39.393], ["M6",   61.463,   39.393], ["M6",   69.595,   39.393], ["M6",   77.727,   39.393],
    ["M6",   85.859,   39.393], ["M6",   93.991,   39.393], ["M6",  102.123,   39.393], ["M6",  110.255,   39.393], ["M6",  118.387,   39.393],
    ["M6",    4.539,   33.993], ["M6",   12.671,   33.993], ["M6",   20.803,   33.993], ["M6",   28.935,   33.993], ["M6",   37.067,   33.993],
    ["M6",   45.199,   33.993], ["M6",   53.331,   33.993], ["M6",   61.463,   33.993], ["M6",   69.595,   33.993], ["M6",   77.727,   33.993],
    ["M6",   85.859,   33.993], ["M6",   93.991,   33.993], ["M6",  102.123,   33.993], ["M6",  110.255,   33.993], ["M6",  118.387,   33.993],
    ["M6",    4.539,   28.593], ["M6",   12.671,   28.593], ["M6",   20.803,   28.593], ["M6",   28.935,   28.593], ["M6",   37.067,   28.593],
    ["M6",   45.199,   28.593], ["M6",   53.331,   28.593], ["M6",   61.463,   28.593], ["M6",   69.595,   28.593], ["M6",   77.727,   28.593],
    ["M6",   85.859,   28.593], ["M6",   93.991,   28.593], ["M6",  102.123,   28.593], ["M6",  110.255,   28.593], ["M6",  118.387,   28.593],
    ["M6",    4.539,   23.193], ["M6",   12.671,   23.193], ["M6",   20.803,   23.193], ["M6",   28.935,   23.193], ["M6",   37.067,   23.193],
    ["M6",   45.199,   23.193], ["M6",   53.331,   23.193], ["M6",   61.463,   23.193], ["M6",   69.595,   23.193], ["M6",   77.727,   23.193],
    ["M6",   85.859,   23.193], ["M6",   93.991,   23.193], ["M6",  102.123,   23.193], ["M6",  110.255,   23.193], ["M6",  118.387,   23.193],
    ["M6",    4.539,   17.793], ["M6",   12.671,   17.793], ["M6",   20.803,   17.793], ["M6",   28.935,   17.793], ["M6",   37.067,   17.793],
    ["M6",   45.199,   17.793], ["M6",   53.331,   17.793], ["M6",   61.463,   17.793], ["M6",   69.595,   17.793], ["M6",   77.727,   17.793],
    ["M6",   85.859,   17.793], ["M6",   93.991,   17.793], ["M6",  102.123,   17.793], ["M6",  110.255,   17.793], ["M6",  118.387,   17.793],
    ["M6",    4.539,   12.393], ["M6",   12.671,   12.393], ["M6",   20.803,   12.393], ["M6",   28.935,   12.393], ["M6",   37.067,   12.393],
    ["M6",   45.199,   12.393], ["M6",   53.331,   12.393], ["M6",   61.463,   12.393], ["M6",   69.595,   12.393], ["M6",   77.727,   12.393],
    ["M6",   85.859,   12.393], ["M6",   93.991,   12.393], ["M6",  102.123,   12.393], ["M6",  110.255,   12.393], ["M6",  118.387,   12.393],
    ["M6",    4.539,    6.993], ["M6",   12.671,    6.993], ["M6",   20.803,    6.993], ["M6",   28.935,    6.993], ["M6",   37.067,    6.993],
    ["M6",   45.199,    6.993], ["M6",   53.331,    6.993], ["M6",   61.463,    6.993], ["M6",   69.595,    6.993], ["M6",   77.727,    6.993],
    ["M6",   85.859,    6.993], ["M6",   93.991,    6.993], ["M6",  102.123,    6.993], ["M6",  110.255,    6.993], ["M6",  118.387,    6.993],
    ["M6",    4.539,    1.593], ["M6",   12.671,    1.593], ["M6",   20.803,    1.593], ["M6",   28.935,    1.593], ["M6",   37.067,    1.593],
    ["M6",   45.199,    1.593], ["M6",   53.331,    1.593], ["M6",   61.463,    1.593], ["M6",   69.595,    1.593], ["M6",   77.727,    1.593],
    ["M6",   85.859,    1.593], ["M6",   93.991,    1.593], ["M6",  102.123,    1.593], ["M6",  110.255,    1.593], ["M6",  118.387,    1.593],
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
