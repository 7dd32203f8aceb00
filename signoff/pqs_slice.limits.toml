# Babol-PQS scan slice: limits from the specification

kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_128x64 = 2.0

# Scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Functional, 1.1 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "bench_slice_lookups_per_cycle"
min = 6.4

# Outline at RTL freeze: 56% utilization of cells and banks over the core
[[goal]]
figure = "die_area_um2"
max = 15300

# Power recovery: the slice's power on the scan workload at the signed-off
# period, at most 10% below release 2.1's 50.7 mW
[[goal]]
figure = "power_mw"
max = 45.6
