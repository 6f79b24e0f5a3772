# Goppingen-AMC build

# The block is chosen by BLOCK, whose settings are flow/$(BLOCK).mk
BLOCK ?= goppingen_amc
include flow/config.mk
include flow/$(BLOCK).mk
include tools/tools.mk

BUILD ?= build/$(BUILD_NAME)
RESULTS = $(BUILD)/results
REPORTS = $(BUILD)/reports
LOGS = $(BUILD)/logs
STAMPS = $(BUILD)/stamps
SDC_FILE ?= constraints/goppingen_amc_func.sdc
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
MACRO_LIBS = $(foreach m,$(MACROS),$(BUILD)/lib/$(m).lib)
MACRO_SLOW_LIBS = $(foreach m,$(MACROS),$(BUILD)/lib/$(m)_slow.lib)
MACRO_FAST_LIBS = $(foreach m,$(MACROS),$(BUILD)/lib/$(m)_fast.lib)
MACRO_VIEWS = $(MACRO_LIBS) $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS)
CORNER_RATIOS = $(BUILD)/lib/corner_ratios.txt
STAMP = flow/stamp.sh

export DESIGN_TOP DESIGN_PARAMETERS DESIGN_FILES PLATFORM_DIR THREADS SDC_FILE
export TECH_LEF SC_LEFS MACRO_LEFS DONT_USE_CELLS SYNTH_DONT_USE_CELLS SYNTH_EFFORT
export DIE_AREA CORE_AREA MACRO_HALO FENCE_DENSITY SEQUENCER_X SEQUENCER_CHANNEL
export TAP_CELL TAP_DISTANCE IO_LAYER_H IO_LAYER_V PIN_FILE PIN_ORDER SCAN_CHAINS SCAN_CHAIN_MAX
export CORE_INSTANCE FENCE_SCAN_FLOPS SEQUENCER_FENCE_DENSITY SPARE_JOIN_FENCES
export PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER SPARE_PITCH SPARE_CLEARANCE SPARE_TIES SPARE_GROUP
export MACRO_CLOCK_PINS MACRO_CLOCK_BUFFER MIN_CLOCK_LAYER CLOCK_WIRE_LAYER CLOCK_ROOT_BUFFER CLOCK_BUFFERS
export MACRO_CLOCK_LEVELS MACRO_CLOCK_SETUP_RESERVE MACRO_CLOCK_SLEW_LIMIT
export OWN_LEAF_REGISTERS OWN_LEAF_LEVELS OWN_LEAF_HOLD_RESERVE OWN_LEAF_SETUP_RESERVE OWN_LEAF_ADVANCE
export CLOCK_GATE_TRIM CLOCK_GATE_SIZES HOLD_CELLS
export CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER SETUP_MARGIN HOLD_MARGIN ECO_HOLD_MARGIN ECO_HOLD_MACRO_MARGIN ECO_HOLD_LIST_EXTRA ECO_HOLD_BUFFER ECO_HOLD_LONG_FROM ECO_HOLD_LONG_SETUP ECO_HOLD_LONG_BUFFER ECO_HOLD_SECOND_PASS ECO_HOLD_PORT_EXTRA ECO_HOLD_SIBLINGS
export ROUTING_ADJUSTMENT FILL_CELLS
export CORNERS = slow
export FLOW_DIR = $(CURDIR)/flow
export RESULTS_DIR = $(CURDIR)/$(RESULTS)
export REPORTS_DIR = $(CURDIR)/$(REPORTS)
export SYNTH_DIR = $(CURDIR)/$(BUILD)/synth
export SYNTH_LIBS = $(CELL_LIBS) $(DRIVER_LIBS) $(abspath $(MACRO_SLOW_LIBS))
export SLOW_LIB_FILES = $(SYNTH_LIBS)
export FAST_LIB_FILES = $(FAST_CELL_LIBS) $(abspath $(MACRO_FAST_LIBS))

