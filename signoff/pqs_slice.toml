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

# Activity of the workload run, over the scan of its list. The grid is fed
# at the supply pin sites where the engine's M7 straps land on the M6
# straps, as the slice's power stage writes them; that stage fails where
# these lists differ (scripts/power_sources.py).
[power]
workload = "test=workload"
from_ns = "workload_scan_start_ns"
to_ns = "workload_scan_end_ns"
sources.VDD = [
    ["M6",    5.589,  109.977], ["M6",   13.257,  109.977], ["M6",   20.925,  109.977], ["M6",   28.593,  109.977], ["M6",   36.261,  109.977],
    ["M6",   43.929,  109.977], ["M6",   51.597,  109.977], ["M6",   59.265,  109.977], ["M6",   66.933,  109.977], ["M6",   74.601,  109.977],
    ["M6",   82.269,  109.977], ["M6",   89.937,  109.977], ["M6",   97.605,  109.977], ["M6",  105.273,  109.977], ["M6",  112.941,  109.977],
    ["M6",  120.609,  109.977], ["M6",  128.277,  109.977], ["M6",    5.589,  104.577], ["M6",   13.257,  104.577], ["M6",   20.925,  104.577],
    ["M6",   28.593,  104.577], ["M6",   36.261,  104.577], ["M6",   43.929,  104.577], ["M6",   51.597,  104.577], ["M6",   59.265,  104.577],
    ["M6",   66.933,  104.577], ["M6",   74.601,  104.577], ["M6",   82.269,  104.577], ["M6",   89.937,  104.577], ["M6",   97.605,  104.577],
    ["M6",  105.273,  104.577], ["M6",  112.941,  104.577], ["M6",  120.609,  104.577], ["M6",  128.277,  104.577], ["M6",    5.589,   99.177],
    ["M6",   13.257,   99.177], ["M6",   20.925,   99.177], ["M6",   28.593,   99.177], ["M6",   36.261,   99.177], ["M6",   43.929,   99.177],
    ["M6",   51.597,   99.177], ["M6",   59.265,   99.177], ["M6",   66.933,   99.177], ["M6",   74.601,   99.177], ["M6",   82.269,   99.177],
    ["M6",   89.937,   99.177], ["M6",   97.605,   99.177], ["M6",  105.273,   99.177], ["M6",  112.941,   99.177], ["M6",  120.609,   99.177],
    ["M6",  128.277,   99.177], ["M6",    5.589,   93.777], ["M6",   13.257,   93.777], ["M6",   20.925,   93.777], ["M6",   28.593,   93.777],
    ["M6",   36.261,   93.777], ["M6",   43.929,   93.777], ["M6",   51.597,   93.777], ["M6",   59.265,   93.777], ["M6",   66.933,   93.777],
    ["M6",   74.601,   93.777], ["M6",   82.269,   93.777], ["M6",   89.937,   93.777], ["M6",   97.605,   93.777], ["M6",  105.273,   93.777],
    ["M6",  112.941,   93.777], ["M6",  120.609,   93.777], ["M6",  128.277,   93.777], ["M6",    5.589,   88.377], ["M6",   13.257,   88.377],
    ["M6",   20.925,   88.377], ["M6",   28.593,   88.377], ["M6",   36.261,   88.377], ["M6",   43.929,   88.377], ["M6",   51.597,   88.377],
    ["M6",   59.265,   88.377], ["M6",   66.933,   88.377], ["M6",   74.601,   88.377], ["M6",   82.269,   88.377], ["M6",   89.937,   88.377],
    ["M6",   97.605,   88.377], ["M6",  105.273,   88.377], ["M6",  112.941,   88.377], ["M6",  120.609,   88.377], ["M6",  128.277,   88.377],
    ["M6",    5.589,   82.977], ["M6",   13.257,   82.977], ["M6",   20.925,   82.977], ["M6",   28.593,   82.977], ["M6",   36.261,   82.977],
    ["M6",   43.929,   82.977], ["M6",   51.597,   82.977], ["M6",   59.265,   82.977], ["M6",   66.933,   82.977], ["M6",   74.601,   82.977],
    ["M6",   82.269,   82.977], ["M6",   89.937,   82.977], ["M6",   97.605,   82.977], ["M6",  105.273,   82.977], ["M6",  112.941,   82.977],
    ["M6",  120.609,   82.977], ["M6",  128.277,   82.977], ["M6",    5.589,   77.577], ["M6",   13.257,   77.577], ["M6",   20.925,   77.577],
    ["M6",   28.593,   77.577], ["M6",   36.261,   77.577], ["M6",   43.929,   77.577], ["M6",   51.597,   77.577], ["M6",   59.265,   77.577],
    ["M6",   66.933,   77.577], ["M6",   74.601,   77.577], ["M6",   82.269,   77.577], ["M6",   89.937,   77.577], ["M6",   97.605,   77.577],
    ["M6",  105.273,   77.577], ["M6",  112.941,   77.577], ["M6",  120.609,   77.577], ["M6",  128.277,   77.577], ["M6",    5.589,   72.177],
    ["M6",   13.257,   72.177], ["M6",   20.925,   72.177], ["M6",   28.593,   72.177], ["M6",   36.261,   72.177], ["M6",   43.929,   72.177],
    ["M6",   51.597,   72.177], ["M6",   59.265,   72.177], ["M6",   66.933,   72.177], ["M6",   74.601,   72.177], ["M6",   82.269,   72.177],
    ["M6",   89.937,   72.177], ["M6",   97.605,   72.177], ["M6",  105.273,   72.177], ["M6",  112.941,   72.177], ["M6",  120.609,   72.177],
    ["M6",  128.277,   72.177], ["M6",    5.589,   66.777], ["M6",   13.257,   66.777], ["M6",   20.925,   66.777], ["M6",   28.593,   66.777],
    ["M6",   36.261,   66.777], ["M6",   43.929,   66.777], ["M6",   51.597,   66.777], ["M6",   59.265,   66.777], ["M6",   66.933,   66.777],
    ["M6",   74.601,   66.777], ["M6",   82.269,   66.777], ["M6",   89.937,   66.777], ["M6",   97.605,   66.777], ["M6",  105.273,   66.777],
    ["M6",  112.941,   66.777], ["M6",  120.609,   66.777], ["M6",  128.277,   66.777], ["M6",    5.589,   61.377], ["M6",   13.257,   61.377],
    ["M6",   20.925,   61.377], ["M6",   28.593,   61.377], ["M6",   36.261,   61.377], ["M6",   43.929,   61.377], ["M6",   51.597,   61.377],
    ["M6",   59.265,   61.377], ["M6",   66.933,   61.377], ["M6",   74.601,   61.377], ["M6",   82.269,   61.377], ["M6",   89.937,   61.377],
    ["M6",   97.605,   61.377], ["M6",  105.273,   61.377], ["M6",  112.941,   61.377], ["M6",  120.609,   61.377], ["M6",  128.277,   61.377],
    ["M6",    5.589,   55.977], ["M6",   13.257,   55.977], ["M6",   20.925,   55.977], ["M6",   28.593,   55.977], ["M6",   36.261,   55.977],
    ["M6",   43.929,   55.977], ["M6",   51.597,   55.977], ["M6",   59.265,   55.977], ["M6",   66.933,   55.977], ["M6",   74.601,   55.977],
    ["M6",   82.269,   55.977], ["M6",   89.937,   55.977], ["M6",   97.605,   55.977], ["M6",  105.273,   55.977], ["M6",  112.941,   55.977],
    ["M6",  120.609,   55.977], ["M6",  128.277,   55.977], ["M6",    5.589,   50.577], ["M6",   13.257,   50.577], ["M6",   20.925,   50.577],
    ["M6",   28.593,   50.577], ["M6",   36.261,   50.577], ["M6",   43.929,   50.577], ["M6",   51.597,   50.577], ["M6",   59.265,   50.577],
    ["M6",   66.933,   50.577], ["M6",   74.601,   50.577], ["M6",   82.269,   50.577], ["M6",   89.937,   50.577], ["M6",   97.605,   50.577],
    ["M6",  105.273,   50.577], ["M6",  112.941,   50.577], ["M6",  120.609,   50.577], ["M6",  128.277,   50.577], ["M6",    5.589,   45.177],
    ["M6",   13.257,   45.177], ["M6",   20.925,   45.177], ["M6",   28.593,   45.177], ["M6",   36.261,   45.177], ["M6",   43.929,   45.177],
    ["M6",   51.597,   45.177], ["M6",   59.265,   45.177], ["M6",   66.933,   45.177], ["M6",   74.601,   45.177], ["M6",   82.269,   45.177],
    ["M6",   89.937,   45.177], ["M6",   97.605,   45.177], ["M6",  105.273,   45.177], ["M6",  112.941,   45.177], ["M6",  120.609,   45.177],
    ["M6",  128.277,   45.177], ["M6",    5.589,   39.777], ["M6",   13.257,   39.777], ["M6",   20.925,   39.777], ["M6",   28.593,   39.777],
    ["M6",   36.261,   39.777], ["M6",   43.929,   39.777], ["M6",   51.597,   39.777], ["M6",   59.265,   39.777], ["M6",   66.933,   39.777],
    ["M6",   74.601,   39.777], ["M6",   82.269,   39.777], ["M6",   89.937,   39.777], ["M6",   97.605,   39.777], ["M6",  105.273,   39.777],
    ["M6",  112.941,   39.777], ["M6",  120.609,   39.777], ["M6",  128.277,   39.777], ["M6",    5.589,   34.377], ["M6",   13.257,   34.377],
    ["M6",   20.925,   34.377], ["M6",   28.593,   34.377], ["M6",   36.261,   34.377], ["M6",   43.929,   34.377], ["M6",   51.597,   34.377],
    ["M6",   59.265,   34.377], ["M6",   66.933,   34.377], ["M6",   74.601,   34.377], ["M6",   82.269,   34.377], ["M6",   89.937,   34.377],
    ["M6",   97.605,   34.377], ["M6",  105.273,   34.377], ["M6",  112.941,   34.377], ["M6",  120.609,   34.377], ["M6",  128.277,   34.377],
    ["M6",    5.589,   28.977], ["M6",   13.257,   28.977], ["M6",   20.925,   28.977], ["M6",   28.593,   28.977], ["M6",   36.261,   28.977],
    ["M6",   43.929,   28.977], ["M6",   51.597,   28.977], ["M6",   59.265,   28.977], ["M6",   66.933,   28.977], ["M6",   74.601,   28.977],
    ["M6",   82.269,   28.977], ["M6",   89.937,   28.977], ["M6",   97.605,   28.977], ["M6",  105.273,   28.977], ["M6",  112.941,   28.977],
    ["M6",  120.609,   28.977], ["M6",  128.277,   28.977], ["M6",    5.589,   23.577], ["M6",   13.257,   23.577], ["M6",   20.925,   23.577],
    ["M6",   28.593,   23.577], ["M6",   36.261,   23.577], ["M6",   43.929,   23.577], ["M6",   51.597,   23.577], ["M6",   59.265,   23.577],
    ["M6",   66.933,   23.577], ["M6",   74.601,   23.577], ["M6",   82.269,   23.577], ["M6",   89.937,   23.577], ["M6",   97.605,   23.577],
    ["M6",  105.273,   23.577], ["M6",  112.941,   23.577], ["M6",  120.609,   23.577], ["M6",  128.277,   23.577], ["M6",    5.589,   18.177],
    ["M6",   13.257,   18.177], ["M6",   20.925,   18.177], ["M6",   28.593,   18.177], ["M6",   36.261,   18.177], ["M6",   43.929,   18.177],
    ["M6",   51.597,   18.177], ["M6",   59.265,   18.177], ["M6",   66.933,   18.177], ["M6",   74.601,   18.177], ["M6",   82.269,   18.177],
    ["M6",   89.937,   18.177], ["M6",   97.605,   18.177], ["M6",  105.273,   18.177], ["M6",  112.941,   18.177], ["M6",  120.609,   18.177],
    ["M6",  128.277,   18.177], ["M6",    5.589,   12.777], ["M6",   13.257,   12.777], ["M6",   20.925,   12.777], ["M6",   28.593,   12.777],
    ["M6",   36.261,   12.777], ["M6",   43.929,   12.777], ["M6",   51.597,   12.777], ["M6",   59.265,   12.777], ["M6",   66.933,   12.777],
    ["M6",   74.601,   12.777], ["M6",   82.269,   12.777], ["M6",   89.937,   12.777], ["M6",   97.605,   12.777], ["M6",  105.273,   12.777],
    ["M6",  112.941,   12.777], ["M6",  120.609,   12.777], ["M6",  128.277,   12.777], ["M6",    5.589,    7.377], ["M6",   13.257,    7.377],
    ["M6",   20.925,    7.377], ["M6",   28.593,    7.377], ["M6",   36.261,    7.377], ["M6",   43.929,    7.377], ["M6",   51.597,    7.377],
    ["M6",   59.265,    7.377], ["M6",   66.933,    7.377], ["M6",   74.601,    7.377], ["M6",   82.269,    7.377], ["M6",   89.937,    7.377],
    ["M6",   97.605,    7.377], ["M6",  105.273,    7.377], ["M6",  112.941,    7.377], ["M6",  120.609,    7.377], ["M6",  128.277,    7.377],
    ["M6",    5.589,    1.977], ["M6",   13.257,    1.977], ["M6",   20.925,    1.977], ["M6",   28.593,    1.977], ["M6",   36.261,    1.977],
    ["M6",   43.929,    1.977], ["M6",   51.597,    1.977], ["M6",   59.265,    1.977], ["M6",   66.933,    1.977], ["M6",   74.601,    1.977],
    ["M6",   82.269,    1.977], ["M6",   89.937,    1.977], ["M6",   97.605,    1.977], ["M6",  105.273,    1.977], ["M6",  112.941,    1.977],
    ["M6",  120.609,    1.977], ["M6",  128.277,    1.977],
]
sources.VSS = [
    ["M6",    1.755,  109.593], ["M6",    9.423,  109.593], ["M6",   17.091,  109.593], ["M6",   24.759,  109.593], ["M6",   32.427,  109.593],
    ["M6",   40.095,  109.593], ["M6",   47.763,  109.593], ["M6",   55.431,  109.593], ["M6",   63.099,  109.593], ["M6",   70.767,  109.593],
    ["M6",   78.435,  109.593], ["M6",   86.103,  109.593], ["M6",   93.771,  109.593], ["M6",  101.439,  109.593], ["M6",  109.107,  109.593],
    ["M6",  116.775,  109.593], ["M6",  124.443,  109.593], ["M6",    1.755,  104.193], ["M6",    9.423,  104.193], ["M6",   17.091,  104.193],
    ["M6",   24.759,  104.193], ["M6",   32.427,  104.193], ["M6",   40.095,  104.193], ["M6",   47.763,  104.193], ["M6",   55.431,  104.193],
    ["M6",   63.099,  104.193], ["M6",   70.767,  104.193], ["M6",   78.435,  104.193], ["M6",   86.103,  104.193], ["M6",   93.771,  104.193],
    ["M6",  101.439,  104.193], ["M6",  109.107,  104.193], ["M6",  116.775,  104.193], ["M6",  124.443,  104.193], ["M6",    1.755,   98.793],
    ["M6",    9.423,   98.793], ["M6",   17.091,   98.793], ["M6",   24.759,   98.793], ["M6",   32.427,   98.793], ["M6",   40.095,   98.793],
    ["M6",   47.763,   98.793], ["M6",   55.431,   98.793], ["M6",   63.099,   98.793], ["M6",   70.767,   98.793], ["M6",   78.435,   98.793],
    ["M6",   86.103,   98.793], ["M6",   93.771,   98.793], ["M6",  101.439,   98.793], ["M6",  109.107,   98.793], ["M6",  116.775,   98.793],
    ["M6",  124.443,   98.793], ["M6",    1.755,   93.393], ["M6",    9.423,   93.393], ["M6",   17.091,   93.393], ["M6",   24.759,   93.393],
    ["M6",   32.427,   93.393], ["M6",   40.095,   93.393], ["M6",   47.763,   93.393], ["M6",   55.431,   93.393], ["M6",   63.099,   93.393],
    ["M6",   70.767,   93.393], ["M6",   78.435,   93.393], ["M6",   86.103,   93.393], ["M6",   93.771,   93.393], ["M6",  101.439,   93.393],
    ["M6",  109.107,   93.393], ["M6",  116.775,   93.393], ["M6",  124.443,   93.393], ["M6",    1.755,   87.993], ["M6",    9.423,   87.993],
    ["M6",   17.091,   87.993], ["M6",   24.759,   87.993], ["M6",   32.427,   87.993], ["M6",   40.095,   87.993], ["M6",   47.763,   87.993],
    ["M6",   55.431,   87.993], ["M6",   63.099,   87.993], ["M6",   70.767,   87.993], ["M6",   78.435,   87.993], ["M6",   86.103,   87.993],
    ["M6",   93.771,   87.993], ["M6",  101.439,   87.993], ["M6",  109.107,   87.993], ["M6",  116.775,   87.993], ["M6",  124.443,   87.993],
    ["M6",    1.755,   82.593], ["M6",    9.423,   82.593], ["M6",   17.091,   82.593], ["M6",   24.759,   82.593], ["M6",   32.427,   82.593],
    ["M6",   40.095,   82.593], ["M6",   47.763,   82.593], ["M6",   55.431,   82.593], ["M6",   63.099,   82.593], ["M6",   70.767,   82.593],
    ["M6",   78.435,   82.593], ["M6",   86.103,   82.593], ["M6",   93.771,   82.593], ["M6",  101.439,   82.593], ["M6",  109.107,   82.593],
    ["M6",  116.775,   82.593], ["M6",  124.443,   82.593], ["M6",    1.755,   77.193], ["M6",    9.423,   77.193], ["M6",   17.091,   77.193],
    ["M6",   24.759,   77.193], ["M6",   32.427,   77.193], ["M6",   40.095,   77.193], ["M6",   47.763,   77.193], ["M6",   55.431,   77.193],
    ["M6",   63.099,   77.193], ["M6",   70.767,   77.193], ["M6",   78.435,   77.193], ["M6",   86.103,   77.193], ["M6",   93.771,   77.193],
    ["M6",  101.439,   77.193], ["M6",  109.107,   77.193], ["M6",  116.775,   77.193], ["M6",  124.443,   77.193], ["M6",    1.755,   71.793],
    ["M6",    9.423,   71.793], ["M6",   17.091,   71.793], ["M6",   24.759,   71.793], ["M6",   32.427,   71.793], ["M6",   40.095,   71.793],
    ["M6",   47.763,   71.793], ["M6",   55.431,   71.793], ["M6",   63.099,   71.793], ["M6",   70.767,   71.793], ["M6",   78.435,   71.793],
    ["M6",   86.103,   71.793], ["M6",   93.771,   71.793], ["M6",  101.439,   71.793], ["M6",  109.107,   71.793], ["M6",  116.775,   71.793],
    ["M6",  124.443,   71.793], ["M6",    1.755,   66.393], ["M6",    9.423,   66.393], ["M6",   17.091,   66.393], ["M6",   24.759,   66.393],
    ["M6",   32.427,   66.393], ["M6",   40.095,   66.393], ["M6",   47.763,   66.393], ["M6",   55.431,   66.393], ["M6",   63.099,   66.393],
    ["M6",   70.767,   66.393], ["M6",   78.435,   66.393], ["M6",   86.103,   66.393], ["M6",   93.771,   66.393], ["M6",  101.439,   66.393],
    ["M6",  109.107,   66.393], ["M6",  116.775,   66.393], ["M6",  124.443,   66.393], ["M6",    1.755,   60.993], ["M6",    9.423,   60.993],
    ["M6",   17.091,   60.993], ["M6",   24.759,   60.993], ["M6",   32.427,   60.993], ["M6",   40.095,   60.993], ["M6",   47.763,   60.993],
    ["M6",   55.431,   60.993], ["M6",   63.099,   60.993], ["M6",   70.767,   60.993], ["M6",   78.435,   60.993], ["M6",   86.103,   60.993],
    ["M6",   93.771,   60.993], ["M6",  101.439,   60.993], ["M6",  109.107,   60.993], ["M6",  116.775,   60.993], ["M6",  124.443,   60.993],
    ["M6",    1.755,   55.593], ["M6",    9.423,   55.593], ["M6",   17.091,   55.593], ["M6",   24.759,   55.593], ["M6",   32.427,   55.593],
    ["M6",   40.095,   55.593], ["M6",   47.763,   55.593], ["M6",   55.431,   55.593], ["M6",   63.099,   55.593], ["M6",   70.767,   55.593],
    ["M6",   78.435,   55.593], ["M6",   86.103,   55.593], ["M6",   93.771,   55.593], ["M6",  101.439,   55.593], ["M6",  109.107,   55.593],
    ["M6",  116.775,   55.593], ["M6",  124.443,   55.593], ["M6",    1.755,   50.193], ["M6",    9.423,   50.193], ["M6",   17.091,   50.193],
    ["M6",   24.759,   50.193], ["M6",   32.427,   50.193], ["M6",   40.095,   50.193], ["M6",   47.763,   50.193], ["M6",   55.431,   50.193],
    ["M6",   63.099,   50.193], ["M6",   70.767,   50.193], ["M6",   78.435,   50.193], ["M6",   86.103,   50.193], ["M6",   93.771,   50.193],
    ["M6",  101.439,   50.193], ["M6",  109.107,   50.193], ["M6",  116.775,   50.193], ["M6",  124.443,   50.193], ["M6",    1.755,   44.793],
    ["M6",    9.423,   44.793], ["M6",   17.091,   44.793], ["M6",   24.759,   44.793], ["M6",   32.427,   44.793], ["M6",   40.095,   44.793],
    ["M6",   47.763,   44.793], ["M6",   55.431,   44.793], ["M6",   63.099,   44.793], ["M6",   70.767,   44.793], ["M6",   78.435,   44.793],
    ["M6",   86.103,   44.793], ["M6",   93.771,   44.793], ["M6",  101.439,   44.793], ["M6",  109.107,   44.793], ["M6",  116.775,   44.793],
    ["M6",  124.443,   44.793], ["M6",    1.755,   39.393], ["M6",    9.423,   39.393], ["M6",   17.091,   39.393], ["M6",   24.759,   39.393],
    ["M6",   32.427,   39.393], ["M6",   40.095,   39.393], ["M6",   47.763,   39.393], ["M6",   55.431,   39.393], ["M6",   63.099,   39.393],
    ["M6",   70.767,   39.393], ["M6",   78.435,   39.393], ["M6",   86.103,   39.393], ["M6",   93.771,   39.393], ["M6",  101.439,   39.393],
    ["M6",  109.107,   39.393], ["M6",  116.775,   39.393], ["M6",  124.443,   39.393], ["M6",    1.755,   33.993], ["M6",    9.423,   33.993],
    ["M6",   17.091,   33.993], ["M6",   24.759,   33.993], ["M6",   32.427,   33.993], ["M6",   40.095,   33.993], ["M6",   47.763,   33.993],
    ["M6",   55.431,   33.993], ["M6",   63.099,   33.993], ["M6",   70.767,   33.993], ["M6",   78.435,   33.993], ["M6",   86.103,   33.993],
    ["M6",   93.771,   33.993], ["M6",  101.439,   33.993], ["M6",  109.107,   33.993], ["M6",  116.775,   33.993], ["M6",  124.443,   33.993],
    ["M6",    1.755,   28.593], ["M6",    9.423,   28.593], ["M6",   17.091,   28.593], ["M6",   24.759,   28.593], ["M6",   32.427,   28.593],
    ["M6",   40.095,   28.593], ["M6",   47.763,   28.593], ["M6",   55.431,   28.593], ["M6",   63.099,   28.593], ["M6",   70.767,   28.593],
    ["M6",   78.435,   28.593], ["M6",   86.103,   28.593], ["M6",   93.771,   28.593], ["M6",  101.439,   28.593], ["M6",  109.107,   28.593],
    ["M6",  116.775,   28.593], ["M6",  124.443,   28.593], ["M6",    1.755,   23.193], ["M6",    9.423,   23.193], ["M6",   17.091,   23.193],
    ["M6",   24.759,   23.193], ["M6",   32.427,   23.193], ["M6",   40.095,   23.193], ["M6",   47.763,   23.193], ["M6",   55.431,   23.193],
    ["M6",   63.099,   23.193], ["M6",   70.767,   23.193], ["M6",   78.435,   23.193], ["M6",   86.103,   23.193], ["M6",   93.771,   23.193],
    ["M6",  101.439,   23.193], ["M6",  109.107,   23.193], ["M6",  116.775,   23.193], ["M6",  124.443,   23.193], ["M6",    1.755,   17.793],
    ["M6",    9.423,   17.793], ["M6",   17.091,   17.793], ["M6",   24.759,   17.793], ["M6",   32.427,   17.793], ["M6",   40.095,   17.793],
    ["M6",   47.763,   17.793], ["M6",   55.431,   17.793], ["M6",   63.099,   17.793], ["M6",   70.767,   17.793], ["M6",   78.435,   17.793],
    ["M6",   86.103,   17.793], ["M6",   93.771,   17.793], ["M6",  101.439,   17.793], ["M6",  109.107,   17.793], ["M6",  116.775,   17.793],
    ["M6",  124.443,   17.793], ["M6",    1.755,   12.393], ["M6",    9.423,   12.393], ["M6",   17.091,   12.393], ["M6",   24.759,   12.393],
    ["M6",   32.427,   12.393], ["M6",   40.095,   12.393], ["M6",   47.763,   12.393], ["M6",   55.431,   12.393], ["M6",   63.099,   12.393],
    ["M6",   70.767,   12.393], ["M6",   78.435,   12.393], ["M6",   86.103,   12.393], ["M6",   93.771,   12.393], ["M6",  101.439,   12.393],
    ["M6",  109.107,   12.393], ["M6",  116.775,   12.393], ["M6",  124.443,   12.393], ["M6",    1.755,    6.993], ["M6",    9.423,    6.993],
    ["M6",   17.091,    6.993], ["M6",   24.759,    6.993], ["M6",   32.427,    6.993], ["M6",   40.095,    6.993], ["M6",   47.763,    6.993],
    ["M6",   55.431,    6.993], ["M6",   63.099,    6.993], ["M6",   70.767,    6.993], ["M6",   78.435,    6.993], ["M6",   86.103,    6.993],
    ["M6",   93.771,    6.993], ["M6",  101.439,    6.993], ["M6",  109.107,    6.993], ["M6",  116.775,    6.993], ["M6",  124.443,    6.993],
    ["M6",    1.755,    1.593], ["M6",    9.423,    1.593], ["M6",   17.091,    1.593], ["M6",   24.759,    1.593], ["M6",   32.427,    1.593],
    ["M6",   40.095,    1.593], ["M6",   47.763,    1.593], ["M6",   55.431,    1.593], ["M6",   63.099,    1.593], ["M6",   70.767,    1.593],
    ["M6",   78.435,    1.593], ["M6",   86.103,    1.593], ["M6",   93.771,    1.593], ["M6",  101.439,    1.593], ["M6",  109.107,    1.593],
    ["M6",  116.775,    1.593], ["M6",  124.443,    1.593],
]

# The floorplan check fails on a copy with one bank turned and one pin moved
[[fault]]
name = "turned_bank"
build = "make slice-damage"
command = "make slice-check-db"
says = "FAIL"
needs = ["build/pqs_slice/place/place.odb"]
