# Goppingen-AMC block settings

DESIGN_TOP = goppingen_amc
DESIGN_PARAMETERS = LANES=16
DESIGN_JSON = design.json
CORE_INSTANCE =
SIGNOFF_CONFIG = signoff/goppingen_amc.toml
BUILD_NAME = flow
CHECKS_NAME = checks
HANDOFF_NAME = handoff

# Spare cell trial (make spare-trial): the record holding its change list, and its build folder
SPARE_TRIAL_RECORD = runs/spare_trial.rst
ECO_BUILD_NAME = spare-trial

# Outline fixed at RTL freeze, in um (lower left and upper right corners)
# The core is 3,978 sites by 498 rows; doc/plan.rst derives it from the first synthesis.
DIE_AREA = 0 0 216.972 136.620
CORE_AREA = 1.08 1.08 215.892 135.540


# Template RAMs either side of the sequencer, this far along the core and this far apart, and
# the sequencer left unfenced
SEQUENCER_X = 0.55
SEQUENCER_CHANNEL = 30.0
SEQUENCER_FENCE_DENSITY =

# The scan swap leaves the scan flops out of the lane fences, as in release 1.6's layout
FENCE_SCAN_FLOPS = 0

# Signal pins as release 1.1's final DEF placed them (scripts/pins_def.py wrote the file)
PIN_FILE = flow/release_1_1_pins.def

# Registers that may get their own clock leaves (flow/own_leaf.tcl)
OWN_LEAF_REGISTERS = u_sequencer.snap_c4* u_sequencer.snap_power* u_sequencer.snap_symbols*

# Spare groups that stand in a lane fence are pushed out of it, as in release 1.6
SPARE_JOIN_FENCES = 0