# Settings that each stage depends on, besides its files
SETTINGS_SYNTH = $(DESIGN_TOP) $(DESIGN_PARAMETERS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE_CELLS) $(SYNTH_LIBS)
SETTINGS_FLOORPLAN = $(DIE_AREA) $(CORE_AREA) $(MACRO_HALO) $(FENCE_DENSITY) \
  $(SEQUENCER_X) $(SEQUENCER_CHANNEL) $(SEQUENCER_FENCE_DENSITY) $(TAP_CELL) $(TAP_DISTANCE) $(IO_LAYER_H) $(IO_LAYER_V) $(SCAN_CHAINS)
SETTINGS_PLACE = $(PLACE_DENSITY) $(SCAN_CHAINS) $(SCAN_CHAIN_MAX) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SETUP_MARGIN) \
  $(SPARE_PITCH) $(SPARE_CLEARANCE) $(SPARE_TIES) $(SPARE_GROUP) $(SPARE_JOIN_FENCES) $(MACRO_HALO)
SETTINGS_CTS = $(MACRO_CLOCK_PINS) $(MACRO_CLOCK_BUFFER) $(MIN_CLOCK_LAYER) $(CLOCK_WIRE_LAYER) $(CLOCK_ROOT_BUFFER) \
  $(CLOCK_BUFFERS) $(CLOCK_CLUSTER_SIZE) $(CLOCK_CLUSTER_DIAMETER) $(SETUP_MARGIN) $(HOLD_MARGIN) \
  $(MACRO_CLOCK_LEVELS) $(MACRO_CLOCK_SETUP_RESERVE) $(MACRO_CLOCK_SLEW_LIMIT) \
  $(OWN_LEAF_REGISTERS) $(OWN_LEAF_LEVELS) $(OWN_LEAF_HOLD_RESERVE) $(OWN_LEAF_SETUP_RESERVE) $(OWN_LEAF_ADVANCE) \
  $(CLOCK_GATE_TRIM) $(CLOCK_GATE_SIZES) $(HOLD_CELLS)
SETTINGS_ROUTE = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTING_ADJUSTMENT) $(FILL_CELLS) \
  $(SETUP_MARGIN) $(HOLD_MARGIN)

# Corners of each layout stage
BEFORE_TREE = CORNERS=slow
AFTER_TREE = CORNERS="slow fast"
COMMON_SCRIPTS = flow/setup.tcl

.DELETE_ON_ERROR:
.PHONY: all libs synth floorplan scan pdn place cts route final eco early signoff run clean FORCE
all: place

libs: $(MACRO_VIEWS)
synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_1_floorplan.odb
scan: $(RESULTS)/2_2_scan.odb
pdn: $(RESULTS)/2_3_pdn.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/final.gds
eco: $(RESULTS)/5_eco.odb

