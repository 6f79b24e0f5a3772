# Goppingen-AMC eight-lane derivative settings

DESIGN_TOP = goppingen_amc8
DESIGN_PARAMETERS =
DESIGN_JSON = designs/goppingen_amc8.json
SIGNOFF_CONFIG = signoff/goppingen_amc8.toml
BUILD_NAME = amc8
CHECKS_NAME = checks-amc8
HANDOFF_NAME = handoff-amc8
CORE_INSTANCE = u_core

# Spare cell trial (make spare-trial): the record holding its change list, and its build folder
SPARE_TRIAL_RECORD = runs/spare_trial_amc8.rst
ECO_BUILD_NAME = spare-trial-amc8

# Outline fixed before the first judged layout, in um (lower left and upper right corners)
DIE_AREA = 0 0 186.408 117.450
CORE_AREA = 1.080 1.080 185.328 116.370

# Template RAMs in the columns between the lane tiles' files and fences, west RAM 48.98 to
# 65.70 um and east RAM 140.99 to 157.71 um. The sequencer is left unfenced: fenced between
# them, it put the register spread at SS to 41 ps (runs/release_1_7.rst).
SEQUENCER_X = 0.5551
SEQUENCER_CHANNEL = 75.3
SEQUENCER_FENCE_DENSITY =

# Tree buffers up to BUFx12f below the root: with the base block's BUFx8 at most, a BUFx4 near
# the root left the register spread at SS at 26.5 ps (runs/release_1_7.rst)
CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Lane fences keep their flops through the scan swap
FENCE_SCAN_FLOPS = 1

# Pins on the base block's sides in its order, placed anew on this outline
PIN_FILE =
PIN_ORDER = flow/release_1_1_pins.def

# Registers that may get their own clock leaves (flow/own_leaf.tcl)
OWN_LEAF_REGISTERS = u_core.u_sequencer.snap_c4* u_core.u_sequencer.snap_power* u_core.u_sequencer.snap_symbols*

# Hold buffers at most release 1.6's share, 406 in 15,802 flops, of the 12,208 flops, and the
# shift mode's at the same share of release 1.3's 300
HOLD_BUFFER_MAX = 313
SHIFT_HOLD_MAX = 231

# Spare groups that stand in a fence, such as the sequencer's, join it
SPARE_JOIN_FENCES = 1
