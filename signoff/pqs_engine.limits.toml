# Babol-PQS engine top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.5

# Scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Functional, 1.1 GHz core
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Functional, 500 MHz AHB-Lite fabric
[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

# Code stream, HBM bridge side
[[timing.port]]
name = ["code_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# Query stream
[[timing.port]]
name = ["query_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# Result stream
[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# AHB-Lite
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Every port in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_engine_vectors_per_cycle"
min = 1.6

# Outline of the area recovery: slices at 56% utilization, two by two beside
# a spine that holds the codebook as one facing pair in each half
[[goal]]
figure = "die_area_um2"
max = 72500

# Power recovery: the engine's power on the scan workload at the signed-off
# period, at most 12% below release 2.1's 241.0 mW, since the table build,
# the codebook's one user at speed, ends before a list is scanned
[[goal]]
figure = "power_mw"
max = 212