# Macro Liberty copies without power groups, and their slow and fast views scaled by the kit's
# corner ratios
KIT_RATIO_LIBS = $(foreach c,TT SS FF,$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(c)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_$(c)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_LVT_$(c)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(c)_nldm_220122.lib.gz)
$(STAMPS)/ratios.stamp: FORCE
	@$(STAMP) $@ flow/corner_ratios.py $(KIT_RATIO_LIBS) $(TECH_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
$(CORNER_RATIOS): $(STAMPS)/ratios.stamp
	python3 flow/corner_ratios.py $(LIB_DIR) $@ --lef $(TECH_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
$(STAMPS)/libs.stamp: FORCE $(CORNER_RATIOS)
	@$(STAMP) $@ flow/macro_liberty.py $(PLATFORM_MACRO_LIBS) $(CORNER_RATIOS)
$(MACRO_VIEWS) &: $(STAMPS)/libs.stamp
	python3 flow/macro_liberty.py $(BUILD)/lib $(PLATFORM_MACRO_LIBS) --ratios $(CORNER_RATIOS)

# Synthesis
$(STAMPS)/synth.stamp: FORCE $(MACRO_VIEWS)
	@$(STAMP) $@ $(DESIGN_FILES) $(SDC_FILE) $(MACRO_VIEWS) $(SYNTH_SCRIPT) -- $(SYNTH_RUN) $(SETTINGS_SYNTH)
$(RESULTS)/1_synth.v: $(STAMPS)/synth.stamp
	@mkdir -p $(LOGS) $(RESULTS) $(REPORTS)
	$(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	cp $(SYNTH_DIR)/1_synth.v $@
	python3 flow/unit_cells.py $@ $(CORE_INSTANCE) > $(REPORTS)/synth_units.txt
	@$(SYNTH_SUMMARY) $(LOGS)/1_synth.log || true

# Layout stages: each reads the database of the one before
define stage
$(STAMPS)/$(1).stamp: FORCE $(2)
	@$$(STAMP) $$@ $(2) $(SDC_FILE) flow/$(3).tcl $(COMMON_SCRIPTS) $(6) $(PNR_HOOK_FILES) $(MACRO_VIEWS) \
	  -- $$(PNR_TOOL) $(5) $(4)
$(RESULTS)/$(1).odb: $(STAMPS)/$(1).stamp
	@mkdir -p $(LOGS)
	$(5) $$(PNR_RUN) -log $(LOGS)/$(1).log flow/$(3).tcl > /dev/null 2>&1 || (tail -30 $(LOGS)/$(1).log; exit 1)
	@cat $(REPORTS)/$(1)_timing.txt 2>/dev/null || true
endef

$(eval $(call stage,2_1_floorplan,$(RESULTS)/1_synth.v,floorplan,$(SETTINGS_FLOORPLAN),$(BEFORE_TREE),$(PIN_FILE) $(PIN_ORDER)))
$(eval $(call stage,2_2_scan,$(RESULTS)/2_1_floorplan.odb,scan_swap,$(FENCE_SCAN_FLOPS),$(BEFORE_TREE)))
$(eval $(call stage,2_3_pdn,$(RESULTS)/2_2_scan.odb,pdn,,$(BEFORE_TREE)))
$(eval $(call stage,3_place,$(RESULTS)/2_3_pdn.odb,place,$(SETTINGS_PLACE),$(BEFORE_TREE),flow/scan_stitch.tcl flow/spare_cells.tcl flow/report_timing.tcl))
$(eval $(call stage,4_cts,$(RESULTS)/3_place.odb,cts,$(SETTINGS_CTS) $(SCAN_CHAINS) $(SCAN_CHAIN_MAX),$(AFTER_TREE),flow/report_timing.tcl flow/scan_order.tcl flow/macro_clock.tcl flow/own_leaf.tcl flow/gate_trim.tcl))
$(eval $(call stage,5_route,$(RESULTS)/4_cts.odb,route,$(SETTINGS_ROUTE),$(AFTER_TREE),flow/report_timing.tcl))

# Engineering change on the routed design: timing repair on the extracted wires, or the
# edits of ECO_EDITS (make final ECO_EDITS=edits.tcl); the final views come from it
ECO_EDITS ?=
export ECO_EDITS
# Hold endpoints of the routed design, timed with the fast corner alone, and the clock tree
# stage's hold buffers that it finds not needed
$(STAMPS)/5_hold_endpoints.stamp: FORCE $(RESULTS)/5_route.odb
	@$(STAMP) $@ $(RESULTS)/5_route.odb $(SDC_FILE) flow/hold_endpoints.tcl $(COMMON_SCRIPTS) $(MACRO_VIEWS) \
	  -- $(PNR_TOOL) fast $(ECO_HOLD_MARGIN) $(ECO_HOLD_LIST_EXTRA)
$(RESULTS)/5_hold_endpoints.txt $(RESULTS)/5_hold_removals.txt &: $(STAMPS)/5_hold_endpoints.stamp
	@mkdir -p $(LOGS)
	$(PNR_RUN) -log $(LOGS)/5_hold_endpoints.log flow/hold_endpoints.tcl > /dev/null 2>&1 \
	  || (tail -30 $(LOGS)/5_hold_endpoints.log; exit 1)
	@grep '^hold endpoints:' $(LOGS)/5_hold_endpoints.log
$(STAMPS)/5_eco.stamp: $(RESULTS)/5_hold_endpoints.txt $(RESULTS)/5_hold_removals.txt

$(eval $(call stage,5_eco,$(RESULTS)/5_route.odb,eco,$(ECO_EDITS) $(SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_MACRO_MARGIN) $(ECO_HOLD_BUFFER) $(ECO_HOLD_LONG_FROM) $(ECO_HOLD_LONG_SETUP) $(ECO_HOLD_LONG_BUFFER) $(ECO_HOLD_SECOND_PASS) $(ECO_HOLD_PORT_EXTRA) $(ECO_HOLD_SIBLINGS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(FILL_CELLS),$(AFTER_TREE),$(ECO_EDITS) flow/report_timing.tcl $(RESULTS)/5_hold_endpoints.txt $(RESULTS)/5_hold_removals.txt))
$(eval $(call stage,6_final,$(RESULTS)/5_eco.odb,final,,$(AFTER_TREE),flow/report_timing.tcl))

# GDS merge of the final DEF, which the final stage writes, with the cells' drawings
$(RESULTS)/final.gds: $(RESULTS)/6_final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(RESULTS)/final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	  -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	  -rd gds_files="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(LOGS)/final_gds.log 2>&1 \
	  || (tail -20 $(LOGS)/final_gds.log; exit 1)

# Metal-only change on the spare cells of a routed build, in a build folder of its own:
# make metal-eco ECO_CHANGES=list ECO_START=build/flow ECO_BUILD=build/spare-trial
# (flow/metal_eco.tcl gives the change list's format). The start's database is copied in
# as 6_start.odb, and the change writes its own 6_final views and final.gds. Both folders
# default to the block's own (its flow build, and ECO_BUILD_NAME of its settings).
ECO_START ?= build/$(BUILD_NAME)
ECO_BUILD ?= build/$(ECO_BUILD_NAME)
ECO_CHANGES ?=
ECO_DIR = $(abspath $(ECO_BUILD))
ECO_SLOW_LIBS = $(foreach m,$(MACROS),$(ECO_DIR)/lib/$(m)_slow.lib)
ECO_FAST_LIBS = $(foreach m,$(MACROS),$(ECO_DIR)/lib/$(m)_fast.lib)
ECO_LIBS = $(foreach m,$(MACROS),$(ECO_DIR)/lib/$(m).lib) $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS)
ifneq ($(filter metal-eco spare-trial,$(MAKECMDGOALS)),)
ifneq ($(filter $(ECO_DIR),$(abspath $(ECO_START) $(BUILD))),)
$(error ECO_BUILD must be a folder of its own, apart from ECO_START and BUILD)
endif
endif
.PHONY: metal-eco spare-trial
metal-eco: $(ECO_DIR)/results/final.gds $(ECO_DIR)/reports/scan_chains.txt

$(ECO_DIR)/results/6_start.odb: $(ECO_START)/results/6_final.odb
	@mkdir -p $(@D)
	cp -p $< $@
$(ECO_DIR)/results/1_synth.v $(ECO_DIR)/results/spare_cells.txt: $(ECO_DIR)/results/%: $(ECO_START)/results/%
	@mkdir -p $(@D)
	cp -p $< $@
$(ECO_LIBS): $(ECO_DIR)/lib/%: $(ECO_START)/lib/%
	@mkdir -p $(@D)
	cp -p $< $@

# The change is made again when the content of its inputs changes, as for the flow's stages
$(ECO_DIR)/stamps/metal_eco.stamp: FORCE $(ECO_DIR)/results/6_start.odb $(ECO_DIR)/results/1_synth.v \
  $(ECO_DIR)/results/spare_cells.txt $(ECO_LIBS)
	@test -n "$(ECO_CHANGES)" || (echo "metal-eco: give the change list as ECO_CHANGES"; exit 1)
	@$(STAMP) $@ $(ECO_CHANGES) flow/metal_eco.tcl $(COMMON_SCRIPTS) flow/report_timing.tcl $(PNR_HOOK_FILES) \
	  $(ECO_DIR)/results/6_start.odb $(ECO_DIR)/results/1_synth.v $(ECO_DIR)/results/spare_cells.txt $(ECO_LIBS) \
	  -- $(PNR_TOOL) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER)
$(ECO_DIR)/results/6_final.odb: $(ECO_DIR)/stamps/metal_eco.stamp
	@mkdir -p $(ECO_DIR)/logs
	ECO_CHANGES=$(abspath $(ECO_CHANGES)) RESULTS_DIR=$(ECO_DIR)/results REPORTS_DIR=$(ECO_DIR)/reports \
	  SLOW_LIB_FILES="$(CELL_LIBS) $(DRIVER_LIBS) $(ECO_SLOW_LIBS)" FAST_LIB_FILES="$(FAST_CELL_LIBS) $(ECO_FAST_LIBS)" \
	  $(AFTER_TREE) $(PNR_RUN) -log $(ECO_DIR)/logs/metal_eco.log flow/metal_eco.tcl > /dev/null 2>&1 \
	  || (tail -30 $(ECO_DIR)/logs/metal_eco.log; exit 1)
	@cat $(ECO_DIR)/reports/metal_eco.txt

# The change keeps the start's scan chains
$(ECO_DIR)/reports/scan_chains.txt: $(ECO_START)/reports/scan_chains.txt
	@mkdir -p $(@D)
	cp -p $< $@

$(ECO_DIR)/results/final.gds: $(ECO_DIR)/results/6_final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_DIR)/results/final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	  -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	  -rd gds_files="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO_DIR)/logs/final_gds.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/logs/final_gds.log; exit 1)

# The block's spare trial, whose change list is the literal block named spare-trial-changes in
# its record (SPARE_TRIAL_RECORD: runs/spare_trial.rst for the base block). The list is copied
# out only when it differs, so an unchanged record leaves the trial's results as they are.
SPARE_TRIAL_CHANGES = $(ECO_DIR)/spare_trial_changes.txt
spare-trial:
	@mkdir -p $(ECO_DIR)
	awk '/:name: spare-trial-changes/ {block = 1; next} block && /^[^ ]/ {exit} block {sub(/^   /, ""); print}' \
	  $(SPARE_TRIAL_RECORD) > $(SPARE_TRIAL_CHANGES).new
	@grep -q '[^[:space:]]' $(SPARE_TRIAL_CHANGES).new || (echo "spare-trial: no change list in $(SPARE_TRIAL_RECORD)"; exit 1)
	@cmp -s $(SPARE_TRIAL_CHANGES).new $(SPARE_TRIAL_CHANGES) || mv $(SPARE_TRIAL_CHANGES).new $(SPARE_TRIAL_CHANGES)
	@rm -f $(SPARE_TRIAL_CHANGES).new
	$(MAKE) --no-print-directory metal-eco ECO_CHANGES=$(SPARE_TRIAL_CHANGES)

# Outline by the rule of doc/plan.rst, from the synthesized netlist
.PHONY: outline
outline: $(RESULTS)/1_synth.v
	$(BEFORE_TREE) $(PNR_RUN) scripts/outline.tcl | grep -E '^(outline:|DIE_AREA|CORE_AREA)'

# Constraints and taps of the placed design
early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def

# Equivalence of the routed netlist with the RTL (make equivalence, and equivalence-bad on a changed gate)
include tools/equivalence.mk

# Whole sign-off from a fresh build: the layout to GDS, its whole sign-off and the own checks
# of its layout. It refuses to start beside another sign-off run, because one takes about 20
# minutes and 14 GB. It ends in OPEN, not PASS, while the sign-off or the own checks are open.
SIGNOFF_OUT = build/signoff/$(DESIGN_TOP)
.PHONY: signoff
signoff:
	@if pgrep -f '[/]opt/signoff run' > /dev/null; then \
	  echo "signoff: another sign-off run is going, start this one when it has ended"; exit 1; fi
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory checks-copy
	@failed=""; open=""; \
	signoff run $(SIGNOFF_CONFIG) -D results=$(RESULTS) -D lib=$(BUILD)/lib --out $(SIGNOFF_OUT) \
	  || failed="$$failed sign-off"; \
	verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	  $(SIGNOFF_OUT)/report.json) || failed="$$failed sign-off-report"; \
	[ -z "$$verdict" ] || [ "$$verdict" = PASS ] || open="$$open sign-off $$verdict,"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if grep -q '^own_checks:$(DESIGN_TOP):' signoff/pending; then open="$$open own checks OPEN,"; fi; \
	if [ -n "$$failed" ]; then echo "SIGNOFF TARGET FAIL:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "SIGNOFF TARGET OPEN:$${open%,} (signoff/pending lists the misses)"; exit 0; fi; \
	echo "SIGNOFF TARGET PASS"

