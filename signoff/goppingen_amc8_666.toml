# The eight-lane derivative's layout timed at the 666 ps grade (1.50 GHz) of releases 1.3 to 1.7
#
# Run with --only slack or timing. The layout, netlist, macros and modes are those of
# signoff/goppingen_amc8.toml, with the functional period set by the mode's PERIOD.
include = "signoff/goppingen_amc8.limits.toml"
design = "designs/goppingen_amc8.json"

[vars]
results = "build/amc8/results"
lib = "build/amc8/lib"

[files]
synth = "$results/1_synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib = { typical = "$lib/fakeregfile_128x64.lib", slow = "$lib/fakeregfile_128x64_slow.lib", fast = "$lib/fakeregfile_128x64_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
lib = { typical = "$lib/fakeram_256x64.lib", slow = "$lib/fakeram_256x64_slow.lib", fast = "$lib/fakeram_256x64_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/goppingen_amc_func.sdc"]
vars = { PERIOD = "666" }

[[mode]]
name = "shift"
sdc = ["constraints/goppingen_amc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan; scan_out is tied low in the RTL"

[power]
mode = "func"
