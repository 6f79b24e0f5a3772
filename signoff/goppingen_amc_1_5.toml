# Release 1.5: the saturating packet error counters, a metal-only change on release 1.4's layout
#
# make signoff builds release 1.4 to GDS, checks its final DEF against release 1.4's, applies
# release_1_5/counters.eco in build/r15/flow and synthesizes the patched RTL alone in
# build/r15/ref. The equivalence checks judge the change's netlist against that RTL.
include = "signoff/goppingen_amc.limits.toml"
design = "release_1_5/design.json"

[vars]
results = "build/r15/flow/results"
lib = "build/r15/flow/lib"
start = "build/flow/results/final.def"

[files]
synth = "build/r15/ref/results/1_synth.v"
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
files = ["build/r15/src/tb/goppingen_amc_tb.sv"]
plusargs = ["+test=counters +cases=build/r15/src/tests/cases"]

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

# Release 1.4's clock and timing bars hold: 666 ps, setup at SS and hold at FF at or above zero
[[goal]]
figure = "period_ns"
max = 0.666

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# A metal-only change takes spares that release 1.4 placed, and adds, removes, resizes and moves
# no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[frozen]
start = "$start"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 1.5 rewires spare cells of release 1.4's routed layout in the metal layers alone, so every cell, tap and filler, every pin and the outline stay as release 1.4 has them"
