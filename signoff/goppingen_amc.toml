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

# Release 1.2 recovers the shift hold buffers. Both goals are release 1.1's figures less half of
# the saving that runs/scan_estimate.rst estimates (224 um2 and 0.49 mW): 13,447.8 - 112 um2
# and 87.58 - 0.25 mW.
[[goal]]
figure = "cell_area_um2"
max = 13335.8

[[goal]]
figure = "power_mw"
max = 87.33

# The abstract keeps release 1.1's pins and outline. The start, which also places the flow's
# pins, holds only the outline, rows, macros and pins of release 1.1's final DEF, written by
# scripts/pins_def.py.
[frozen]
start = "flow/release_1_1_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is laid out anew behind release 1.1's abstract"
