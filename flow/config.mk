# Goppingen-AMC flow settings of both blocks

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
THREADS = 8

# Libraries, slow corner
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_TAGS = LVT SLVT
CELL_LIBS = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# RVT buffers only as the drivers that the constraints name
DRIVER_LIBS = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
FAST_CELL_LIBS = $(subst _SS_,_FF_,$(CELL_LIBS) $(DRIVER_LIBS))
MACROS = fakeregfile_128x64 fakeram_256x64
PLATFORM_MACRO_LIBS = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# Synthesis
# Flops stay LVT and map to DFFHQN, whose scan twin is SDFH.
SYNTH_EFFORT = medium
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* CKINVDC* \
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL *_ASAP7_75t_R
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF*

# Floorplan
MACRO_HALO = 2.0
FENCE_DENSITY = 0.70
TAP_CELL = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25
IO_LAYER_H = M4
IO_LAYER_V = M5
# Scan
SCAN_CHAINS = 32
SCAN_CHAIN_MAX = 500

# Placement, at the slow corner alone
PLACE_DENSITY = 0.62

# Spare cell groups for metal-only changes, one at each point of a grid over the core, placed
# after timing repair and fixed there (doc/plan.rst derives the mix, pitch and clearance)
SPARE_PITCH = 15.0
SPARE_CLEARANCE = 3.0
SPARE_TIES = TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L
SPARE_GROUP = INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx4_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L \
  NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L \
  OAI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# Clock tree, with the fast corner for hold
# Macro clock pins leave the tree builder and hang on the register tree after it.
MACRO_CLOCK_PINS = clk rclk wclk
MIN_CLOCK_LAYER = M4
CLOCK_WIRE_LAYER = M5
CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
# Buffers up to BUFx8 below the root: with BUFx12f and BUFx16f as well, the tree took 3.9 mW
# more at the workload and left a wider spread (runs/release_1_6.rst)
CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# Each macro's clock buffer may move up to this many levels of the register tree above the
# nearest leaf, keeping this much setup slack at its inputs above SETUP_MARGIN (flow/macro_clock.tcl).
# No reserve: the macros' fast-view hold and their slow-view clock-to-output both call for
# the earliest clock that the inputs' setup allows.
MACRO_CLOCK_LEVELS = 6
MACRO_CLOCK_SETUP_RESERVE = 0
# and at most this clock slew on the loads of the net it taps, at the slow corner on the
# placement's estimates, in ps: the own check allows 60 ps at TT, and a clock gate read at
# 75.6 ps here ended at 61.9 ps at TT
MACRO_CLOCK_SLEW_LIMIT = 65
# Registers that capture one gate from registers below a clock gate may get clock leaves of
# their own, up to this many levels above the leaf that the tree builder gave them, with this
# much hold slack above HOLD_MARGIN as the goal, this much setup slack above SETUP_MARGIN as a
# bound and their clock at most this many ps ahead of the old leaf's (flow/own_leaf.tcl)
OWN_LEAF_LEVELS = 3
OWN_LEAF_HOLD_RESERVE = 5
OWN_LEAF_SETUP_RESERVE = 20
OWN_LEAF_ADVANCE = 8
# Clock gates that drive registers directly and clock them more than this many ps ahead of the
# median register step down these sizes, strongest first (flow/gate_trim.tcl)
CLOCK_GATE_TRIM = 5
CLOCK_GATE_SIZES = ICGx8DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx4DC_ASAP7_75t_L \
  ICGx2p67DC_ASAP7_75t_L
# The hold repair may use the kit's hold buffers, which give about 2.8 times the delay of a
# BUFx2 at FF: the macros' fast views ask 122 ps of hold at their inputs
HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
CLOCK_CLUSTER_SIZE = 24
CLOCK_CLUSTER_DIAMETER = 40
SETUP_MARGIN = 10
HOLD_MARGIN = 5
# The ECO stage repairs hold on the extracted wires to the flow's margin plus the largest
# amount by which the flow's extraction read hold above sign-off's (2.2 ps, runs/hold_correlation.rst)
ECO_HOLD_MARGIN = 7.5
ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_L
# Macro inputs are repaired to a margin of their own: after their buffers were placed and routed,
# the sign-off read the register files' mask pins up to 10 ps below this stage
ECO_HOLD_MACRO_MARGIN = 17.5
# Endpoints up to this many ps above the margin are listed too, for the setup repair's changes
# and the macro inputs' margin
ECO_HOLD_LIST_EXTRA = 20
# Every pin of the endpoint's net that enters the same cell gets an ECO hold buffer too, up to
# this many pins
ECO_HOLD_SIBLINGS = 16
# An endpoint short of the margin by more than this many ps takes a hold cell instead (36 ps at
# FF, 66 ps at SS on a short wire), where it has this much setup slack above SETUP_MARGIN: on
# the long wires to the register files' read addresses the hold cell took up to 165 ps at SS
ECO_HOLD_LONG_FROM = 8
ECO_HOLD_LONG_SETUP = 150
ECO_HOLD_LONG_BUFFER = HB4xp67_ASAP7_75t_L
# A second pass times the routed changes and pads the endpoints still short, those of paths from
# input ports to this much above the margin
ECO_HOLD_SECOND_PASS = 1
ECO_HOLD_PORT_EXTRA = 9

# Routing
ROUTING_ADJUSTMENT = 0.25
FILL_CELLS = $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# GDS, where the register files and template RAMs have no drawing
GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY = fake.*
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
