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
    ["M9",   14.000,    3.725], ["M9",   14.000,    6.925], ["M9",   14.000,   10.125], ["M9",   14.000,   13.325], ["M9",   14.000,   16.525],
    ["M9",   14.000,   46.925], ["M9",   14.000,   50.125], ["M9",   14.000,   53.325], ["M9",   14.000,   56.525], ["M9",   14.000,   59.725],
    ["M9",   14.000,   90.125], ["M9",   14.000,   93.325], ["M9",   14.000,   96.525], ["M9",   14.000,   99.725], ["M9",   14.000,  102.925],
    ["M9",   14.000,  133.325], ["M9",   14.000,  136.525], ["M9",   14.000,  139.725], ["M9",   14.000,  142.925], ["M9",   14.000,  146.125],
    ["M9",   14.000,  176.525], ["M9",   14.000,  179.725], ["M9",   14.000,  182.925], ["M9",   14.000,  186.125], ["M9",   14.000,  189.325],
    ["M9",   14.000,  219.725], ["M9",   14.000,  222.925], ["M9",   14.000,  226.125], ["M9",   14.000,  229.325], ["M9",   14.000,  232.525],
    ["M9",   54.000,    3.725], ["M9",   54.000,    6.925], ["M9",   54.000,   10.125], ["M9",   54.000,   13.325], ["M9",   54.000,   16.525],
    ["M9",   62.000,    3.725], ["M9",   62.000,    6.925], ["M9",   62.000,   10.125], ["M9",   62.000,   13.325], ["M9",   62.000,   16.525],
    ["M9",   54.000,   46.925], ["M9",   54.000,   50.125], ["M9",   54.000,   53.325], ["M9",   54.000,   56.525], ["M9",   54.000,   59.725],
    ["M9",   62.000,   46.925], ["M9",   62.000,   50.125], ["M9",   62.000,   53.325], ["M9",   62.000,   56.525], ["M9",   62.000,   59.725],
    ["M9",   54.000,   90.125], ["M9",   54.000,   93.325], ["M9",   54.000,   96.525], ["M9",   54.000,   99.725], ["M9",   54.000,  102.925],
    ["M9",   62.000,   90.125], ["M9",   62.000,   93.325], ["M9",   62.000,   96.525], ["M9",   62.000,   99.725], ["M9",   62.000,  102.925],
    ["M9",   54.000,  133.325], ["M9",   54.000,  136.525], ["M9",   54.000,  139.725], ["M9",   54.000,  142.925], ["M9",   54.000,  146.125],
    ["M9",   62.000,  133.325], ["M9",   62.000,  136.525], ["M9",   62.000,  139.725], ["M9",   62.000,  142.925], ["M9",   62.000,  146.125],
    ["M9",   54.000,  176.525], ["M9",   54.000,  179.725], ["M9",   54.000,  182.925], ["M9",   54.000,  186.125], ["M9",   54.000,  189.325],
    ["M9",   62.000,  176.525], ["M9",   62.000,  179.725], ["M9",   62.000,  182.925], ["M9",   62.000,  186.125], ["M9",   62.000,  189.325],
    ["M9",   54.000,  219.725], ["M9",   54.000,  222.925], ["M9",   54.000,  226.125], ["M9",   54.000,  229.325], ["M9",   54.000,  232.525],
    ["M9",   62.000,  219.725], ["M9",   62.000,  222.925], ["M9",   62.000,  226.125], ["M9",   62.000,  229.325], ["M9",   62.000,  232.525],
    ["M9",   94.000,    3.725], ["M9",   94.000,    6.925], ["M9",   94.000,   10.125], ["M9",   94.000,   13.325], ["M9",   94.000,   16.525],
    ["M9",  102.000,    3.725], ["M9",  102.000,    6.925], ["M9",  102.000,   10.125], ["M9",  102.000,   13.325], ["M9",  102.000,   16.525],
    ["M9",   94.000,   46.925], ["M9",   94.000,   50.125], ["M9",   94.000,   53.325], ["M9",   94.000,   56.525], ["M9",   94.000,   59.725],
    ["M9",  102.000,   46.925], ["M9",  102.000,   50.125], ["M9",  102.000,   53.325], ["M9",  102.000,   56.525], ["M9",  102.000,   59.725],
    ["M9",   94.000,   90.125], ["M9",   94.000,   93.325], ["M9",   94.000,   96.525], ["M9",   94.000,   99.725], ["M9",   94.000,  102.925],
    ["M9",  102.000,   90.125], ["M9",  102.000,   93.325], ["M9",  102.000,   96.525], ["M9",  102.000,   99.725], ["M9",  102.000,  102.925],
    ["M9",   94.000,  133.325], ["M9",   94.000,  136.525], ["M9",   94.000,  139.725], ["M9",   94.000,  142.925], ["M9",   94.000,  146.125],
    ["M9",  102.000,  133.325], ["M9",  102.000,  136.525], ["M9",  102.000,  139.725], ["M9",  102.000,  142.925], ["M9",  102.000,  146.125],
    ["M9",   94.000,  176.525], ["M9",   94.000,  179.725], ["M9",   94.000,  182.925], ["M9",   94.000,  186.125], ["M9",   94.000,  189.325],
    ["M9",  102.000,  176.525], ["M9",  102.000,  179.725], ["M9",  102.000,  182.925], ["M9",  102.000,  186.125], ["M9",  102.000,  189.325],
    ["M9",   94.000,  219.725], ["M9",   94.000,  222.925], ["M9",   94.000,  226.125], ["M9",   94.000,  229.325], ["M9",   94.000,  232.525],
    ["M9",  102.000,  219.725], ["M9",  102.000,  222.925], ["M9",  102.000,  226.125], ["M9",  102.000,  229.325], ["M9",  102.000,  232.525],
    ["M9",  142.000,    3.725], ["M9",  142.000,    6.925], ["M9",  142.000,   10.125], ["M9",  142.000,   13.325], ["M9",  142.000,   16.525],
    ["M9",  150.000,    3.725], ["M9",  150.000,    6.925], ["M9",  150.000,   10.125], ["M9",  150.000,   13.325], ["M9",  150.000,   16.525],
    ["M9",  142.000,   46.925], ["M9",  142.000,   50.125], ["M9",  142.000,   53.325], ["M9",  142.000,   56.525], ["M9",  142.000,   59.725],
    ["M9",  150.000,   46.925], ["M9",  150.000,   50.125], ["M9",  150.000,   53.325], ["M9",  150.000,   56.525], ["M9",  150.000,   59.725],
    ["M9",  142.000,   90.125], ["M9",  142.000,   93.325], ["M9",  142.000,   96.525], ["M9",  142.000,   99.725], ["M9",  142.000,  102.925],
    ["M9",  150.000,   90.125], ["M9",  150.000,   93.325], ["M9",  150.000,   96.525], ["M9",  150.000,   99.725], ["M9",  150.000,  102.925],
    ["M9",  142.000,  133.325], ["M9",  142.000,  136.525], ["M9",  142.000,  139.725], ["M9",  142.000,  142.925], ["M9",  142.000,  146.125],
    ["M9",  150.000,  133.325], ["M9",  150.000,  136.525], ["M9",  150.000,  139.725], ["M9",  150.000,  142.925], ["M9",  150.000,  146.125],
    ["M9",  142.000,  176.525], ["M9",  142.000,  179.725], ["M9",  142.000,  182.925], ["M9",  142.000,  186.125], ["M9",  142.000,  189.325],
    ["M9",  150.000,  176.525], ["M9",  150.000,  179.725], ["M9",  150.000,  182.925], ["M9",  150.000,  186.125], ["M9",  150.000,  189.325],
    ["M9",  142.000,  219.725], ["M9",  142.000,  222.925], ["M9",  142.000,  226.125], ["M9",  142.000,  229.325], ["M9",  142.000,  232.525],
    ["M9",  150.000,  219.725], ["M9",  150.000,  222.925], ["M9",  150.000,  226.125], ["M9",  150.000,  229.325], ["M9",  150.000,  232.525],
    ["M9",  182.000,    3.725], ["M9",  182.000,    6.925], ["M9",  182.000,   10.125], ["M9",  182.000,   13.325], ["M9",  182.000,   16.525],
    ["M9",  190.000,    3.725], ["M9",  190.000,    6.925], ["M9",  190.000,   10.125], ["M9",  190.000,   13.325], ["M9",  190.000,   16.525],
    ["M9",  182.000,   46.925], ["M9",  182.000,   50.125], ["M9",  182.000,   53.325], ["M9",  182.000,   56.525], ["M9",  182.000,   59.725],
    ["M9",  190.000,   46.925], ["M9",  190.000,   50.125], ["M9",  190.000,   53.325], ["M9",  190.000,   56.525], ["M9",  190.000,   59.725],
    ["M9",  182.000,   90.125], ["M9",  182.000,   93.325], ["M9",  182.000,   96.525], ["M9",  182.000,   99.725], ["M9",  182.000,  102.925],
    ["M9",  190.000,   90.125], ["M9",  190.000,   93.325], ["M9",  190.000,   96.525], ["M9",  190.000,   99.725], ["M9",  190.000,  102.925],
    ["M9",  182.000,  133.325], ["M9",  182.000,  136.525], ["M9",  182.000,  139.725], ["M9",  182.000,  142.925], ["M9",  182.000,  146.125],
    ["M9",  190.000,  133.325], ["M9",  190.000,  136.525], ["M9",  190.000,  139.725], ["M9",  190.000,  142.925], ["M9",  190.000,  146.125],
    ["M9",  182.000,  176.525], ["M9",  182.000,  179.725], ["M9",  182.000,  182.925], ["M9",  182.000,  186.125], ["M9",  182.000,  189.325],
    ["M9",  190.000,  176.525], ["M9",  190.000,  179.725], ["M9",  190.000,  182.925], ["M9",  190.000,  186.125], ["M9",  190.000,  189.325],
    ["M9",  182.000,  219.725], ["M9",  182.000,  222.925], ["M9",  182.000,  226.125], ["M9",  182.000,  229.325], ["M9",  182.000,  232.525],
    ["M9",  190.000,  219.725], ["M9",  190.000,  222.925], ["M9",  190.000,  226.125], ["M9",  190.000,  229.325], ["M9",  190.000,  232.525],
    ["M9",  230.000,    3.725], ["M9",  230.000,    6.925], ["M9",  230.000,   10.125], ["M9",  230.000,   13.325], ["M9",  230.000,   16.525],
    ["M9",  230.000,   46.925], ["M9",  230.000,   50.125], ["M9",  230.000,   53.325], ["M9",  230.000,   56.525], ["M9",  230.000,   59.725],
    ["M9",  230.000,   90.125], ["M9",  230.000,   93.325], ["M9",  230.000,   96.525], ["M9",  230.000,   99.725], ["M9",  230.000,  102.925],
    ["M9",  230.000,  133.325], ["M9",  230.000,  136.525], ["M9",  230.000,  139.725], ["M9",  230.000,  142.925], ["M9",  230.000,  146.125],
    ["M9",  230.000,  176.525], ["M9",  230.000,  179.725], ["M9",  230.000,  182.925], ["M9",  230.000,  186.125], ["M9",  230.000,  189.325],
    ["M9",  230.000,  219.725], ["M9",  230.000,  222.925], ["M9",  230.000,  226.125], ["M9",  230.000,  229.325], ["M9",  230.000,  232.525],
    ["M9",  270.000,    3.725], ["M9",  270.000,    6.925], ["M9",  270.000,   10.125], ["M9",  270.000,   13.325], ["M9",  270.000,   16.525],
    ["M9",  278.000,    3.725], ["M9",  278.000,    6.925], ["M9",  278.000,   10.125], ["M9",  278.000,   13.325], ["M9",  278.000,   16.525],
    ["M9",  270.000,   46.925], ["M9",  270.000,   50.125], ["M9",  270.000,   53.325], ["M9",  270.000,   56.525], ["M9",  270.000,   59.725],
    ["M9",  278.000,   46.925], ["M9",  278.000,   50.125], ["M9",  278.000,   53.325], ["M9",  278.000,   56.525], ["M9",  278.000,   59.725],
    ["M9",  270.000,   90.125], ["M9",  270.000,   93.325], ["M9",  270.000,   96.525], ["M9",  270.000,   99.725], ["M9",  270.000,  102.925],
    ["M9",  278.000,   90.125], ["M9",  278.000,   93.325], ["M9",  278.000,   96.525], ["M9",  278.000,   99.725], ["M9",  278.000,  102.925],
    ["M9",  270.000,  133.325], ["M9",  270.000,  136.525], ["M9",  270.000,  139.725], ["M9",  270.000,  142.925], ["M9",  270.000,  146.125],
    ["M9",  278.000,  133.325], ["M9",  278.000,  136.525], ["M9",  278.000,  139.725], ["M9",  278.000,  142.925], ["M9",  278.000,  146.125],
    ["M9",  270.000,  176.525], ["M9",  270.000,  179.725], ["M9",  270.000,  182.925], ["M9",  270.000,  186.125], ["M9",  270.000,  189.325],
    ["M9",  278.000,  176.525], ["M9",  278.000,  179.725], ["M9",  278.000,  182.925], ["M9",  278.000,  186.125], ["M9",  278.000,  189.325],
    ["M9",  270.000,  219.725], ["M9",  270.000,  222.925], ["M9",  270.000,  226.125], ["M9",  270.000,  229.325], ["M9",  270.000,  232.525],
    ["M9",  278.000,  219.725], ["M9",  278.000,  222.925], ["M9",  278.000,  226.125], ["M9",  278.000,  229.325], ["M9",  278.000,  232.525],
    ["M9",  310.000,    3.725], ["M9",  310.000,    6.925], ["M9",  310.000,   10.125], ["M9",  310.000,   13.325], ["M9",  310.000,   16.525],
    ["M9",  318.000,    3.725], ["M9",  318.000,    6.925], ["M9",  318.000,   10.125], ["M9",  318.000,   13.325], ["M9",  318.000,   16.525],
    ["M9",  310.000,   46.925], ["M9",  310.000,   50.125], ["M9",  310.000,   53.325], ["M9",  310.000,   56.525], ["M9",  310.000,   59.725],
    ["M9",  318.000,   46.925], ["M9",  318.000,   50.125], ["M9",  318.000,   53.325], ["M9",  318.000,   56.525], ["M9",  318.000,   59.725],
    ["M9",  310.000,   90.125], ["M9",  310.000,   93.325], ["M9",  310.000,   96.525], ["M9",  310.000,   99.725], ["M9",  310.000,  102.925],
    ["M9",  318.000,   90.125], ["M9",  318.000,   93.325], ["M9",  318.000,   96.525], ["M9",  318.000,   99.725], ["M9",  318.000,  102.925],
    ["M9",  310.000,  133.325], ["M9",  310.000,  136.525], ["M9",  310.000,  139.725], ["M9",  310.000,  142.925], ["M9",  310.000,  146.125],
    ["M9",  318.000,  133.325], ["M9",  318.000,  136.525], ["M9",  318.000,  139.725], ["M9",  318.000,  142.925], ["M9",  318.000,  146.125],
    ["M9",  310.000,  176.525], ["M9",  310.000,  179.725], ["M9",  310.000,  182.925], ["M9",  310.000,  186.125], ["M9",  310.000,  189.325],
    ["M9",  318.000,  176.525], ["M9",  318.000,  179.725], ["M9",  318.000,  182.925], ["M9",  318.000,  186.125], ["M9",  318.000,  189.325],
    ["M9",  310.000,  219.725], ["M9",  310.000,  222.925], ["M9",  310.000,  226.125], ["M9",  310.000,  229.325], ["M9",  310.000,  232.525],
    ["M9",  318.000,  219.725], ["M9",  318.000,  222.925], ["M9",  318.000,  226.125], ["M9",  318.000,  229.325], ["M9",  318.000,  232.525],
]
sources.VSS = [
    ["M9",   34.000,   25.325], ["M9",   34.000,   28.525], ["M9",   34.000,   31.725], ["M9",   34.000,   34.925], ["M9",   34.000,   38.125],
    ["M9",   42.000,   25.325], ["M9",   42.000,   28.525], ["M9",   42.000,   31.725], ["M9",   42.000,   34.925], ["M9",   42.000,   38.125],
    ["M9",   34.000,   68.525], ["M9",   34.000,   71.725], ["M9",   34.000,   74.925], ["M9",   34.000,   78.125], ["M9",   34.000,   81.325],
    ["M9",   42.000,   68.525], ["M9",   42.000,   71.725], ["M9",   42.000,   74.925], ["M9",   42.000,   78.125], ["M9",   42.000,   81.325],
    ["M9",   34.000,  111.725], ["M9",   34.000,  114.925], ["M9",   34.000,  118.125], ["M9",   34.000,  121.325], ["M9",   34.000,  124.525],
    ["M9",   42.000,  111.725], ["M9",   42.000,  114.925], ["M9",   42.000,  118.125], ["M9",   42.000,  121.325], ["M9",   42.000,  124.525],
    ["M9",   34.000,  154.925], ["M9",   34.000,  158.125], ["M9",   34.000,  161.325], ["M9",   34.000,  164.525], ["M9",   34.000,  167.725],
    ["M9",   42.000,  154.925], ["M9",   42.000,  158.125], ["M9",   42.000,  161.325], ["M9",   42.000,  164.525], ["M9",   42.000,  167.725],
    ["M9",   34.000,  198.125], ["M9",   34.000,  201.325], ["M9",   34.000,  204.525], ["M9",   34.000,  207.725], ["M9",   34.000,  210.925],
    ["M9",   42.000,  198.125], ["M9",   42.000,  201.325], ["M9",   42.000,  204.525], ["M9",   42.000,  207.725], ["M9",   42.000,  210.925],
    ["M9",   74.000,   25.325], ["M9",   74.000,   28.525], ["M9",   74.000,   31.725], ["M9",   74.000,   34.925], ["M9",   74.000,   38.125],
    ["M9",   82.000,   25.325], ["M9",   82.000,   28.525], ["M9",   82.000,   31.725], ["M9",   82.000,   34.925], ["M9",   82.000,   38.125],
    ["M9",   74.000,   68.525], ["M9",   74.000,   71.725], ["M9",   74.000,   74.925], ["M9",   74.000,   78.125], ["M9",   74.000,   81.325],
    ["M9",   82.000,   68.525], ["M9",   82.000,   71.725], ["M9",   82.000,   74.925], ["M9",   82.000,   78.125], ["M9",   82.000,   81.325],
    ["M9",   74.000,  111.725], ["M9",   74.000,  114.925], ["M9",   74.000,  118.125], ["M9",   74.000,  121.325], ["M9",   74.000,  124.525],
    ["M9",   82.000,  111.725], ["M9",   82.000,  114.925], ["M9",   82.000,  118.125], ["M9",   82.000,  121.325], ["M9",   82.000,  124.525],
    ["M9",   74.000,  154.925], ["M9",   74.000,  158.125], ["M9",   74.000,  161.325], ["M9",   74.000,  164.525], ["M9",   74.000,  167.725],
    ["M9",   82.000,  154.925], ["M9",   82.000,  158.125], ["M9",   82.000,  161.325], ["M9",   82.000,  164.525], ["M9",   82.000,  167.725],
    ["M9",   74.000,  198.125], ["M9",   74.000,  201.325], ["M9",   74.000,  204.525], ["M9",   74.000,  207.725], ["M9",   74.000,  210.925],
    ["M9",   82.000,  198.125], ["M9",   82.000,  201.325], ["M9",   82.000,  204.525], ["M9",   82.000,  207.725], ["M9",   82.000,  210.925],
    ["M9",  122.000,   25.325], ["M9",  122.000,   28.525], ["M9",  122.000,   31.725], ["M9",  122.000,   34.925], ["M9",  122.000,   38.125],
    ["M9",  122.000,   68.525], ["M9",  122.000,   71.725], ["M9",  122.000,   74.925], ["M9",  122.000,   78.125], ["M9",  122.000,   81.325],
    ["M9",  122.000,  111.725], ["M9",  122.000,  114.925], ["M9",  122.000,  118.125], ["M9",  122.000,  121.325], ["M9",  122.000,  124.525],
    ["M9",  122.000,  154.925], ["M9",  122.000,  158.125], ["M9",  122.000,  161.325], ["M9",  122.000,  164.525], ["M9",  122.000,  167.725],
    ["M9",  122.000,  198.125], ["M9",  122.000,  201.325], ["M9",  122.000,  204.525], ["M9",  122.000,  207.725], ["M9",  122.000,  210.925],
    ["M9",  162.000,   25.325], ["M9",  162.000,   28.525], ["M9",  162.000,   31.725], ["M9",  162.000,   34.925], ["M9",  162.000,   38.125],
    ["M9",  170.000,   25.325], ["M9",  170.000,   28.525], ["M9",  170.000,   31.725], ["M9",  170.000,   34.925], ["M9",  170.000,   38.125],
    ["M9",  162.000,   68.525], ["M9",  162.000,   71.725], ["M9",  162.000,   74.925], ["M9",  162.000,   78.125], ["M9",  162.000,   81.325],
    ["M9",  170.000,   68.525], ["M9",  170.000,   71.725], ["M9",  170.000,   74.925], ["M9",  170.000,   78.125], ["M9",  170.000,   81.325],
    ["M9",  162.000,  111.725], ["M9",  162.000,  114.925], ["M9",  162.000,  118.125], ["M9",  162.000,  121.325], ["M9",  162.000,  124.525],
    ["M9",  170.000,  111.725], ["M9",  170.000,  114.925], ["M9",  170.000,  118.125], ["M9",  170.000,  121.325], ["M9",  170.000,  124.525],
    ["M9",  162.000,  154.925], ["M9",  162.000,  158.125], ["M9",  162.000,  161.325], ["M9",  162.000,  164.525], ["M9",  162.000,  167.725],
    ["M9",  170.000,  154.925], ["M9",  170.000,  158.125], ["M9",  170.000,  161.325], ["M9",  170.000,  164.525], ["M9",  170.000,  167.725],
    ["M9",  162.000,  198.125], ["M9",  162.000,  201.325], ["M9",  162.000,  204.525], ["M9",  162.000,  207.725], ["M9",  162.000,  210.925],
    ["M9",  170.000,  198.125], ["M9",  170.000,  201.325], ["M9",  170.000,  204.525], ["M9",  170.000,  207.725], ["M9",  170.000,  210.925],
    ["M9",  202.000,   25.325], ["M9",  202.000,   28.525], ["M9",  202.000,   31.725], ["M9",  202.000,   34.925], ["M9",  202.000,   38.125],
    ["M9",  210.000,   25.325], ["M9",  210.000,   28.525], ["M9",  210.000,   31.725], ["M9",  210.000,   34.925], ["M9",  210.000,   38.125],
    ["M9",  202.000,   68.525], ["M9",  202.000,   71.725], ["M9",  202.000,   74.925], ["M9",  202.000,   78.125], ["M9",  202.000,   81.325],
    ["M9",  210.000,   68.525], ["M9",  210.000,   71.725], ["M9",  210.000,   74.925], ["M9",  210.000,   78.125], ["M9",  210.000,   81.325],
    ["M9",  202.000,  111.725], ["M9",  202.000,  114.925], ["M9",  202.000,  118.125], ["M9",  202.000,  121.325], ["M9",  202.000,  124.525],
    ["M9",  210.000,  111.725], ["M9",  210.000,  114.925], ["M9",  210.000,  118.125], ["M9",  210.000,  121.325], ["M9",  210.000,  124.525],
    ["M9",  202.000,  154.925], ["M9",  202.000,  158.125], ["M9",  202.000,  161.325], ["M9",  202.000,  164.525], ["M9",  202.000,  167.725],
    ["M9",  210.000,  154.925], ["M9",  210.000,  158.125], ["M9",  210.000,  161.325], ["M9",  210.000,  164.525], ["M9",  210.000,  167.725],
    ["M9",  202.000,  198.125], ["M9",  202.000,  201.325], ["M9",  202.000,  204.525], ["M9",  202.000,  207.725], ["M9",  202.000,  210.925],
    ["M9",  210.000,  198.125], ["M9",  210.000,  201.325], ["M9",  210.000,  204.525], ["M9",  210.000,  207.725], ["M9",  210.000,  210.925],
    ["M9",  250.000,   25.325], ["M9",  250.000,   28.525], ["M9",  250.000,   31.725], ["M9",  250.000,   34.925], ["M9",  250.000,   38.125],
    ["M9",  258.000,   25.325], ["M9",  258.000,   28.525], ["M9",  258.000,   31.725], ["M9",  258.000,   34.925], ["M9",  258.000,   38.125],
    ["M9",  250.000,   68.525], ["M9",  250.000,   71.725], ["M9",  250.000,   74.925], ["M9",  250.000,   78.125], ["M9",  250.000,   81.325],
    ["M9",  258.000,   68.525], ["M9",  258.000,   71.725], ["M9",  258.000,   74.925], ["M9",  258.000,   78.125], ["M9",  258.000,   81.325],
    ["M9",  250.000,  111.725], ["M9",  250.000,  114.925], ["M9",  250.000,  118.125], ["M9",  250.000,  121.325], ["M9",  250.000,  124.525],
    ["M9",  258.000,  111.725], ["M9",  258.000,  114.925], ["M9",  258.000,  118.125], ["M9",  258.000,  121.325], ["M9",  258.000,  124.525],
    ["M9",  250.000,  154.925], ["M9",  250.000,  158.125], ["M9",  250.000,  161.325], ["M9",  250.000,  164.525], ["M9",  250.000,  167.725],
    ["M9",  258.000,  154.925], ["M9",  258.000,  158.125], ["M9",  258.000,  161.325], ["M9",  258.000,  164.525], ["M9",  258.000,  167.725],
    ["M9",  250.000,  198.125], ["M9",  250.000,  201.325], ["M9",  250.000,  204.525], ["M9",  250.000,  207.725], ["M9",  250.000,  210.925],
    ["M9",  258.000,  198.125], ["M9",  258.000,  201.325], ["M9",  258.000,  204.525], ["M9",  258.000,  207.725], ["M9",  258.000,  210.925],
    ["M9",  290.000,   25.325], ["M9",  290.000,   28.525], ["M9",  290.000,   31.725], ["M9",  290.000,   34.925], ["M9",  290.000,   38.125],
    ["M9",  298.000,   25.325], ["M9",  298.000,   28.525], ["M9",  298.000,   31.725], ["M9",  298.000,   34.925], ["M9",  298.000,   38.125],
    ["M9",  290.000,   68.525], ["M9",  290.000,   71.725], ["M9",  290.000,   74.925], ["M9",  290.000,   78.125], ["M9",  290.000,   81.325],
    ["M9",  298.000,   68.525], ["M9",  298.000,   71.725], ["M9",  298.000,   74.925], ["M9",  298.000,   78.125], ["M9",  298.000,   81.325],
    ["M9",  290.000,  111.725], ["M9",  290.000,  114.925], ["M9",  290.000,  118.125], ["M9",  290.000,  121.325], ["M9",  290.000,  124.525],
    ["M9",  298.000,  111.725], ["M9",  298.000,  114.925], ["M9",  298.000,  118.125], ["M9",  298.000,  121.325], ["M9",  298.000,  124.525],
    ["M9",  290.000,  154.925], ["M9",  290.000,  158.125], ["M9",  290.000,  161.325], ["M9",  290.000,  164.525], ["M9",  290.000,  167.725],
    ["M9",  298.000,  154.925], ["M9",  298.000,  158.125], ["M9",  298.000,  161.325], ["M9",  298.000,  164.525], ["M9",  298.000,  167.725],
    ["M9",  290.000,  198.125], ["M9",  290.000,  201.325], ["M9",  290.000,  204.525], ["M9",  290.000,  207.725], ["M9",  290.000,  210.925],
    ["M9",  298.000,  198.125], ["M9",  298.000,  201.325], ["M9",  298.000,  204.525], ["M9",  298.000,  207.725], ["M9",  298.000,  210.925],
    ["M9",  338.000,   25.325], ["M9",  338.000,   28.525], ["M9",  338.000,   31.725], ["M9",  338.000,   34.925], ["M9",  338.000,   38.125],
    ["M9",  338.000,   68.525], ["M9",  338.000,   71.725], ["M9",  338.000,   74.925], ["M9",  338.000,   78.125], ["M9",  338.000,   81.325],
    ["M9",  338.000,  111.725], ["M9",  338.000,  114.925], ["M9",  338.000,  118.125], ["M9",  338.000,  121.325], ["M9",  338.000,  124.525],
    ["M9",  338.000,  154.925], ["M9",  338.000,  158.125], ["M9",  338.000,  161.325], ["M9",  338.000,  164.525], ["M9",  338.000,  167.725],
    ["M9",  338.000,  198.125], ["M9",  338.000,  201.325], ["M9",  338.000,  204.525], ["M9",  338.000,  207.725], ["M9",  338.000,  210.925],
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
