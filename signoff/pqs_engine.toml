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

# Workload activity over the scan of the list, and the flip-chip bumps on
# M9: 16 um pads on a 43.2 um grid for each rail, the VSS grid shifted by
# half a pitch in x and y, each bump feeding every M9 strap of its rail
# under its pad at five points. The lists are written by the engine's
# power stage, which fails where they differ (scripts/power_sources.py).
[power]
workload = "test=workload"
from_ns = "workload_scan_start_ns"
to_ns = "workload_scan_end_ns"
sources.VDD = [
    ["M9",    6.000,    6.425], ["M9",    6.000,    9.625], ["M9",    6.000,   12.825], ["M9",    6.000,   16.025], ["M9",    6.000,   19.225],
    ["M9",   14.000,    6.425], ["M9",   14.000,    9.625], ["M9",   14.000,   12.825], ["M9",   14.000,   16.025], ["M9",   14.000,   19.225],
    ["M9",    6.000,   49.625], ["M9",    6.000,   52.825], ["M9",    6.000,   56.025], ["M9",    6.000,   59.225], ["M9",    6.000,   62.425],
    ["M9",   14.000,   49.625], ["M9",   14.000,   52.825], ["M9",   14.000,   56.025], ["M9",   14.000,   59.225], ["M9",   14.000,   62.425],
    ["M9",    6.000,   92.825], ["M9",    6.000,   96.025], ["M9",    6.000,   99.225], ["M9",    6.000,  102.425], ["M9",    6.000,  105.625],
    ["M9",   14.000,   92.825], ["M9",   14.000,   96.025], ["M9",   14.000,   99.225], ["M9",   14.000,  102.425], ["M9",   14.000,  105.625],
    ["M9",    6.000,  136.025], ["M9",    6.000,  139.225], ["M9",    6.000,  142.425], ["M9",    6.000,  145.625], ["M9",    6.000,  148.825],
    ["M9",   14.000,  136.025], ["M9",   14.000,  139.225], ["M9",   14.000,  142.425], ["M9",   14.000,  145.625], ["M9",   14.000,  148.825],
    ["M9",    6.000,  179.225], ["M9",    6.000,  182.425], ["M9",    6.000,  185.625], ["M9",    6.000,  188.825], ["M9",    6.000,  192.025],
    ["M9",   14.000,  179.225], ["M9",   14.000,  182.425], ["M9",   14.000,  185.625], ["M9",   14.000,  188.825], ["M9",   14.000,  192.025],
    ["M9",   54.000,    6.425], ["M9",   54.000,    9.625], ["M9",   54.000,   12.825], ["M9",   54.000,   16.025], ["M9",   54.000,   19.225],
    ["M9",   62.000,    6.425], ["M9",   62.000,    9.625], ["M9",   62.000,   12.825], ["M9",   62.000,   16.025], ["M9",   62.000,   19.225],
    ["M9",   54.000,   49.625], ["M9",   54.000,   52.825], ["M9",   54.000,   56.025], ["M9",   54.000,   59.225], ["M9",   54.000,   62.425],
    ["M9",   62.000,   49.625], ["M9",   62.000,   52.825], ["M9",   62.000,   56.025], ["M9",   62.000,   59.225], ["M9",   62.000,   62.425],
    ["M9",   54.000,   92.825], ["M9",   54.000,   96.025], ["M9",   54.000,   99.225], ["M9",   54.000,  102.425], ["M9",   54.000,  105.625],
    ["M9",   62.000,   92.825], ["M9",   62.000,   96.025], ["M9",   62.000,   99.225], ["M9",   62.000,  102.425], ["M9",   62.000,  105.625],
    ["M9",   54.000,  136.025], ["M9",   54.000,  139.225], ["M9",   54.000,  142.425], ["M9",   54.000,  145.625], ["M9",   54.000,  148.825],
    ["M9",   62.000,  136.025], ["M9",   62.000,  139.225], ["M9",   62.000,  142.425], ["M9",   62.000,  145.625], ["M9",   62.000,  148.825],
    ["M9",   54.000,  179.225], ["M9",   54.000,  182.425], ["M9",   54.000,  185.625], ["M9",   54.000,  188.825], ["M9",   54.000,  192.025],
    ["M9",   62.000,  179.225], ["M9",   62.000,  182.425], ["M9",   62.000,  185.625], ["M9",   62.000,  188.825], ["M9",   62.000,  192.025],
    ["M9",   94.000,    6.425], ["M9",   94.000,    9.625], ["M9",   94.000,   12.825], ["M9",   94.000,   16.025], ["M9",   94.000,   19.225],
    ["M9",  102.000,    6.425], ["M9",  102.000,    9.625], ["M9",  102.000,   12.825], ["M9",  102.000,   16.025], ["M9",  102.000,   19.225],
    ["M9",   94.000,   49.625], ["M9",   94.000,   52.825], ["M9",   94.000,   56.025], ["M9",   94.000,   59.225], ["M9",   94.000,   62.425],
    ["M9",  102.000,   49.625], ["M9",  102.000,   52.825], ["M9",  102.000,   56.025], ["M9",  102.000,   59.225], ["M9",  102.000,   62.425],
    ["M9",   94.000,   92.825], ["M9",   94.000,   96.025], ["M9",   94.000,   99.225], ["M9",   94.000,  102.425], ["M9",   94.000,  105.625],
    ["M9",  102.000,   92.825], ["M9",  102.000,   96.025], ["M9",  102.000,   99.225], ["M9",  102.000,  102.425], ["M9",  102.000,  105.625],
    ["M9",   94.000,  136.025], ["M9",   94.000,  139.225], ["M9",   94.000,  142.425], ["M9",   94.000,  145.625], ["M9",   94.000,  148.825],
    ["M9",  102.000,  136.025], ["M9",  102.000,  139.225], ["M9",  102.000,  142.425], ["M9",  102.000,  145.625], ["M9",  102.000,  148.825],
    ["M9",   94.000,  179.225], ["M9",   94.000,  182.425], ["M9",   94.000,  185.625], ["M9",   94.000,  188.825], ["M9",   94.000,  192.025],
    ["M9",  102.000,  179.225], ["M9",  102.000,  182.425], ["M9",  102.000,  185.625], ["M9",  102.000,  188.825], ["M9",  102.000,  192.025],
    ["M9",  142.000,    6.425], ["M9",  142.000,    9.625], ["M9",  142.000,   12.825], ["M9",  142.000,   16.025], ["M9",  142.000,   19.225],
    ["M9",  142.000,   49.625], ["M9",  142.000,   52.825], ["M9",  142.000,   56.025], ["M9",  142.000,   59.225], ["M9",  142.000,   62.425],
    ["M9",  142.000,   92.825], ["M9",  142.000,   96.025], ["M9",  142.000,   99.225], ["M9",  142.000,  102.425], ["M9",  142.000,  105.625],
    ["M9",  142.000,  136.025], ["M9",  142.000,  139.225], ["M9",  142.000,  142.425], ["M9",  142.000,  145.625], ["M9",  142.000,  148.825],
    ["M9",  142.000,  179.225], ["M9",  142.000,  182.425], ["M9",  142.000,  185.625], ["M9",  142.000,  188.825], ["M9",  142.000,  192.025],
    ["M9",  182.000,    6.425], ["M9",  182.000,    9.625], ["M9",  182.000,   12.825], ["M9",  182.000,   16.025], ["M9",  182.000,   19.225],
    ["M9",  190.000,    6.425], ["M9",  190.000,    9.625], ["M9",  190.000,   12.825], ["M9",  190.000,   16.025], ["M9",  190.000,   19.225],
    ["M9",  182.000,   49.625], ["M9",  182.000,   52.825], ["M9",  182.000,   56.025], ["M9",  182.000,   59.225], ["M9",  182.000,   62.425],
    ["M9",  190.000,   49.625], ["M9",  190.000,   52.825], ["M9",  190.000,   56.025], ["M9",  190.000,   59.225], ["M9",  190.000,   62.425],
    ["M9",  182.000,   92.825], ["M9",  182.000,   96.025], ["M9",  182.000,   99.225], ["M9",  182.000,  102.425], ["M9",  182.000,  105.625],
    ["M9",  190.000,   92.825], ["M9",  190.000,   96.025], ["M9",  190.000,   99.225], ["M9",  190.000,  102.425], ["M9",  190.000,  105.625],
    ["M9",  182.000,  136.025], ["M9",  182.000,  139.225], ["M9",  182.000,  142.425], ["M9",  182.000,  145.625], ["M9",  182.000,  148.825],
    ["M9",  190.000,  136.025], ["M9",  190.000,  139.225], ["M9",  190.000,  142.425], ["M9",  190.000,  145.625], ["M9",  190.000,  148.825],
    ["M9",  182.000,  179.225], ["M9",  182.000,  182.425], ["M9",  182.000,  185.625], ["M9",  182.000,  188.825], ["M9",  182.000,  192.025],
    ["M9",  190.000,  179.225], ["M9",  190.000,  182.425], ["M9",  190.000,  185.625], ["M9",  190.000,  188.825], ["M9",  190.000,  192.025],
    ["M9",  222.000,    6.425], ["M9",  222.000,    9.625], ["M9",  222.000,   12.825], ["M9",  222.000,   16.025], ["M9",  222.000,   19.225],
    ["M9",  230.000,    6.425], ["M9",  230.000,    9.625], ["M9",  230.000,   12.825], ["M9",  230.000,   16.025], ["M9",  230.000,   19.225],
    ["M9",  222.000,   49.625], ["M9",  222.000,   52.825], ["M9",  222.000,   56.025], ["M9",  222.000,   59.225], ["M9",  222.000,   62.425],
    ["M9",  230.000,   49.625], ["M9",  230.000,   52.825], ["M9",  230.000,   56.025], ["M9",  230.000,   59.225], ["M9",  230.000,   62.425],
    ["M9",  222.000,   92.825], ["M9",  222.000,   96.025], ["M9",  222.000,   99.225], ["M9",  222.000,  102.425], ["M9",  222.000,  105.625],
    ["M9",  230.000,   92.825], ["M9",  230.000,   96.025], ["M9",  230.000,   99.225], ["M9",  230.000,  102.425], ["M9",  230.000,  105.625],
    ["M9",  222.000,  136.025], ["M9",  222.000,  139.225], ["M9",  222.000,  142.425], ["M9",  222.000,  145.625], ["M9",  222.000,  148.825],
    ["M9",  230.000,  136.025], ["M9",  230.000,  139.225], ["M9",  230.000,  142.425], ["M9",  230.000,  145.625], ["M9",  230.000,  148.825],
    ["M9",  222.000,  179.225], ["M9",  222.000,  182.425], ["M9",  222.000,  185.625], ["M9",  222.000,  188.825], ["M9",  222.000,  192.025],
    ["M9",  230.000,  179.225], ["M9",  230.000,  182.425], ["M9",  230.000,  185.625], ["M9",  230.000,  188.825], ["M9",  230.000,  192.025],
    ["M9",  270.000,    6.425], ["M9",  270.000,    9.625], ["M9",  270.000,   12.825], ["M9",  270.000,   16.025], ["M9",  270.000,   19.225],
    ["M9",  278.000,    6.425], ["M9",  278.000,    9.625], ["M9",  278.000,   12.825], ["M9",  278.000,   16.025], ["M9",  278.000,   19.225],
    ["M9",  270.000,   49.625], ["M9",  270.000,   52.825], ["M9",  270.000,   56.025], ["M9",  270.000,   59.225], ["M9",  270.000,   62.425],
    ["M9",  278.000,   49.625], ["M9",  278.000,   52.825], ["M9",  278.000,   56.025], ["M9",  278.000,   59.225], ["M9",  278.000,   62.425],
    ["M9",  270.000,   92.825], ["M9",  270.000,   96.025], ["M9",  270.000,   99.225], ["M9",  270.000,  102.425], ["M9",  270.000,  105.625],
    ["M9",  278.000,   92.825], ["M9",  278.000,   96.025], ["M9",  278.000,   99.225], ["M9",  278.000,  102.425], ["M9",  278.000,  105.625],
    ["M9",  270.000,  136.025], ["M9",  270.000,  139.225], ["M9",  270.000,  142.425], ["M9",  270.000,  145.625], ["M9",  270.000,  148.825],
    ["M9",  278.000,  136.025], ["M9",  278.000,  139.225], ["M9",  278.000,  142.425], ["M9",  278.000,  145.625], ["M9",  278.000,  148.825],
    ["M9",  270.000,  179.225], ["M9",  270.000,  182.425], ["M9",  270.000,  185.625], ["M9",  270.000,  188.825], ["M9",  270.000,  192.025],
    ["M9",  278.000,  179.225], ["M9",  278.000,  182.425], ["M9",  278.000,  185.625], ["M9",  278.000,  188.825], ["M9",  278.000,  192.025],
    ["M9",  310.000,    6.425], ["M9",  310.000,    9.625], ["M9",  310.000,   12.825], ["M9",  310.000,   16.025], ["M9",  310.000,   19.225],
    ["M9",  318.000,    6.425], ["M9",  318.000,    9.625], ["M9",  318.000,   12.825], ["M9",  318.000,   16.025], ["M9",  318.000,   19.225],
    ["M9",  310.000,   49.625], ["M9",  310.000,   52.825], ["M9",  310.000,   56.025], ["M9",  310.000,   59.225], ["M9",  310.000,   62.425],
    ["M9",  318.000,   49.625], ["M9",  318.000,   52.825], ["M9",  318.000,   56.025], ["M9",  318.000,   59.225], ["M9",  318.000,   62.425],
    ["M9",  310.000,   92.825], ["M9",  310.000,   96.025], ["M9",  310.000,   99.225], ["M9",  310.000,  102.425], ["M9",  310.000,  105.625],
    ["M9",  318.000,   92.825], ["M9",  318.000,   96.025], ["M9",  318.000,   99.225], ["M9",  318.000,  102.425], ["M9",  318.000,  105.625],
    ["M9",  310.000,  136.025], ["M9",  310.000,  139.225], ["M9",  310.000,  142.425], ["M9",  310.000,  145.625], ["M9",  310.000,  148.825],
    ["M9",  318.000,  136.025], ["M9",  318.000,  139.225], ["M9",  318.000,  142.425], ["M9",  318.000,  145.625], ["M9",  318.000,  148.825],
    ["M9",  310.000,  179.225], ["M9",  310.000,  182.425], ["M9",  310.000,  185.625], ["M9",  310.000,  188.825], ["M9",  310.000,  192.025],
    ["M9",  318.000,  179.225], ["M9",  318.000,  182.425], ["M9",  318.000,  185.625], ["M9",  318.000,  188.825], ["M9",  318.000,  192.025],
]
sources.VSS = [
    ["M9",   34.000,   28.025], ["M9",   34.000,   31.225], ["M9",   34.000,   34.425], ["M9",   34.000,   37.625], ["M9",   34.000,   40.825],
    ["M9",   34.000,   71.225], ["M9",   34.000,   74.425], ["M9",   34.000,   77.625], ["M9",   34.000,   80.825], ["M9",   34.000,   84.025],
    ["M9",   34.000,  114.425], ["M9",   34.000,  117.625], ["M9",   34.000,  120.825], ["M9",   34.000,  124.025], ["M9",   34.000,  127.225],
    ["M9",   34.000,  157.625], ["M9",   34.000,  160.825], ["M9",   34.000,  164.025], ["M9",   34.000,  167.225], ["M9",   34.000,  170.425],
    ["M9",   34.000,  200.825], ["M9",   34.000,  204.025], ["M9",   34.000,  207.225], ["M9",   34.000,  210.425], ["M9",   34.000,  213.625],
    ["M9",   74.000,   28.025], ["M9",   74.000,   31.225], ["M9",   74.000,   34.425], ["M9",   74.000,   37.625], ["M9",   74.000,   40.825],
    ["M9",   82.000,   28.025], ["M9",   82.000,   31.225], ["M9",   82.000,   34.425], ["M9",   82.000,   37.625], ["M9",   82.000,   40.825],
    ["M9",   74.000,   71.225], ["M9",   74.000,   74.425], ["M9",   74.000,   77.625], ["M9",   74.000,   80.825], ["M9",   74.000,   84.025],
    ["M9",   82.000,   71.225], ["M9",   82.000,   74.425], ["M9",   82.000,   77.625], ["M9",   82.000,   80.825], ["M9",   82.000,   84.025],
    ["M9",   74.000,  114.425], ["M9",   74.000,  117.625], ["M9",   74.000,  120.825], ["M9",   74.000,  124.025], ["M9",   74.000,  127.225],
    ["M9",   82.000,  114.425], ["M9",   82.000,  117.625], ["M9",   82.000,  120.825], ["M9",   82.000,  124.025], ["M9",   82.000,  127.225],
    ["M9",   74.000,  157.625], ["M9",   74.000,  160.825], ["M9",   74.000,  164.025], ["M9",   74.000,  167.225], ["M9",   74.000,  170.425],
    ["M9",   82.000,  157.625], ["M9",   82.000,  160.825], ["M9",   82.000,  164.025], ["M9",   82.000,  167.225], ["M9",   82.000,  170.425],
    ["M9",   74.000,  200.825], ["M9",   74.000,  204.025], ["M9",   74.000,  207.225], ["M9",   74.000,  210.425], ["M9",   74.000,  213.625],
    ["M9",   82.000,  200.825], ["M9",   82.000,  204.025], ["M9",   82.000,  207.225], ["M9",   82.000,  210.425], ["M9",   82.000,  213.625],
    ["M9",  114.000,   28.025], ["M9",  114.000,   31.225], ["M9",  114.000,   34.425], ["M9",  114.000,   37.625], ["M9",  114.000,   40.825],
    ["M9",  122.000,   28.025], ["M9",  122.000,   31.225], ["M9",  122.000,   34.425], ["M9",  122.000,   37.625], ["M9",  122.000,   40.825],
    ["M9",  114.000,   71.225], ["M9",  114.000,   74.425], ["M9",  114.000,   77.625], ["M9",  114.000,   80.825], ["M9",  114.000,   84.025],
    ["M9",  122.000,   71.225], ["M9",  122.000,   74.425], ["M9",  122.000,   77.625], ["M9",  122.000,   80.825], ["M9",  122.000,   84.025],
    ["M9",  114.000,  114.425], ["M9",  114.000,  117.625], ["M9",  114.000,  120.825], ["M9",  114.000,  124.025], ["M9",  114.000,  127.225],
    ["M9",  122.000,  114.425], ["M9",  122.000,  117.625], ["M9",  122.000,  120.825], ["M9",  122.000,  124.025], ["M9",  122.000,  127.225],
    ["M9",  114.000,  157.625], ["M9",  114.000,  160.825], ["M9",  114.000,  164.025], ["M9",  114.000,  167.225], ["M9",  114.000,  170.425],
    ["M9",  122.000,  157.625], ["M9",  122.000,  160.825], ["M9",  122.000,  164.025], ["M9",  122.000,  167.225], ["M9",  122.000,  170.425],
    ["M9",  114.000,  200.825], ["M9",  114.000,  204.025], ["M9",  114.000,  207.225], ["M9",  114.000,  210.425], ["M9",  114.000,  213.625],
    ["M9",  122.000,  200.825], ["M9",  122.000,  204.025], ["M9",  122.000,  207.225], ["M9",  122.000,  210.425], ["M9",  122.000,  213.625],
    ["M9",  162.000,   28.025], ["M9",  162.000,   31.225], ["M9",  162.000,   34.425], ["M9",  162.000,   37.625], ["M9",  162.000,   40.825],
    ["M9",  170.000,   28.025], ["M9",  170.000,   31.225], ["M9",  170.000,   34.425], ["M9",  170.000,   37.625], ["M9",  170.000,   40.825],
    ["M9",  162.000,   71.225], ["M9",  162.000,   74.425], ["M9",  162.000,   77.625], ["M9",  162.000,   80.825], ["M9",  162.000,   84.025],
    ["M9",  170.000,   71.225], ["M9",  170.000,   74.425], ["M9",  170.000,   77.625], ["M9",  170.000,   80.825], ["M9",  170.000,   84.025],
    ["M9",  162.000,  114.425], ["M9",  162.000,  117.625], ["M9",  162.000,  120.825], ["M9",  162.000,  124.025], ["M9",  162.000,  127.225],
    ["M9",  170.000,  114.425], ["M9",  170.000,  117.625], ["M9",  170.000,  120.825], ["M9",  170.000,  124.025], ["M9",  170.000,  127.225],
    ["M9",  162.000,  157.625], ["M9",  162.000,  160.825], ["M9",  162.000,  164.025], ["M9",  162.000,  167.225], ["M9",  162.000,  170.425],
    ["M9",  170.000,  157.625], ["M9",  170.000,  160.825], ["M9",  170.000,  164.025], ["M9",  170.000,  167.225], ["M9",  170.000,  170.425],
    ["M9",  162.000,  200.825], ["M9",  162.000,  204.025], ["M9",  162.000,  207.225], ["M9",  162.000,  210.425], ["M9",  162.000,  213.625],
    ["M9",  170.000,  200.825], ["M9",  170.000,  204.025], ["M9",  170.000,  207.225], ["M9",  170.000,  210.425], ["M9",  170.000,  213.625],
    ["M9",  202.000,   28.025], ["M9",  202.000,   31.225], ["M9",  202.000,   34.425], ["M9",  202.000,   37.625], ["M9",  202.000,   40.825],
    ["M9",  210.000,   28.025], ["M9",  210.000,   31.225], ["M9",  210.000,   34.425], ["M9",  210.000,   37.625], ["M9",  210.000,   40.825],
    ["M9",  202.000,   71.225], ["M9",  202.000,   74.425], ["M9",  202.000,   77.625], ["M9",  202.000,   80.825], ["M9",  202.000,   84.025],
    ["M9",  210.000,   71.225], ["M9",  210.000,   74.425], ["M9",  210.000,   77.625], ["M9",  210.000,   80.825], ["M9",  210.000,   84.025],
    ["M9",  202.000,  114.425], ["M9",  202.000,  117.625], ["M9",  202.000,  120.825], ["M9",  202.000,  124.025], ["M9",  202.000,  127.225],
    ["M9",  210.000,  114.425], ["M9",  210.000,  117.625], ["M9",  210.000,  120.825], ["M9",  210.000,  124.025], ["M9",  210.000,  127.225],
    ["M9",  202.000,  157.625], ["M9",  202.000,  160.825], ["M9",  202.000,  164.025], ["M9",  202.000,  167.225], ["M9",  202.000,  170.425],
    ["M9",  210.000,  157.625], ["M9",  210.000,  160.825], ["M9",  210.000,  164.025], ["M9",  210.000,  167.225], ["M9",  210.000,  170.425],
    ["M9",  202.000,  200.825], ["M9",  202.000,  204.025], ["M9",  202.000,  207.225], ["M9",  202.000,  210.425], ["M9",  202.000,  213.625],
    ["M9",  210.000,  200.825], ["M9",  210.000,  204.025], ["M9",  210.000,  207.225], ["M9",  210.000,  210.425], ["M9",  210.000,  213.625],
    ["M9",  250.000,   28.025], ["M9",  250.000,   31.225], ["M9",  250.000,   34.425], ["M9",  250.000,   37.625], ["M9",  250.000,   40.825],
    ["M9",  250.000,   71.225], ["M9",  250.000,   74.425], ["M9",  250.000,   77.625], ["M9",  250.000,   80.825], ["M9",  250.000,   84.025],
    ["M9",  250.000,  114.425], ["M9",  250.000,  117.625], ["M9",  250.000,  120.825], ["M9",  250.000,  124.025], ["M9",  250.000,  127.225],
    ["M9",  250.000,  157.625], ["M9",  250.000,  160.825], ["M9",  250.000,  164.025], ["M9",  250.000,  167.225], ["M9",  250.000,  170.425],
    ["M9",  250.000,  200.825], ["M9",  250.000,  204.025], ["M9",  250.000,  207.225], ["M9",  250.000,  210.425], ["M9",  250.000,  213.625],
    ["M9",  290.000,   28.025], ["M9",  290.000,   31.225], ["M9",  290.000,   34.425], ["M9",  290.000,   37.625], ["M9",  290.000,   40.825],
    ["M9",  298.000,   28.025], ["M9",  298.000,   31.225], ["M9",  298.000,   34.425], ["M9",  298.000,   37.625], ["M9",  298.000,   40.825],
    ["M9",  290.000,   71.225], ["M9",  290.000,   74.425], ["M9",  290.000,   77.625], ["M9",  290.000,   80.825], ["M9",  290.000,   84.025],
    ["M9",  298.000,   71.225], ["M9",  298.000,   74.425], ["M9",  298.000,   77.625], ["M9",  298.000,   80.825], ["M9",  298.000,   84.025],
    ["M9",  290.000,  114.425], ["M9",  290.000,  117.625], ["M9",  290.000,  120.825], ["M9",  290.000,  124.025], ["M9",  290.000,  127.225],
    ["M9",  298.000,  114.425], ["M9",  298.000,  117.625], ["M9",  298.000,  120.825], ["M9",  298.000,  124.025], ["M9",  298.000,  127.225],
    ["M9",  290.000,  157.625], ["M9",  290.000,  160.825], ["M9",  290.000,  164.025], ["M9",  290.000,  167.225], ["M9",  290.000,  170.425],
    ["M9",  298.000,  157.625], ["M9",  298.000,  160.825], ["M9",  298.000,  164.025], ["M9",  298.000,  167.225], ["M9",  298.000,  170.425],
    ["M9",  290.000,  200.825], ["M9",  290.000,  204.025], ["M9",  290.000,  207.225], ["M9",  290.000,  210.425], ["M9",  290.000,  213.625],
    ["M9",  298.000,  200.825], ["M9",  298.000,  204.025], ["M9",  298.000,  207.225], ["M9",  298.000,  210.425], ["M9",  298.000,  213.625],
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

# The floorplan check fails on a copy with the south-west slice mirrored
[[fault]]
name = "mirrored_slice"
build = "make engine-damage"
command = "make engine-check-db"
says = "FAIL"
needs = ["build/pqs_engine/place/place.odb", "build/pqs_slice/abstract/pqs_slice.lef", "build/pqs_slice/abstract/pqs_slice_ss.lib"]