# Run any layout script in the flow's settings, such as an ECO (make run SCRIPT=...)
run:
	$(PNR_RUN) $(SCRIPT)

clean:
	rm -rf $(BUILD)/results $(BUILD)/reports $(BUILD)/logs $(BUILD)/stamps $(BUILD)/synth $(BUILD)/lib

# Own checks on copies of the flow's results (make checks-copy takes fresh ones)
include tools/sim.mk

CHECKS = build/$(CHECKS_NAME)
CHECK_FLOW = $(CHECKS)/flow
CHECK_THREADS ?= 3
# SPARES_USED names the record of the spares that a metal-only change took, copied with the rest
SPARES_USED ?=
CHECK_COPIES = $(addprefix $(CHECK_FLOW)/,6_final.v 6_final.odb 6_final.spef final.def scan_chains.txt spare_cells.txt \
  $(if $(SPARES_USED),spares_used.txt)) \
  $(addprefix $(CHECK_FLOW)/lib/,$(notdir $(MACRO_VIEWS)))
CHECK_MACRO_LIBS = $(addprefix $(CHECK_FLOW)/lib/,$(notdir $(MACRO_LIBS)))
CHECK_MACRO_SLOW_LIBS = $(addprefix $(CHECK_FLOW)/lib/,$(notdir $(MACRO_SLOW_LIBS)))
CHECK_CELL_LIBS = $(CELL_LIBS) $(DRIVER_LIBS)
MACRO_MODELS = $(foreach m,$(MACROS),sim/$(m).v)
SCAN_FAULT ?=
XCHECK_FAULT ?=
TARGETS_DESIGN ?= $(CHECK_FLOW)/6_final.odb
TARGET_LIMITS ?=
SPARE_RECORD ?= $(CHECK_FLOW)/spare_cells.txt

