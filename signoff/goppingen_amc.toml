include = "signoff/goppingen_amc.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results"
lib = "build/flow/lib"

[files]
synth = "$results/1_synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

# Macros, timed by run-time Liberty copies without power groups, with slow and fast views
# scaled from the typical one by the kit's corner ratios (flow/corner_ratios.py)
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib = { typical = "$lib/fakeregfile_128x64.lib", slow = "$lib/fakeregfile_128x64_slow.lib", fast = "$lib/fakeregfile_128x64_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
lib = { typical = "$lib/fakeram_256x64.lib", slow = "$lib/fakeram_256x64_slow.lib", fast = "$lib/fakeram_256x64_fast.lib" }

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

# Releases 1.3 to 1.7 are the 1.50 GHz speed grade, 666 ps. The locked limits keep 709 ps as the
# longest period, which release 1.8 is timed at (constraints/goppingen_amc_func.sdc, design.json)
# since the macros' corner views leave the 666 ps grade open (signoff/pending).
[[goal]]
figure = "period_ns"
max = 0.666

# Release 1.4 is release 1.3 with spare cells. The spares must cost no timing: setup at SS in
# the functional mode and hold at FF in both modes stay at or above zero, with the
# specification's uncertainty and derates (the limits file) and the flow's own margins.
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# Release 1.6 takes release 1.5's function into the RTL and lays it out anew. Its clock tree must
# keep the skew at SS within 25 ps, the power at the workload within release 1.5's 92.99 mW and
# the cell area within release 1.5's 13,504 um2.
[[goal]]
figure = "clock_skew_ns"
max = 0.025

[[goal]]
figure = "power_mw"
max = 92.99

[[goal]]
figure = "cell_area_um2"
max = 13504

# The abstract keeps release 1.1's pins and outline. The start, which also places the flow's
# pins, holds only the outline, rows, macros and pins of release 1.1's final DEF, written by
# scripts/pins_def.py.
[frozen]
start = "flow/release_1_1_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "releases 1.2, 1.3, 1.4 and 1.6 are laid out anew behind release 1.1's abstract, which release 1.5 kept"
