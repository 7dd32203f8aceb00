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
    ["M9",    6.000,    5.885], ["M9",    6.000,    9.085], ["M9",    6.000,   12.285], ["M9",    6.000,   15.485], ["M9",    6.000,   18.685],
    ["M9",   14.000,    5.885], ["M9",   14.000,    9.085], ["M9",   14.000,   12.285], ["M9",   14.000,   15.485], ["M9",   14.000,   18.685],
    ["M9",    6.000,   49.085], ["M9",    6.000,   52.285], ["M9",    6.000,   55.485], ["M9",    6.000,   58.685], ["M9",    6.000,   61.885],
    ["M9",   14.000,   49.085], ["M9",   14.000,   52.285], ["M9",   14.000,   55.485], ["M9",   14.000,   58.685], ["M9",   14.000,   61.885],
    ["M9",    6.000,   92.285], ["M9",    6.000,   95.485], ["M9",    6.000,   98.685], ["M9",    6.000,  101.885], ["M9",    6.000,  105.085],
    ["M9",   14.000,   92.285], ["M9",   14.000,   95.485], ["M9",   14.000,   98.685], ["M9",   14.000,  101.885], ["M9",   14.000,  105.085],
    ["M9",    6.000,  135.485], ["M9",    6.000,  138.685], ["M9",    6.000,  141.885], ["M9",    6.000,  145.085], ["M9",    6.000,  148.285],
    ["M9",   14.000,  135.485], ["M9",   14.000,  138.685], ["M9",   14.000,  141.885], ["M9",   14.000,  145.085], ["M9",   14.000,  148.285],
    ["M9",    6.000,  178.685], ["M9",    6.000,  181.885], ["M9",    6.000,  185.085], ["M9",    6.000,  188.285], ["M9",    6.000,  191.485],
    ["M9",   14.000,  178.685], ["M9",   14.000,  181.885], ["M9",   14.000,  185.085], ["M9",   14.000,  188.285], ["M9",   14.000,  191.485],
    ["M9",   54.000,    5.885], ["M9",   54.000,    9.085], ["M9",   54.000,   12.285], ["M9",   54.000,   15.485], ["M9",   54.000,   18.685],
    ["M9",   54.000,   49.085], ["M9",   54.000,   52.285], ["M9",   54.000,   55.485], ["M9",   54.000,   58.685], ["M9",   54.000,   61.885],
    ["M9",   54.000,   92.285], ["M9",   54.000,   95.485], ["M9",   54.000,   98.685], ["M9",   54.000,  101.885], ["M9",   54.000,  105.085],
    ["M9",   54.000,  135.485], ["M9",   54.000,  138.685], ["M9",   54.000,  141.885], ["M9",   54.000,  145.085], ["M9",   54.000,  148.285],
    ["M9",   54.000,  178.685], ["M9",   54.000,  181.885], ["M9",   54.000,  185.085], ["M9",   54.000,  188.285], ["M9",   54.000,  191.485],
    ["M9",   94.000,    5.885], ["M9",   94.000,    9.085], ["M9",   94.000,   12.285], ["M9",   94.000,   15.485], ["M9",   94.000,   18.685],
    ["M9",  102.000,    5.885], ["M9",  102.000,    9.085], ["M9",  102.000,   12.285], ["M9",  102.000,   15.485], ["M9",  102.000,   18.685],
    ["M9",   94.000,   49.085], ["M9",   94.000,   52.285], ["M9",   94.000,   55.485], ["M9",   94.000,   58.685], ["M9",   94.000,   61.885],
    ["M9",  102.000,   49.085], ["M9",  102.000,   52.285], ["M9",  102.000,   55.485], ["M9",  102.000,   58.685], ["M9",  102.000,   61.885],
    ["M9",   94.000,   92.285], ["M9",   94.000,   95.485], ["M9",   94.000,   98.685], ["M9",   94.000,  101.885], ["M9",   94.000,  105.085],
    ["M9",  102.000,   92.285], ["M9",  102.000,   95.485], ["M9",  102.000,   98.685], ["M9",  102.000,  101.885], ["M9",  102.000,  105.085],
    ["M9",   94.000,  135.485], ["M9",   94.000,  138.685], ["M9",   94.000,  141.885], ["M9",   94.000,  145.085], ["M9",   94.000,  148.285],
    ["M9",  102.000,  135.485], ["M9",  102.000,  138.685], ["M9",  102.000,  141.885], ["M9",  102.000,  145.085], ["M9",  102.000,  148.285],
    ["M9",   94.000,  178.685], ["M9",   94.000,  181.885], ["M9",   94.000,  185.085], ["M9",   94.000,  188.285], ["M9",   94.000,  191.485],
    ["M9",  102.000,  178.685], ["M9",  102.000,  181.885], ["M9",  102.000,  185.085], ["M9",  102.000,  188.285], ["M9",  102.000,  191.485],
    ["M9",  134.000,    5.885], ["M9",  134.000,    9.085], ["M9",  134.000,   12.285], ["M9",  134.000,   15.485], ["M9",  134.000,   18.685],
    ["M9",  142.000,    5.885], ["M9",  142.000,    9.085], ["M9",  142.000,   12.285], ["M9",  142.000,   15.485], ["M9",  142.000,   18.685],
    ["M9",  134.000,   49.085], ["M9",  134.000,   52.285], ["M9",  134.000,   55.485], ["M9",  134.000,   58.685], ["M9",  134.000,   61.885],
    ["M9",  142.000,   49.085], ["M9",  142.000,   52.285], ["M9",  142.000,   55.485], ["M9",  142.000,   58.685], ["M9",  142.000,   61.885],
    ["M9",  134.000,   92.285], ["M9",  134.000,   95.485], ["M9",  134.000,   98.685], ["M9",  134.000,  101.885], ["M9",  134.000,  105.085],
    ["M9",  142.000,   92.285], ["M9",  142.000,   95.485], ["M9",  142.000,   98.685], ["M9",  142.000,  101.885], ["M9",  142.000,  105.085],
    ["M9",  134.000,  135.485], ["M9",  134.000,  138.685], ["M9",  134.000,  141.885], ["M9",  134.000,  145.085], ["M9",  134.000,  148.285],
    ["M9",  142.000,  135.485], ["M9",  142.000,  138.685], ["M9",  142.000,  141.885], ["M9",  142.000,  145.085], ["M9",  142.000,  148.285],
    ["M9",  134.000,  178.685], ["M9",  134.000,  181.885], ["M9",  134.000,  185.085], ["M9",  134.000,  188.285], ["M9",  134.000,  191.485],
    ["M9",  142.000,  178.685], ["M9",  142.000,  181.885], ["M9",  142.000,  185.085], ["M9",  142.000,  188.285], ["M9",  142.000,  191.485],
    ["M9",  182.000,    5.885], ["M9",  182.000,    9.085], ["M9",  182.000,   12.285], ["M9",  182.000,   15.485], ["M9",  182.000,   18.685],
    ["M9",  190.000,    5.885], ["M9",  190.000,    9.085], ["M9",  190.000,   12.285], ["M9",  190.000,   15.485], ["M9",  190.000,   18.685],
    ["M9",  182.000,   49.085], ["M9",  182.000,   52.285], ["M9",  182.000,   55.485], ["M9",  182.000,   58.685], ["M9",  182.000,   61.885],
    ["M9",  190.000,   49.085], ["M9",  190.000,   52.285], ["M9",  190.000,   55.485], ["M9",  190.000,   58.685], ["M9",  190.000,   61.885],
    ["M9",  182.000,   92.285], ["M9",  182.000,   95.485], ["M9",  182.000,   98.685], ["M9",  182.000,  101.885], ["M9",  182.000,  105.085],
    ["M9",  190.000,   92.285], ["M9",  190.000,   95.485], ["M9",  190.000,   98.685], ["M9",  190.000,  101.885], ["M9",  190.000,  105.085],
    ["M9",  182.000,  135.485], ["M9",  182.000,  138.685], ["M9",  182.000,  141.885], ["M9",  182.000,  145.085], ["M9",  182.000,  148.285],
    ["M9",  190.000,  135.485], ["M9",  190.000,  138.685], ["M9",  190.000,  141.885], ["M9",  190.000,  145.085], ["M9",  190.000,  148.285],
    ["M9",  182.000,  178.685], ["M9",  182.000,  181.885], ["M9",  182.000,  185.085], ["M9",  182.000,  188.285], ["M9",  182.000,  191.485],
    ["M9",  190.000,  178.685], ["M9",  190.000,  181.885], ["M9",  190.000,  185.085], ["M9",  190.000,  188.285], ["M9",  190.000,  191.485],
    ["M9",  222.000,    5.885], ["M9",  222.000,    9.085], ["M9",  222.000,   12.285], ["M9",  222.000,   15.485], ["M9",  222.000,   18.685],
    ["M9",  230.000,    5.885], ["M9",  230.000,    9.085], ["M9",  230.000,   12.285], ["M9",  230.000,   15.485], ["M9",  230.000,   18.685],
    ["M9",  222.000,   49.085], ["M9",  222.000,   52.285], ["M9",  222.000,   55.485], ["M9",  222.000,   58.685], ["M9",  222.000,   61.885],
    ["M9",  230.000,   49.085], ["M9",  230.000,   52.285], ["M9",  230.000,   55.485], ["M9",  230.000,   58.685], ["M9",  230.000,   61.885],
    ["M9",  222.000,   92.285], ["M9",  222.000,   95.485], ["M9",  222.000,   98.685], ["M9",  222.000,  101.885], ["M9",  222.000,  105.085],
    ["M9",  230.000,   92.285], ["M9",  230.000,   95.485], ["M9",  230.000,   98.685], ["M9",  230.000,  101.885], ["M9",  230.000,  105.085],
    ["M9",  222.000,  135.485], ["M9",  222.000,  138.685], ["M9",  222.000,  141.885], ["M9",  222.000,  145.085], ["M9",  222.000,  148.285],
    ["M9",  230.000,  135.485], ["M9",  230.000,  138.685], ["M9",  230.000,  141.885], ["M9",  230.000,  145.085], ["M9",  230.000,  148.285],
    ["M9",  222.000,  178.685], ["M9",  222.000,  181.885], ["M9",  222.000,  185.085], ["M9",  222.000,  188.285], ["M9",  222.000,  191.485],
    ["M9",  230.000,  178.685], ["M9",  230.000,  181.885], ["M9",  230.000,  185.085], ["M9",  230.000,  188.285], ["M9",  230.000,  191.485],
    ["M9",  270.000,    5.885], ["M9",  270.000,    9.085], ["M9",  270.000,   12.285], ["M9",  270.000,   15.485], ["M9",  270.000,   18.685],
    ["M9",  270.000,   49.085], ["M9",  270.000,   52.285], ["M9",  270.000,   55.485], ["M9",  270.000,   58.685], ["M9",  270.000,   61.885],
    ["M9",  270.000,   92.285], ["M9",  270.000,   95.485], ["M9",  270.000,   98.685], ["M9",  270.000,  101.885], ["M9",  270.000,  105.085],
    ["M9",  270.000,  135.485], ["M9",  270.000,  138.685], ["M9",  270.000,  141.885], ["M9",  270.000,  145.085], ["M9",  270.000,  148.285],
    ["M9",  270.000,  178.685], ["M9",  270.000,  181.885], ["M9",  270.000,  185.085], ["M9",  270.000,  188.285], ["M9",  270.000,  191.485],
    ["M9",  310.000,    5.885], ["M9",  310.000,    9.085], ["M9",  310.000,   12.285], ["M9",  310.000,   15.485], ["M9",  310.000,   18.685],
    ["M9",  318.000,    5.885], ["M9",  318.000,    9.085], ["M9",  318.000,   12.285], ["M9",  318.000,   15.485], ["M9",  318.000,   18.685],
    ["M9",  310.000,   49.085], ["M9",  310.000,   52.285], ["M9",  310.000,   55.485], ["M9",  310.000,   58.685], ["M9",  310.000,   61.885],
    ["M9",  318.000,   49.085], ["M9",  318.000,   52.285], ["M9",  318.000,   55.485], ["M9",  318.000,   58.685], ["M9",  318.000,   61.885],
    ["M9",  310.000,   92.285], ["M9",  310.000,   95.485], ["M9",  310.000,   98.685], ["M9",  310.000,  101.885], ["M9",  310.000,  105.085],
    ["M9",  318.000,   92.285], ["M9",  318.000,   95.485], ["M9",  318.000,   98.685], ["M9",  318.000,  101.885], ["M9",  318.000,  105.085],
    ["M9",  310.000,  135.485], ["M9",  310.000,  138.685], ["M9",  310.000,  141.885], ["M9",  310.000,  145.085], ["M9",  310.000,  148.285],
    ["M9",  318.000,  135.485], ["M9",  318.000,  138.685], ["M9",  318.000,  141.885], ["M9",  318.000,  145.085], ["M9",  318.000,  148.285],
    ["M9",  310.000,  178.685], ["M9",  310.000,  181.885], ["M9",  310.000,  185.085], ["M9",  310.000,  188.285], ["M9",  310.000,  191.485],
    ["M9",  318.000,  178.685], ["M9",  318.000,  181.885], ["M9",  318.000,  185.085], ["M9",  318.000,  188.285], ["M9",  318.000,  191.485],
]
sources.VSS = [
    ["M9",   26.000,   27.485], ["M9",   26.000,   30.685], ["M9",   26.000,   33.885], ["M9",   26.000,   37.085], ["M9",   26.000,   40.285],
    ["M9",   34.000,   27.485], ["M9",   34.000,   30.685], ["M9",   34.000,   33.885], ["M9",   34.000,   37.085], ["M9",   34.000,   40.285],
    ["M9",   26.000,   70.685], ["M9",   26.000,   73.885], ["M9",   26.000,   77.085], ["M9",   26.000,   80.285], ["M9",   26.000,   83.485],
    ["M9",   34.000,   70.685], ["M9",   34.000,   73.885], ["M9",   34.000,   77.085], ["M9",   34.000,   80.285], ["M9",   34.000,   83.485],
    ["M9",   26.000,  113.885], ["M9",   26.000,  117.085], ["M9",   26.000,  120.285], ["M9",   26.000,  123.485], ["M9",   26.000,  126.685],
    ["M9",   34.000,  113.885], ["M9",   34.000,  117.085], ["M9",   34.000,  120.285], ["M9",   34.000,  123.485], ["M9",   34.000,  126.685],
    ["M9",   26.000,  157.085], ["M9",   26.000,  160.285], ["M9",   26.000,  163.485], ["M9",   26.000,  166.685], ["M9",   26.000,  169.885],
    ["M9",   34.000,  157.085], ["M9",   34.000,  160.285], ["M9",   34.000,  163.485], ["M9",   34.000,  166.685], ["M9",   34.000,  169.885],
    ["M9",   26.000,  200.285], ["M9",   26.000,  203.485], ["M9",   26.000,  206.685], ["M9",   26.000,  209.885], ["M9",   26.000,  213.085],
    ["M9",   34.000,  200.285], ["M9",   34.000,  203.485], ["M9",   34.000,  206.685], ["M9",   34.000,  209.885], ["M9",   34.000,  213.085],
    ["M9",   74.000,   27.485], ["M9",   74.000,   30.685], ["M9",   74.000,   33.885], ["M9",   74.000,   37.085], ["M9",   74.000,   40.285],
    ["M9",   82.000,   27.485], ["M9",   82.000,   30.685], ["M9",   82.000,   33.885], ["M9",   82.000,   37.085], ["M9",   82.000,   40.285],
    ["M9",   74.000,   70.685], ["M9",   74.000,   73.885], ["M9",   74.000,   77.085], ["M9",   74.000,   80.285], ["M9",   74.000,   83.485],
    ["M9",   82.000,   70.685], ["M9",   82.000,   73.885], ["M9",   82.000,   77.085], ["M9",   82.000,   80.285], ["M9",   82.000,   83.485],
    ["M9",   74.000,  113.885], ["M9",   74.000,  117.085], ["M9",   74.000,  120.285], ["M9",   74.000,  123.485], ["M9",   74.000,  126.685],
    ["M9",   82.000,  113.885], ["M9",   82.000,  117.085], ["M9",   82.000,  120.285], ["M9",   82.000,  123.485], ["M9",   82.000,  126.685],
    ["M9",   74.000,  157.085], ["M9",   74.000,  160.285], ["M9",   74.000,  163.485], ["M9",   74.000,  166.685], ["M9",   74.000,  169.885],
    ["M9",   82.000,  157.085], ["M9",   82.000,  160.285], ["M9",   82.000,  163.485], ["M9",   82.000,  166.685], ["M9",   82.000,  169.885],
    ["M9",   74.000,  200.285], ["M9",   74.000,  203.485], ["M9",   74.000,  206.685], ["M9",   74.000,  209.885], ["M9",   74.000,  213.085],
    ["M9",   82.000,  200.285], ["M9",   82.000,  203.485], ["M9",   82.000,  206.685], ["M9",   82.000,  209.885], ["M9",   82.000,  213.085],
    ["M9",  114.000,   27.485], ["M9",  114.000,   30.685], ["M9",  114.000,   33.885], ["M9",  114.000,   37.085], ["M9",  114.000,   40.285],
    ["M9",  122.000,   27.485], ["M9",  122.000,   30.685], ["M9",  122.000,   33.885], ["M9",  122.000,   37.085], ["M9",  122.000,   40.285],
    ["M9",  114.000,   70.685], ["M9",  114.000,   73.885], ["M9",  114.000,   77.085], ["M9",  114.000,   80.285], ["M9",  114.000,   83.485],
    ["M9",  122.000,   70.685], ["M9",  122.000,   73.885], ["M9",  122.000,   77.085], ["M9",  122.000,   80.285], ["M9",  122.000,   83.485],
    ["M9",  114.000,  113.885], ["M9",  114.000,  117.085], ["M9",  114.000,  120.285], ["M9",  114.000,  123.485], ["M9",  114.000,  126.685],
    ["M9",  122.000,  113.885], ["M9",  122.000,  117.085], ["M9",  122.000,  120.285], ["M9",  122.000,  123.485], ["M9",  122.000,  126.685],
    ["M9",  114.000,  157.085], ["M9",  114.000,  160.285], ["M9",  114.000,  163.485], ["M9",  114.000,  166.685], ["M9",  114.000,  169.885],
    ["M9",  122.000,  157.085], ["M9",  122.000,  160.285], ["M9",  122.000,  163.485], ["M9",  122.000,  166.685], ["M9",  122.000,  169.885],
    ["M9",  114.000,  200.285], ["M9",  114.000,  203.485], ["M9",  114.000,  206.685], ["M9",  114.000,  209.885], ["M9",  114.000,  213.085],
    ["M9",  122.000,  200.285], ["M9",  122.000,  203.485], ["M9",  122.000,  206.685], ["M9",  122.000,  209.885], ["M9",  122.000,  213.085],
    ["M9",  162.000,   27.485], ["M9",  162.000,   30.685], ["M9",  162.000,   33.885], ["M9",  162.000,   37.085], ["M9",  162.000,   40.285],
    ["M9",  162.000,   70.685], ["M9",  162.000,   73.885], ["M9",  162.000,   77.085], ["M9",  162.000,   80.285], ["M9",  162.000,   83.485],
    ["M9",  162.000,  113.885], ["M9",  162.000,  117.085], ["M9",  162.000,  120.285], ["M9",  162.000,  123.485], ["M9",  162.000,  126.685],
    ["M9",  162.000,  157.085], ["M9",  162.000,  160.285], ["M9",  162.000,  163.485], ["M9",  162.000,  166.685], ["M9",  162.000,  169.885],
    ["M9",  162.000,  200.285], ["M9",  162.000,  203.485], ["M9",  162.000,  206.685], ["M9",  162.000,  209.885], ["M9",  162.000,  213.085],
    ["M9",  202.000,   27.485], ["M9",  202.000,   30.685], ["M9",  202.000,   33.885], ["M9",  202.000,   37.085], ["M9",  202.000,   40.285],
    ["M9",  210.000,   27.485], ["M9",  210.000,   30.685], ["M9",  210.000,   33.885], ["M9",  210.000,   37.085], ["M9",  210.000,   40.285],
    ["M9",  202.000,   70.685], ["M9",  202.000,   73.885], ["M9",  202.000,   77.085], ["M9",  202.000,   80.285], ["M9",  202.000,   83.485],
    ["M9",  210.000,   70.685], ["M9",  210.000,   73.885], ["M9",  210.000,   77.085], ["M9",  210.000,   80.285], ["M9",  210.000,   83.485],
    ["M9",  202.000,  113.885], ["M9",  202.000,  117.085], ["M9",  202.000,  120.285], ["M9",  202.000,  123.485], ["M9",  202.000,  126.685],
    ["M9",  210.000,  113.885], ["M9",  210.000,  117.085], ["M9",  210.000,  120.285], ["M9",  210.000,  123.485], ["M9",  210.000,  126.685],
    ["M9",  202.000,  157.085], ["M9",  202.000,  160.285], ["M9",  202.000,  163.485], ["M9",  202.000,  166.685], ["M9",  202.000,  169.885],
    ["M9",  210.000,  157.085], ["M9",  210.000,  160.285], ["M9",  210.000,  163.485], ["M9",  210.000,  166.685], ["M9",  210.000,  169.885],
    ["M9",  202.000,  200.285], ["M9",  202.000,  203.485], ["M9",  202.000,  206.685], ["M9",  202.000,  209.885], ["M9",  202.000,  213.085],
    ["M9",  210.000,  200.285], ["M9",  210.000,  203.485], ["M9",  210.000,  206.685], ["M9",  210.000,  209.885], ["M9",  210.000,  213.085],
    ["M9",  242.000,   27.485], ["M9",  242.000,   30.685], ["M9",  242.000,   33.885], ["M9",  242.000,   37.085], ["M9",  242.000,   40.285],
    ["M9",  250.000,   27.485], ["M9",  250.000,   30.685], ["M9",  250.000,   33.885], ["M9",  250.000,   37.085], ["M9",  250.000,   40.285],
    ["M9",  242.000,   70.685], ["M9",  242.000,   73.885], ["M9",  242.000,   77.085], ["M9",  242.000,   80.285], ["M9",  242.000,   83.485],
    ["M9",  250.000,   70.685], ["M9",  250.000,   73.885], ["M9",  250.000,   77.085], ["M9",  250.000,   80.285], ["M9",  250.000,   83.485],
    ["M9",  242.000,  113.885], ["M9",  242.000,  117.085], ["M9",  242.000,  120.285], ["M9",  242.000,  123.485], ["M9",  242.000,  126.685],
    ["M9",  250.000,  113.885], ["M9",  250.000,  117.085], ["M9",  250.000,  120.285], ["M9",  250.000,  123.485], ["M9",  250.000,  126.685],
    ["M9",  242.000,  157.085], ["M9",  242.000,  160.285], ["M9",  242.000,  163.485], ["M9",  242.000,  166.685], ["M9",  242.000,  169.885],
    ["M9",  250.000,  157.085], ["M9",  250.000,  160.285], ["M9",  250.000,  163.485], ["M9",  250.000,  166.685], ["M9",  250.000,  169.885],
    ["M9",  242.000,  200.285], ["M9",  242.000,  203.485], ["M9",  242.000,  206.685], ["M9",  242.000,  209.885], ["M9",  242.000,  213.085],
    ["M9",  250.000,  200.285], ["M9",  250.000,  203.485], ["M9",  250.000,  206.685], ["M9",  250.000,  209.885], ["M9",  250.000,  213.085],
    ["M9",  290.000,   27.485], ["M9",  290.000,   30.685], ["M9",  290.000,   33.885], ["M9",  290.000,   37.085], ["M9",  290.000,   40.285],
    ["M9",  298.000,   27.485], ["M9",  298.000,   30.685], ["M9",  298.000,   33.885], ["M9",  298.000,   37.085], ["M9",  298.000,   40.285],
    ["M9",  290.000,   70.685], ["M9",  290.000,   73.885], ["M9",  290.000,   77.085], ["M9",  290.000,   80.285], ["M9",  290.000,   83.485],
    ["M9",  298.000,   70.685], ["M9",  298.000,   73.885], ["M9",  298.000,   77.085], ["M9",  298.000,   80.285], ["M9",  298.000,   83.485],
    ["M9",  290.000,  113.885], ["M9",  290.000,  117.085], ["M9",  290.000,  120.285], ["M9",  290.000,  123.485], ["M9",  290.000,  126.685],
    ["M9",  298.000,  113.885], ["M9",  298.000,  117.085], ["M9",  298.000,  120.285], ["M9",  298.000,  123.485], ["M9",  298.000,  126.685],
    ["M9",  290.000,  157.085], ["M9",  290.000,  160.285], ["M9",  290.000,  163.485], ["M9",  290.000,  166.685], ["M9",  290.000,  169.885],
    ["M9",  298.000,  157.085], ["M9",  298.000,  160.285], ["M9",  298.000,  163.485], ["M9",  298.000,  166.685], ["M9",  298.000,  169.885],
    ["M9",  290.000,  200.285], ["M9",  290.000,  203.485], ["M9",  290.000,  206.685], ["M9",  290.000,  209.885], ["M9",  290.000,  213.085],
    ["M9",  298.000,  200.285], ["M9",  298.000,  203.485], ["M9",  298.000,  206.685], ["M9",  298.000,  209.885], ["M9",  298.000,  213.085],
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