.PHONY: checks-copy scan-check xcheck targets own-checks own-checks-bad
checks-copy:
	rm -f $(CHECK_COPIES)
	$(MAKE) --no-print-directory $(CHECK_COPIES)
$(CHECK_FLOW)/%.lib:
	@mkdir -p $(@D)
	cp -p $(BUILD)/lib/$(@F) $@
$(CHECK_FLOW)/scan_chains.txt:
	@mkdir -p $(@D)
	cp -p $(REPORTS)/$(@F) $@
$(CHECK_FLOW)/%:
	@mkdir -p $(@D)
	cp -p $(RESULTS)/$(@F) $@

scan-check: $(CHECK_FLOW)/6_final.v $(CHECK_FLOW)/scan_chains.txt
	SIM_GATES='$(SIM_GATES)' python3 scripts/scan_shift/check.py --netlist $(CHECK_FLOW)/6_final.v \
	  --record $(CHECK_FLOW)/scan_chains.txt --out $(CHECKS)/scan$(if $(SCAN_FAULT),-$(SCAN_FAULT)) \
	  --chains $(SCAN_CHAINS) --limit $(SCAN_CHAIN_MAX) --libs $(CHECK_CELL_LIBS) --models $(MACRO_MODELS) \
	  --top $(DESIGN_TOP) $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))

