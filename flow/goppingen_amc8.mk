# Goppingen-AMC eight-lane derivative settings

DESIGN_TOP = goppingen_amc8
DESIGN_PARAMETERS =
DESIGN_JSON = designs/goppingen_amc8.json
SIGNOFF_CONFIG = signoff/goppingen_amc8.toml
BUILD_NAME = amc8
CHECKS_NAME = checks-amc8
CORE_INSTANCE = u_core

# Outline fixed before the first judged layout, in um (lower left and upper right corners)
DIE_AREA = 0 0 186.408 117.450
CORE_AREA = 1.080 1.080 185.328 116.370

# Register files laid along the north and south edges, pins facing the central band, since
# upright ones leave the band too low for the template RAMs (doc/plan.rst)
LANE_FILES = row

# Template RAMs either side of the sequencer, this far along the core and this far apart
SEQUENCER_X = 0.55
SEQUENCER_CHANNEL = 30.0

# Pins on the base block's sides in its order, placed anew on this outline
PIN_FILE =
PIN_ORDER = flow/release_1_1_pins.def

# Registers that may get their own clock leaves (flow/own_leaf.tcl)
OWN_LEAF_REGISTERS = u_core.u_sequencer.snap_c4* u_core.u_sequencer.snap_power* u_core.u_sequencer.snap_symbols*
