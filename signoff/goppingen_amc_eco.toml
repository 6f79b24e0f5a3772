# Release 1.1: the sweep state ECO on the routed release 1.0 layout
include = "signoff/goppingen_amc.limits.toml"
design = "eco/design.json"

[vars]
results = "build/eco/flow/results"
lib = "build/flow/lib"

[files]
synth = "build/eco/ref/results/1_synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

# The release layout stays as it was: the change only adds cells in free sites and routes the
# nets that it touched
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on the routed release 1.0 database, whose ports, pins, outline and placed cells it keeps"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Twice the estimates of eco/README.rst: 130 cells and 160 nets
[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "nets_rerouted"
max = 320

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
files = ["build/eco/src/tb/goppingen_amc_tb.sv"]
plusargs = ["+test=counters +cases=build/eco/src/tests/cases"]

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
reason = "scan flops are swapped in and chained after the floorplan, and the ECO's new flops are stitched into the nearest chains; scan_out is tied low in the RTL"

# Power
[power]
mode = "func"