xcheck: $(CHECK_FLOW)/6_final.v
	SIM_RTL='$(SIM_RTL)' SIM_RTL_RANDOM='$(SIM_RTL_RANDOM)' SIM_GATES='$(SIM_GATES)' \
	  python3 scripts/xcheck/check.py --rtl $(DESIGN_FILES) --netlist $(CHECK_FLOW)/6_final.v \
	  --out $(CHECKS)/xcheck$(if $(XCHECK_FAULT),-$(XCHECK_FAULT)) --libs $(CHECK_CELL_LIBS) \
	  --models $(MACRO_MODELS) --top $(DESIGN_TOP) $(if $(XCHECK_FAULT),--fault $(XCHECK_FAULT))

targets: THREADS = $(CHECK_THREADS)
targets: $(TARGETS_DESIGN) $(CHECK_FLOW)/6_final.spef $(SPARE_RECORD) $(CHECK_MACRO_LIBS) $(CHECK_MACRO_SLOW_LIBS)
	CHECK_DESIGN=$(TARGETS_DESIGN) CHECK_SPEF=$(CHECK_FLOW)/6_final.spef TARGET_LIMITS='$(TARGET_LIMITS)' \
	  SPARE_RECORD=$(SPARE_RECORD) SPARES_USED=$(SPARES_USED) CORE_INSTANCE=$(CORE_INSTANCE) \
	  SS_LIB_FILES='$(CHECK_CELL_LIBS) $(CHECK_MACRO_SLOW_LIBS)' \
	  TT_LIB_FILES='$(subst _SS_,_TT_,$(CHECK_CELL_LIBS)) $(CHECK_MACRO_LIBS)' \
	  $(PNR_RUN) scripts/report_targets.tcl

