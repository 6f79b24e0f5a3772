include = "signoff/goppingen_amc8.limits.toml"
design = "designs/goppingen_amc8.json"

[vars]
results = "build/amc8/results"
lib = "build/amc8/lib"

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
# coverage and mutant checks only, as in the base block.
[[extra_bench]]
top = "goppingen_amc_tb"
files = ["tb/goppingen_amc8_tb.sv"]
plusargs = ["+test=counters +cases=tests/cases8"]

# Modes, with the base block's constraints, which name ports alone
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

# The derivative keeps the base block's 666 ps grade as a goal, open from release 1.8 on as for
# the base block, with setup at SS in the functional mode and hold at FF in both modes at or
# above zero and the base block's skew bound.
[[goal]]
figure = "period_ns"
max = 0.666

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "clock_skew_ns"
max = 0.025

# Outline derived from the first synthesis (doc/plan.rst, eight-lane derivative):
# 186.408 x 117.450 um die
[[goal]]
figure = "die_area_um2"
min = 21893.0
max = 21894.0
