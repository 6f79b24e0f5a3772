# Metal-only trial on the spare cells of the eight-lane derivative (make spare-trial BLOCK=goppingen_amc8)
#
# Run with --only frozen, routing or slack. The trial's change list (runs/spare_trial_amc8.rst)
# alters the logic on purpose, so the checks that compare the function with the RTL are not
# meant for it. The netlist, macros and modes are those of signoff/goppingen_amc8.toml, the
# layout is the trial's build and the frozen start is the final DEF of the derivative's build
# that the trial started from.
include = "signoff/goppingen_amc8.limits.toml"
design = "designs/goppingen_amc8.json"

[vars]
results = "build/spare-trial-amc8/results"
lib = "build/spare-trial-amc8/lib"
start = "build/amc8/results/final.def"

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

[frozen]
start = "$start"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change rewires spare cells that the start already placed, so every cell, tap and filler, every pin and the outline stay as they were"