# Hold buffers of the routed netlist, in the shift mode and in all, against release 1.3's count
# (the block's settings give the derivative's), with each unit against release 1.6's share
SHIFT_HOLD_MAX ?= 300
HOLD_BUFFER_MAX ?= 460
HOLD_SHARE = 406/15802
SHIFT_HOLD_NETLIST ?= $(CHECK_FLOW)/6_final.v
.PHONY: shift-holds
shift-holds: $(SHIFT_HOLD_NETLIST)
	@mkdir -p $(CHECKS)
	python3 scripts/hold_buffers.py $(SHIFT_HOLD_NETLIST) --max-shift $(SHIFT_HOLD_MAX) --max-total $(HOLD_BUFFER_MAX) \
	  $(if $(CORE_INSTANCE),--core $(CORE_INSTANCE)) --share $(HOLD_SHARE) \
	  > $(CHECKS)/shift_holds.txt; \
	  status=$$?; sed -n '/^==/,/^$$/p' $(CHECKS)/shift_holds.txt | head -16; \
	  grep -E '^(shift )?hold buffers: ' $(CHECKS)/shift_holds.txt || tail -1 $(CHECKS)/shift_holds.txt; exit $$status

own-checks:
	@failed=""; \
	for check in scan-check xcheck targets; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	scripts/listed_miss.sh own_checks:$(DESIGN_TOP):hold_buffers $(MAKE) --no-print-directory shift-holds \
	  || failed="$$failed shift-holds"; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	if grep -q '^own_checks:$(DESIGN_TOP):' signoff/pending; then \
	  echo "OWN CHECKS OPEN: the misses that signoff/pending lists for $(DESIGN_TOP)"; \
	else echo "OWN CHECKS PASS"; fi

own-checks-bad:
	scripts/test_own_checks.sh

