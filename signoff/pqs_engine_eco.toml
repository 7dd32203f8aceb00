# ==========================================================================
# pqs_engine_eco.toml  Engine sign-off settings, ECO revision
# ==========================================================================

include = "signoff/pqs_engine.limits.toml"
design = "designs/pqs_engine_eco.json"

[files]
synth = "build/pqs_engine/synth/pqs_engine.v"
def = "build/pqs_engine_eco/final.def"
gds = "build/pqs_engine_eco/pqs_engine.gds"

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
    ["M9",    6.000,   12.095], ["M9",    6.000,   15.295], ["M9",    6.000,   18.495], ["M9",    6.000,   21.695], ["M9",    6.000,   24.895],
    ["M9",   14.000,   12.095], ["M9",   14.000,   15.295], ["M9",   14.000,   18.495], ["M9",   14.000,   21.695], ["M9",   14.000,   24.895],
    ["M9",    6.000,   55.295], ["M9",    6.000,   58.495], ["M9",    6.000,   61.695], ["M9",    6.000,   64.895], ["M9",    6.000,   68.095],
    ["M9",   14.000,   55.295], ["M9",   14.000,   58.495], ["M9",   14.000,   61.695], ["M9",   14.000,   64.895], ["M9",   14.000,   68.095],
    ["M9",    6.000,   98.495], ["M9",    6.000,  101.695], ["M9",    6.000,  104.895], ["M9",    6.000,  108.095], ["M9",    6.000,  111.295],
    ["M9",   14.000,   98.495], ["M9",   14.000,  101.695], ["M9",   14.000,  104.895], ["M9",   14.000,  108.095], ["M9",   14.000,  111.295],
    ["M9",    6.000,  141.695], ["M9",    6.000,  144.895], ["M9",    6.000,  148.095], ["M9",    6.000,  151.295], ["M9",    6.000,  154.495],
    ["M9",   14.000,  141.695], ["M9",   14.000,  144.895], ["M9",   14.000,  148.095], ["M9",   14.000,  151.295], ["M9",   14.000,  154.495],
    ["M9",    6.000,  184.895], ["M9",    6.000,  188.095], ["M9",    6.000,  191.295], ["M9",    6.000,  194.495], ["M9",    6.000,  197.695],
    ["M9",   14.000,  184.895], ["M9",   14.000,  188.095], ["M9",   14.000,  191.295], ["M9",   14.000,  194.495], ["M9",   14.000,  197.695],
    ["M9",   46.000,   12.095], ["M9",   46.000,   15.295], ["M9",   46.000,   18.495], ["M9",   46.000,   21.695], ["M9",   46.000,   24.895],
    ["M9",   54.000,   12.095], ["M9",   54.000,   15.295], ["M9",   54.000,   18.495], ["M9",   54.000,   21.695], ["M9",   54.000,   24.895],
    ["M9",   46.000,   55.295], ["M9",   46.000,   58.495], ["M9",   46.000,   61.695], ["M9",   46.000,   64.895], ["M9",   46.000,   68.095],
    ["M9",   54.000,   55.295], ["M9",   54.000,   58.495], ["M9",   54.000,   61.695], ["M9",   54.000,   64.895], ["M9",   54.000,   68.095],
    ["M9",   46.000,   98.495], ["M9",   46.000,  101.695], ["M9",   46.000,  104.895], ["M9",   46.000,  108.095], ["M9",   46.000,  111.295],
    ["M9",   54.000,   98.495], ["M9",   54.000,  101.695], ["M9",   54.000,  104.895], ["M9",   54.000,  108.095], ["M9",   54.000,  111.295],
    ["M9",   46.000,  141.695], ["M9",   46.000,  144.895], ["M9",   46.000,  148.095], ["M9",   46.000,  151.295], ["M9",   46.000,  154.495],
    ["M9",   54.000,  141.695], ["M9",   54.000,  144.895], ["M9",   54.000,  148.095], ["M9",   54.000,  151.295], ["M9",   54.000,  154.495],
    ["M9",   46.000,  184.895], ["M9",   46.000,  188.095], ["M9",   46.000,  191.295], ["M9",   46.000,  194.495], ["M9",   46.000,  197.695],
    ["M9",   54.000,  184.895], ["M9",   54.000,  188.095], ["M9",   54.000,  191.295], ["M9",   54.000,  194.495], ["M9",   54.000,  197.695],
    ["M9",   94.000,   12.095], ["M9",   94.000,   15.295], ["M9",   94.000,   18.495], ["M9",   94.000,   21.695], ["M9",   94.000,   24.895],
    ["M9",  102.000,   12.095], ["M9",  102.000,   15.295], ["M9",  102.000,   18.495], ["M9",  102.000,   21.695], ["M9",  102.000,   24.895],
    ["M9",   94.000,   55.295], ["M9",   94.000,   58.495], ["M9",   94.000,   61.695], ["M9",   94.000,   64.895], ["M9",   94.000,   68.095],
    ["M9",  102.000,   55.295], ["M9",  102.000,   58.495], ["M9",  102.000,   61.695], ["M9",  102.000,   64.895], ["M9",  102.000,   68.095],
    ["M9",   94.000,   98.495], ["M9",   94.000,  101.695], ["M9",   94.000,  104.895], ["M9",   94.000,  108.095], ["M9",   94.000,  111.295],
    ["M9",  102.000,   98.495], ["M9",  102.000,  101.695], ["M9",  102.000,  104.895], ["M9",  102.000,  108.095], ["M9",  102.000,  111.295],
    ["M9",   94.000,  141.695], ["M9",   94.000,  144.895], ["M9",   94.000,  148.095], ["M9",   94.000,  151.295], ["M9",   94.000,  154.495],
    ["M9",  102.000,  141.695], ["M9",  102.000,  144.895], ["M9",  102.000,  148.095], ["M9",  102.000,  151.295], ["M9",  102.000,  154.495],
    ["M9",   94.000,  184.895], ["M9",   94.000,  188.095], ["M9",   94.000,  191.295], ["M9",   94.000,  194.495], ["M9",   94.000,  197.695],
    ["M9",  102.000,  184.895], ["M9",  102.000,  188.095], ["M9",  102.000,  191.295], ["M9",  102.000,  194.495], ["M9",  102.000,  197.695],
    ["M9",  134.000,   12.095], ["M9",  134.000,   15.295], ["M9",  134.000,   18.495], ["M9",  134.000,   21.695], ["M9",  134.000,   24.895],
    ["M9",  142.000,   12.095], ["M9",  142.000,   15.295], ["M9",  142.000,   18.495], ["M9",  142.000,   21.695], ["M9",  142.000,   24.895],
    ["M9",  134.000,   55.295], ["M9",  134.000,   58.495], ["M9",  134.000,   61.695], ["M9",  134.000,   64.895], ["M9",  134.000,   68.095],
    ["M9",  142.000,   55.295], ["M9",  142.000,   58.495], ["M9",  142.000,   61.695], ["M9",  142.000,   64.895], ["M9",  142.000,   68.095],
    ["M9",  134.000,   98.495], ["M9",  134.000,  101.695], ["M9",  134.000,  104.895], ["M9",  134.000,  108.095], ["M9",  134.000,  111.295],
    ["M9",  142.000,   98.495], ["M9",  142.000,  101.695], ["M9",  142.000,  104.895], ["M9",  142.000,  108.095], ["M9",  142.000,  111.295],
    ["M9",  134.000,  141.695], ["M9",  134.000,  144.895], ["M9",  134.000,  148.095], ["M9",  134.000,  151.295], ["M9",  134.000,  154.495],
    ["M9",  142.000,  141.695], ["M9",  142.000,  144.895], ["M9",  142.000,  148.095], ["M9",  142.000,  151.295], ["M9",  142.000,  154.495],
    ["M9",  134.000,  184.895], ["M9",  134.000,  188.095], ["M9",  134.000,  191.295], ["M9",  134.000,  194.495], ["M9",  134.000,  197.695],
    ["M9",  142.000,  184.895], ["M9",  142.000,  188.095], ["M9",  142.000,  191.295], ["M9",  142.000,  194.495], ["M9",  142.000,  197.695],
    ["M9",  182.000,   12.095], ["M9",  182.000,   15.295], ["M9",  182.000,   18.495], ["M9",  182.000,   21.695], ["M9",  182.000,   24.895],
    ["M9",  182.000,   55.295], ["M9",  182.000,   58.495], ["M9",  182.000,   61.695], ["M9",  182.000,   64.895], ["M9",  182.000,   68.095],
    ["M9",  182.000,   98.495], ["M9",  182.000,  101.695], ["M9",  182.000,  104.895], ["M9",  182.000,  108.095], ["M9",  182.000,  111.295],
    ["M9",  182.000,  141.695], ["M9",  182.000,  144.895], ["M9",  182.000,  148.095], ["M9",  182.000,  151.295], ["M9",  182.000,  154.495],
    ["M9",  182.000,  184.895], ["M9",  182.000,  188.095], ["M9",  182.000,  191.295], ["M9",  182.000,  194.495], ["M9",  182.000,  197.695],
    ["M9",  222.000,   12.095], ["M9",  222.000,   15.295], ["M9",  222.000,   18.495], ["M9",  222.000,   21.695], ["M9",  222.000,   24.895],
    ["M9",  230.000,   12.095], ["M9",  230.000,   15.295], ["M9",  230.000,   18.495], ["M9",  230.000,   21.695], ["M9",  230.000,   24.895],
    ["M9",  222.000,   55.295], ["M9",  222.000,   58.495], ["M9",  222.000,   61.695], ["M9",  222.000,   64.895], ["M9",  222.000,   68.095],
    ["M9",  230.000,   55.295], ["M9",  230.000,   58.495], ["M9",  230.000,   61.695], ["M9",  230.000,   64.895], ["M9",  230.000,   68.095],
    ["M9",  222.000,   98.495], ["M9",  222.000,  101.695], ["M9",  222.000,  104.895], ["M9",  222.000,  108.095], ["M9",  222.000,  111.295],
    ["M9",  230.000,   98.495], ["M9",  230.000,  101.695], ["M9",  230.000,  104.895], ["M9",  230.000,  108.095], ["M9",  230.000,  111.295],
    ["M9",  222.000,  141.695], ["M9",  222.000,  144.895], ["M9",  222.000,  148.095], ["M9",  222.000,  151.295], ["M9",  222.000,  154.495],
    ["M9",  230.000,  141.695], ["M9",  230.000,  144.895], ["M9",  230.000,  148.095], ["M9",  230.000,  151.295], ["M9",  230.000,  154.495],
    ["M9",  222.000,  184.895], ["M9",  222.000,  188.095], ["M9",  222.000,  191.295], ["M9",  222.000,  194.495], ["M9",  222.000,  197.695],
    ["M9",  230.000,  184.895], ["M9",  230.000,  188.095], ["M9",  230.000,  191.295], ["M9",  230.000,  194.495], ["M9",  230.000,  197.695],
    ["M9",  262.000,   12.095], ["M9",  262.000,   15.295], ["M9",  262.000,   18.495], ["M9",  262.000,   21.695], ["M9",  262.000,   24.895],
    ["M9",  270.000,   12.095], ["M9",  270.000,   15.295], ["M9",  270.000,   18.495], ["M9",  270.000,   21.695], ["M9",  270.000,   24.895],
    ["M9",  262.000,   55.295], ["M9",  262.000,   58.495], ["M9",  262.000,   61.695], ["M9",  262.000,   64.895], ["M9",  262.000,   68.095],
    ["M9",  270.000,   55.295], ["M9",  270.000,   58.495], ["M9",  270.000,   61.695], ["M9",  270.000,   64.895], ["M9",  270.000,   68.095],
    ["M9",  262.000,   98.495], ["M9",  262.000,  101.695], ["M9",  262.000,  104.895], ["M9",  262.000,  108.095], ["M9",  262.000,  111.295],
    ["M9",  270.000,   98.495], ["M9",  270.000,  101.695], ["M9",  270.000,  104.895], ["M9",  270.000,  108.095], ["M9",  270.000,  111.295],
    ["M9",  262.000,  141.695], ["M9",  262.000,  144.895], ["M9",  262.000,  148.095], ["M9",  262.000,  151.295], ["M9",  262.000,  154.495],
    ["M9",  270.000,  141.695], ["M9",  270.000,  144.895], ["M9",  270.000,  148.095], ["M9",  270.000,  151.295], ["M9",  270.000,  154.495],
    ["M9",  262.000,  184.895], ["M9",  262.000,  188.095], ["M9",  262.000,  191.295], ["M9",  262.000,  194.495], ["M9",  262.000,  197.695],
    ["M9",  270.000,  184.895], ["M9",  270.000,  188.095], ["M9",  270.000,  191.295], ["M9",  270.000,  194.495], ["M9",  270.000,  197.695],
    ["M9",  310.000,   12.095], ["M9",  310.000,   15.295], ["M9",  310.000,   18.495], ["M9",  310.000,   21.695], ["M9",  310.000,   24.895],
    ["M9",  318.000,   12.095], ["M9",  318.000,   15.295], ["M9",  318.000,   18.495], ["M9",  318.000,   21.695], ["M9",  318.000,   24.895],
    ["M9",  310.000,   55.295], ["M9",  310.000,   58.495], ["M9",  310.000,   61.695], ["M9",  310.000,   64.895], ["M9",  310.000,   68.095],
    ["M9",  318.000,   55.295], ["M9",  318.000,   58.495], ["M9",  318.000,   61.695], ["M9",  318.000,   64.895], ["M9",  318.000,   68.095],
    ["M9",  310.000,   98.495], ["M9",  310.000,  101.695], ["M9",  310.000,  104.895], ["M9",  310.000,  108.095], ["M9",  310.000,  111.295],
    ["M9",  318.000,   98.495], ["M9",  318.000,  101.695], ["M9",  318.000,  104.895], ["M9",  318.000,  108.095], ["M9",  318.000,  111.295],
    ["M9",  310.000,  141.695], ["M9",  310.000,  144.895], ["M9",  310.000,  148.095], ["M9",  310.000,  151.295], ["M9",  310.000,  154.495],
    ["M9",  318.000,  141.695], ["M9",  318.000,  144.895], ["M9",  318.000,  148.095], ["M9",  318.000,  151.295], ["M9",  318.000,  154.495],
    ["M9",  310.000,  184.895], ["M9",  310.000,  188.095], ["M9",  310.000,  191.295], ["M9",  310.000,  194.495], ["M9",  310.000,  197.695],
    ["M9",  318.000,  184.895], ["M9",  318.000,  188.095], ["M9",  318.000,  191.295], ["M9",  318.000,  194.495], ["M9",  318.000,  197.695],
]
sources.VSS = [
    ["M9",   26.000,   33.695], ["M9",   26.000,   36.895], ["M9",   26.000,   40.095], ["M9",   26.000,   43.295], ["M9",   26.000,   46.495],
    ["M9",   34.000,   33.695], ["M9",   34.000,   36.895], ["M9",   34.000,   40.095], ["M9",   34.000,   43.295], ["M9",   34.000,   46.495],
    ["M9",   26.000,   76.895], ["M9",   26.000,   80.095], ["M9",   26.000,   83.295], ["M9",   26.000,   86.495], ["M9",   26.000,   89.695],
    ["M9",   34.000,   76.895], ["M9",   34.000,   80.095], ["M9",   34.000,   83.295], ["M9",   34.000,   86.495], ["M9",   34.000,   89.695],
    ["M9",   26.000,  120.095], ["M9",   26.000,  123.295], ["M9",   26.000,  126.495], ["M9",   26.000,  129.695], ["M9",   26.000,  132.895],
    ["M9",   34.000,  120.095], ["M9",   34.000,  123.295], ["M9",   34.000,  126.495], ["M9",   34.000,  129.695], ["M9",   34.000,  132.895],
    ["M9",   26.000,  163.295], ["M9",   26.000,  166.495], ["M9",   26.000,  169.695], ["M9",   26.000,  172.895], ["M9",   26.000,  176.095],
    ["M9",   34.000,  163.295], ["M9",   34.000,  166.495], ["M9",   34.000,  169.695], ["M9",   34.000,  172.895], ["M9",   34.000,  176.095],
    ["M9",   26.000,  206.495], ["M9",   26.000,  209.695], ["M9",   26.000,  212.895], ["M9",   26.000,  216.095], ["M9",   26.000,  219.295],
    ["M9",   34.000,  206.495], ["M9",   34.000,  209.695], ["M9",   34.000,  212.895], ["M9",   34.000,  216.095], ["M9",   34.000,  219.295],
    ["M9",   74.000,   33.695], ["M9",   74.000,   36.895], ["M9",   74.000,   40.095], ["M9",   74.000,   43.295], ["M9",   74.000,   46.495],
    ["M9",   74.000,   76.895], ["M9",   74.000,   80.095], ["M9",   74.000,   83.295], ["M9",   74.000,   86.495], ["M9",   74.000,   89.695],
    ["M9",   74.000,  120.095], ["M9",   74.000,  123.295], ["M9",   74.000,  126.495], ["M9",   74.000,  129.695], ["M9",   74.000,  132.895],
    ["M9",   74.000,  163.295], ["M9",   74.000,  166.495], ["M9",   74.000,  169.695], ["M9",   74.000,  172.895], ["M9",   74.000,  176.095],
    ["M9",   74.000,  206.495], ["M9",   74.000,  209.695], ["M9",   74.000,  212.895], ["M9",   74.000,  216.095], ["M9",   74.000,  219.295],
    ["M9",  114.000,   33.695], ["M9",  114.000,   36.895], ["M9",  114.000,   40.095], ["M9",  114.000,   43.295], ["M9",  114.000,   46.495],
    ["M9",  122.000,   33.695], ["M9",  122.000,   36.895], ["M9",  122.000,   40.095], ["M9",  122.000,   43.295], ["M9",  122.000,   46.495],
    ["M9",  114.000,   76.895], ["M9",  114.000,   80.095], ["M9",  114.000,   83.295], ["M9",  114.000,   86.495], ["M9",  114.000,   89.695],
    ["M9",  122.000,   76.895], ["M9",  122.000,   80.095], ["M9",  122.000,   83.295], ["M9",  122.000,   86.495], ["M9",  122.000,   89.695],
    ["M9",  114.000,  120.095], ["M9",  114.000,  123.295], ["M9",  114.000,  126.495], ["M9",  114.000,  129.695], ["M9",  114.000,  132.895],
    ["M9",  122.000,  120.095], ["M9",  122.000,  123.295], ["M9",  122.000,  126.495], ["M9",  122.000,  129.695], ["M9",  122.000,  132.895],
    ["M9",  114.000,  163.295], ["M9",  114.000,  166.495], ["M9",  114.000,  169.695], ["M9",  114.000,  172.895], ["M9",  114.000,  176.095],
    ["M9",  122.000,  163.295], ["M9",  122.000,  166.495], ["M9",  122.000,  169.695], ["M9",  122.000,  172.895], ["M9",  122.000,  176.095],
    ["M9",  114.000,  206.495], ["M9",  114.000,  209.695], ["M9",  114.000,  212.895], ["M9",  114.000,  216.095], ["M9",  114.000,  219.295],
    ["M9",  122.000,  206.495], ["M9",  122.000,  209.695], ["M9",  122.000,  212.895], ["M9",  122.000,  216.095], ["M9",  122.000,  219.295],
    ["M9",  154.000,   33.695], ["M9",  154.000,   36.895], ["M9",  154.000,   40.095], ["M9",  154.000,   43.295], ["M9",  154.000,   46.495],
    ["M9",  162.000,   33.695], ["M9",  162.000,   36.895], ["M9",  162.000,   40.095], ["M9",  162.000,   43.295], ["M9",  162.000,   46.495],
    ["M9",  154.000,   76.895], ["M9",  154.000,   80.095], ["M9",  154.000,   83.295], ["M9",  154.000,   86.495], ["M9",  154.000,   89.695],
    ["M9",  162.000,   76.895], ["M9",  162.000,   80.095], ["M9",  162.000,   83.295], ["M9",  162.000,   86.495], ["M9",  162.000,   89.695],
    ["M9",  154.000,  120.095], ["M9",  154.000,  123.295], ["M9",  154.000,  126.495], ["M9",  154.000,  129.695], ["M9",  154.000,  132.895],
    ["M9",  162.000,  120.095], ["M9",  162.000,  123.295], ["M9",  162.000,  126.495], ["M9",  162.000,  129.695], ["M9",  162.000,  132.895],
    ["M9",  154.000,  163.295], ["M9",  154.000,  166.495], ["M9",  154.000,  169.695], ["M9",  154.000,  172.895], ["M9",  154.000,  176.095],
    ["M9",  162.000,  163.295], ["M9",  162.000,  166.495], ["M9",  162.000,  169.695], ["M9",  162.000,  172.895], ["M9",  162.000,  176.095],
    ["M9",  154.000,  206.495], ["M9",  154.000,  209.695], ["M9",  154.000,  212.895], ["M9",  154.000,  216.095], ["M9",  154.000,  219.295],
    ["M9",  162.000,  206.495], ["M9",  162.000,  209.695], ["M9",  162.000,  212.895], ["M9",  162.000,  216.095], ["M9",  162.000,  219.295],
    ["M9",  202.000,   33.695], ["M9",  202.000,   36.895], ["M9",  202.000,   40.095], ["M9",  202.000,   43.295], ["M9",  202.000,   46.495],
    ["M9",  210.000,   33.695], ["M9",  210.000,   36.895], ["M9",  210.000,   40.095], ["M9",  210.000,   43.295], ["M9",  210.000,   46.495],
    ["M9",  202.000,   76.895], ["M9",  202.000,   80.095], ["M9",  202.000,   83.295], ["M9",  202.000,   86.495], ["M9",  202.000,   89.695],
    ["M9",  210.000,   76.895], ["M9",  210.000,   80.095], ["M9",  210.000,   83.295], ["M9",  210.000,   86.495], ["M9",  210.000,   89.695],
    ["M9",  202.000,  120.095], ["M9",  202.000,  123.295], ["M9",  202.000,  126.495], ["M9",  202.000,  129.695], ["M9",  202.000,  132.895],
    ["M9",  210.000,  120.095], ["M9",  210.000,  123.295], ["M9",  210.000,  126.495], ["M9",  210.000,  129.695], ["M9",  210.000,  132.895],
    ["M9",  202.000,  163.295], ["M9",  202.000,  166.495], ["M9",  202.000,  169.695], ["M9",  202.000,  172.895], ["M9",  202.000,  176.095],
    ["M9",  210.000,  163.295], ["M9",  210.000,  166.495], ["M9",  210.000,  169.695], ["M9",  210.000,  172.895], ["M9",  210.000,  176.095],
    ["M9",  202.000,  206.495], ["M9",  202.000,  209.695], ["M9",  202.000,  212.895], ["M9",  202.000,  216.095], ["M9",  202.000,  219.295],
    ["M9",  210.000,  206.495], ["M9",  210.000,  209.695], ["M9",  210.000,  212.895], ["M9",  210.000,  216.095], ["M9",  210.000,  219.295],
    ["M9",  242.000,   33.695], ["M9",  242.000,   36.895], ["M9",  242.000,   40.095], ["M9",  242.000,   43.295], ["M9",  242.000,   46.495],
    ["M9",  250.000,   33.695], ["M9",  250.000,   36.895], ["M9",  250.000,   40.095], ["M9",  250.000,   43.295], ["M9",  250.000,   46.495],
    ["M9",  242.000,   76.895], ["M9",  242.000,   80.095], ["M9",  242.000,   83.295], ["M9",  242.000,   86.495], ["M9",  242.000,   89.695],
    ["M9",  250.000,   76.895], ["M9",  250.000,   80.095], ["M9",  250.000,   83.295], ["M9",  250.000,   86.495], ["M9",  250.000,   89.695],
    ["M9",  242.000,  120.095], ["M9",  242.000,  123.295], ["M9",  242.000,  126.495], ["M9",  242.000,  129.695], ["M9",  242.000,  132.895],
    ["M9",  250.000,  120.095], ["M9",  250.000,  123.295], ["M9",  250.000,  126.495], ["M9",  250.000,  129.695], ["M9",  250.000,  132.895],
    ["M9",  242.000,  163.295], ["M9",  242.000,  166.495], ["M9",  242.000,  169.695], ["M9",  242.000,  172.895], ["M9",  242.000,  176.095],
    ["M9",  250.000,  163.295], ["M9",  250.000,  166.495], ["M9",  250.000,  169.695], ["M9",  250.000,  172.895], ["M9",  250.000,  176.095],
    ["M9",  242.000,  206.495], ["M9",  242.000,  209.695], ["M9",  242.000,  212.895], ["M9",  242.000,  216.095], ["M9",  242.000,  219.295],
    ["M9",  250.000,  206.495], ["M9",  250.000,  209.695], ["M9",  250.000,  212.895], ["M9",  250.000,  216.095], ["M9",  250.000,  219.295],
    ["M9",  290.000,   33.695], ["M9",  290.000,   36.895], ["M9",  290.000,   40.095], ["M9",  290.000,   43.295], ["M9",  290.000,   46.495],
    ["M9",  290.000,   76.895], ["M9",  290.000,   80.095], ["M9",  290.000,   83.295], ["M9",  290.000,   86.495], ["M9",  290.000,   89.695],
    ["M9",  290.000,  120.095], ["M9",  290.000,  123.295], ["M9",  290.000,  126.495], ["M9",  290.000,  129.695], ["M9",  290.000,  132.895],
    ["M9",  290.000,  163.295], ["M9",  290.000,  166.495], ["M9",  290.000,  169.695], ["M9",  290.000,  172.895], ["M9",  290.000,  176.095],
    ["M9",  290.000,  206.495], ["M9",  290.000,  209.695], ["M9",  290.000,  212.895], ["M9",  290.000,  216.095], ["M9",  290.000,  219.295],
    ["M9",  330.000,   33.695], ["M9",  330.000,   36.895], ["M9",  330.000,   40.095], ["M9",  330.000,   43.295], ["M9",  330.000,   46.495],
    ["M9",  338.000,   33.695], ["M9",  338.000,   36.895], ["M9",  338.000,   40.095], ["M9",  338.000,   43.295], ["M9",  338.000,   46.495],
    ["M9",  330.000,   76.895], ["M9",  330.000,   80.095], ["M9",  330.000,   83.295], ["M9",  330.000,   86.495], ["M9",  330.000,   89.695],
    ["M9",  338.000,   76.895], ["M9",  338.000,   80.095], ["M9",  338.000,   83.295], ["M9",  338.000,   86.495], ["M9",  338.000,   89.695],
    ["M9",  330.000,  120.095], ["M9",  330.000,  123.295], ["M9",  330.000,  126.495], ["M9",  330.000,  129.695], ["M9",  330.000,  132.895],
    ["M9",  338.000,  120.095], ["M9",  338.000,  123.295], ["M9",  338.000,  126.495], ["M9",  338.000,  129.695], ["M9",  338.000,  132.895],
    ["M9",  330.000,  163.295], ["M9",  330.000,  166.495], ["M9",  330.000,  169.695], ["M9",  330.000,  172.895], ["M9",  330.000,  176.095],
    ["M9",  338.000,  163.295], ["M9",  338.000,  166.495], ["M9",  338.000,  169.695], ["M9",  338.000,  172.895], ["M9",  338.000,  176.095],
    ["M9",  330.000,  206.495], ["M9",  330.000,  209.695], ["M9",  330.000,  212.895], ["M9",  330.000,  216.095], ["M9",  330.000,  219.295],
    ["M9",  338.000,  206.495], ["M9",  338.000,  209.695], ["M9",  338.000,  212.895], ["M9",  338.000,  216.095], ["M9",  338.000,  219.295],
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

# Hardened scan slice of the ECO revision, in the base slice's place
[[macro]]
name = "pqs_slice"
lef = "build/pqs_slice_eco/abstract/pqs_slice.lef"
gds = "build/pqs_slice_eco/final/pqs_slice.gds"
lib = { slow = "build/pqs_slice_eco/abstract/pqs_slice_ss.lib", typical = "build/pqs_slice_eco/abstract/pqs_slice_tt.lib", fast = "build/pqs_slice_eco/abstract/pqs_slice_ff.lib" }
report = "build/signoff_full/pqs_slice_eco/report.json"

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

# The engine's own layout is a copy of the base one, unchanged.
[frozen]
start = "build/pqs_engine/route/route.def"
keep = ["ports", "netlist", "placement", "pins", "pin_order", "outline", "clock_tree"]
