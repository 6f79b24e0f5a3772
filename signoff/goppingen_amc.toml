include = "signoff/goppingen_amc.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results"
lib = "build/flow/lib"

[files]
synth = "$results/1_synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

# Macros, timed by run-time Liberty copies without power groups
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib = "$lib/fakeregfile_128x64.lib"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
lib = "$lib/fakeram_256x64.lib"

# The counters run takes 520 dwells to carry the dwell count past bit 9. It runs for the
# coverage and mutant checks only, since gate-level simulation repeats every bench run eight times.
[[extra_bench]]
top = "goppingen_amc_tb"
files = ["tb/goppingen_amc_tb.sv"]
plusargs = ["+test=counters"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/goppingen_amc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/goppingen_amc_shift.sdc"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan; scan_out is tied low in the RTL"

# Power
[power]
mode = "func"