# The eight-lane testbench and vectors, written again and compared with the committed ones
# (derivative-check-bad sees the check fail on spoiled copies)
.PHONY: derivative-check derivative-check-bad
derivative-check:
	scripts/check_derivative_sources.sh
derivative-check-bad:
	scripts/test_derivative_check.sh

# Testbench and vectors of the block's mutant runs, from its design file. The derivative's
# mutants run in folders of their own, named after its build.
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILE := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_CASES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["data"]))')
MUTANTS_SUFFIX = $(if $(filter goppingen_amc,$(BLOCK)),,-$(BUILD_NAME))

# Hand-made mutants of the sweep state logic, each of which the testbench must catch
# (STATE_MUTANTS_INERT=--inert adds one that changes no logic, to see the check fail)
STATE_MUTANTS_INERT ?=
STATE_MUTANT_JOBS ?= 3
.PHONY: state-mutants
state-mutants:
	SIM_RTL='$(SIM_RTL)' python3 scripts/state_mutants.py --design $(DESIGN_FILES) \
	  --models $(MACRO_MODELS) sim/asap7_icg.v --bench $(BENCH_FILE) --top $(BENCH_TOP) --cases $(BENCH_CASES) \
	  --out build/state-mutants$(MUTANTS_SUFFIX) --jobs $(STATE_MUTANT_JOBS) $(STATE_MUTANTS_INERT)

# Hand-made mutants of the packet error counters, each of which the testbench's packets run
# must catch (COUNTER_MUTANTS_INERT=--inert adds one that changes no logic, to see the check
# fail). One simulator thread for each of four jobs keeps the mutants to four threads.
COUNTER_MUTANTS_INERT ?=
COUNTER_MUTANT_TESTS ?= packets
COUNTER_MUTANT_JOBS ?= 4
.PHONY: counter-mutants
counter-mutants: SIM_THREADS = 1
counter-mutants:
	SIM_RTL='$(SIM_RTL)' python3 scripts/counter_mutants.py --source . --design $(DESIGN_FILES) \
	  --models $(MACRO_MODELS) sim/asap7_icg.v --bench $(BENCH_FILE) --top $(BENCH_TOP) --cases $(BENCH_CASES) \
	  --out build/counter-mutants$(MUTANTS_SUFFIX) \
	  --tests $(COUNTER_MUTANT_TESTS) --jobs $(COUNTER_MUTANT_JOBS) $(COUNTER_MUTANTS_INERT)

# Scan links of a routed layout at the fast corner, with each flop's clock leaf and arrival
# (make scan-links LINKS_DESIGN=... LINKS_SPEF=... LINKS_OUT=...)
LINKS_DESIGN ?= $(RESULTS)/6_final.odb
LINKS_SPEF ?= build/signoff/$(DESIGN_TOP)/parasitics/FF.spef
LINKS_OUT ?= $(REPORTS)/scan_links.tsv
.PHONY: scan-links
scan-links: THREADS = $(CHECK_THREADS)
scan-links:
	FF_LIB_FILES='$(FAST_CELL_LIBS) $(abspath $(MACRO_FAST_LIBS))' LINKS_DESIGN=$(LINKS_DESIGN) \
	  LINKS_SDC=constraints/goppingen_amc_shift.sdc LINKS_SPEF=$(LINKS_SPEF) LINKS_OUT=$(LINKS_OUT) \
	  $(PNR_RUN) scripts/scan_links.tcl

# Checks that served release 1.5's fold, run at 036f847 rather than in CI: the fold compare
# and the containment of the routed netlist against release 1.4's RTL, with its two bad inputs
.PHONY: fold-checks
fold-checks:
	scripts/fold_compare.sh
	$(MAKE) --no-print-directory containment THREADS=4
	$(MAKE) --no-print-directory containment-bad THREADS=4
	$(MAKE) --no-print-directory containment-no-answer THREADS=4

# Continuous integration
.PHONY: ci
ci:
	.ci/run
include flow/handoff.mk

