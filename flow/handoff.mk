# Hand-off views

HANDOFF = build/$(HANDOFF_NAME)
HANDOFF_SCRATCH = $(HANDOFF)-scratch
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS = SS TT FF
HANDOFF_SDCS = $(wildcard constraints/*.sdc)

# Committed constraints of a mode (func or shift)
# Both blocks read the base block's files, which name ports only, and the views still take the
# name of DESIGN_TOP.
HANDOFF_SDC_NAME = goppingen_amc
handoff_mode_sdc = constraints/$(HANDOFF_SDC_NAME)_$(1).sdc
HANDOFF_MODE_SDC = $(call handoff_mode_sdc,func)
HANDOFF_PERIOD = $(shell awk '/^set period/ {print $$3}' $(HANDOFF_MODE_SDC))
HANDOFF_PINS = $(HANDOFF_SCRATCH)/abstract_pins.txt
# The functional constraints hold scan_en at 0, so the views give it no arcs.
HANDOFF_NO_ARCS = scan_en

# Name the flow's results by absolute path, so that make never reruns a layout stage for a view
# and stops where a result is missing.
HANDOFF_RESULTS = $(abspath $(RESULTS))
HANDOFF_MACRO_LIBS = $(abspath $(MACRO_VIEWS))
HANDOFF_MACRO_SS = $(abspath $(MACRO_SLOW_LIBS))
HANDOFF_MACRO_TT = $(abspath $(MACRO_LIBS))
HANDOFF_MACRO_FF = $(abspath $(MACRO_FAST_LIBS))

# Libraries of each corner, cells and macros, the macros by their corner views
HANDOFF_LIBS_SS = $(CELL_LIBS) $(HANDOFF_MACRO_SS)
HANDOFF_LIBS_TT = $(subst _SS_,_TT_,$(CELL_LIBS)) $(HANDOFF_MACRO_TT)
HANDOFF_LIBS_FF = $(subst _SS_,_FF_,$(CELL_LIBS)) $(HANDOFF_MACRO_FF)

# Constraints of each mode and corner, as the views' readers get them
HANDOFF_MODES = func shift
HANDOFF_CASES = $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(m)_$(c)))
HANDOFF_CONSTRAINTS = $(foreach x,$(HANDOFF_CASES),$(HANDOFF)/$(DESIGN_TOP)_$(x).sdc)
HANDOFF_READBACK = $(foreach x,$(HANDOFF_CASES),$(HANDOFF_SCRATCH)/readback_$(x).txt)
HANDOFF_STAMP = $(abspath $(STAMPS))/6_final.stamp
HANDOFF_SPEF = $(HANDOFF)/$(DESIGN_TOP).spef
HANDOFF_TYPICAL_CORNER = TT

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN_TOP),.gds .lef .v .spef $(foreach c,$(HANDOFF_CORNERS),_$(c).lib)) \
  $(HANDOFF_CONSTRAINTS) $(HANDOFF)/$(DESIGN_TOP)_scan_chains.txt

# Read the views back: the constraints without the sign-off command, the abstract against the
# DEF, and the timing views against the flat timing of the committed constraints
.PHONY: views views-abstract views-timing
views: $(HANDOFF_VIEWS) $(HANDOFF_READBACK)
	@status=0; $(MAKE) --no-print-directory views-abstract || status=1; \
	  $(MAKE) --no-print-directory views-timing || status=1; \
	  grep -h '^handoff sdc: PASS, [a-z]* [A-Z]*$$' $(HANDOFF_READBACK); exit $$status
	@ls -l $(HANDOFF_VIEWS)

# Check one abstract, or one set of timing views (the bad-input test names others)
HANDOFF_CHECK_LEF = $(HANDOFF)/$(DESIGN_TOP).lef
HANDOFF_CHECK_DIR = $(HANDOFF)
HANDOFF_CHECK_FLAT = $(HANDOFF_SCRATCH)/flat_func
views-abstract:
	@mkdir -p $(HANDOFF_SCRATCH)
	HANDOFF_LEF=$(HANDOFF_CHECK_LEF) HANDOFF_DEF=$(HANDOFF_RESULTS)/final.def HANDOFF_PINS=$(HANDOFF_PINS) \
	  openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) scripts/check_abstract.tcl
views-timing: $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_SCRATCH)/flat_func_$(c).txt)
	HANDOFF_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) HANDOFF_PINS=$(HANDOFF_PINS) \
	  HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_PERIOD=$(HANDOFF_PERIOD) HANDOFF_NO_ARCS='$(HANDOFF_NO_ARCS)' \
	  HANDOFF_FLAT=$(HANDOFF_CHECK_FLAT) HANDOFF_TYPICAL_CORNER=$(HANDOFF_TYPICAL_CORNER) \
	  sta -no_init -no_splash -exit scripts/check_timing_views.tcl

# Run the sessions on fewer threads than the flow
$(HANDOFF)/%: THREADS = $(HANDOFF_THREADS)
$(HANDOFF_SCRATCH)/%: THREADS = $(HANDOFF_THREADS)

# Copy the layout, netlist, parasitics and constraints
$(HANDOFF)/$(DESIGN_TOP).gds: $(HANDOFF_RESULTS)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/$(DESIGN_TOP).v: $(HANDOFF_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/$(DESIGN_TOP)_scan_chains.txt: $(abspath $(REPORTS))/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Extract the parasitics again from the final DEF in openroad, whose extractor the sign-off
# runs. The flow's own SPEF reads hold up to 2.2 ps higher (runs/hold_correlation.rst), which
# would hide that much hold at the top.
$(HANDOFF_SPEF): $(HANDOFF_RESULTS)/final.def flow/handoff_spef.tcl
	@mkdir -p $(@D) $(HANDOFF_SCRATCH)
	@HANDOFF_OUT=$@ HANDOFF_LIB_FILES='$(CELL_LIBS)' \
	  openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/handoff_spef.tcl \
	  > $(HANDOFF_SCRATCH)/parasitics.log 2>&1 || (tail -20 $(HANDOFF_SCRATCH)/parasitics.log; exit 1)
	@grep -h '^handoff:' $(HANDOFF_SCRATCH)/parasitics.log

# Write the abstract
$(HANDOFF)/$(DESIGN_TOP).lef: $(HANDOFF_RESULTS)/6_final.odb flow/handoff.tcl
	@mkdir -p $(@D) $(HANDOFF_SCRATCH)
	@HANDOFF_VIEW=lef HANDOFF_OUT=$@ $(PNR_RUN) -log $(HANDOFF_SCRATCH)/abstract.log flow/handoff.tcl > /dev/null 2>&1 \
	  || (tail -20 $(HANDOFF_SCRATCH)/abstract.log; exit 1)
	@grep -h '^handoff:' $(HANDOFF_SCRATCH)/abstract.log

# Drop the port drivers, which the timing model would count into every arc
$(HANDOFF_SCRATCH)/$(DESIGN_TOP)_views.sdc: $(HANDOFF_MODE_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -n set_driving_cell $@

# Write each corner's timing view in a session of its own
# With several corners loaded, every view would take the slow clock-to-output.
$(HANDOFF)/$(DESIGN_TOP)_%.lib: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_SPEF) $(HANDOFF_MACRO_LIBS) \
  $(HANDOFF_SCRATCH)/$(DESIGN_TOP)_views.sdc flow/handoff.tcl
	@mkdir -p $(@D)
	@HANDOFF_VIEW=liberty HANDOFF_CORNER=$* HANDOFF_LIB_FILES='$(HANDOFF_LIBS_$*)' \
	  HANDOFF_SDC=$(HANDOFF_SCRATCH)/$(DESIGN_TOP)_views.sdc HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_OUT=$@ \
	  $(PNR_RUN) -log $(HANDOFF_SCRATCH)/timing_$*.log flow/handoff.tcl > /dev/null 2>&1 \
	  || (tail -20 $(HANDOFF_SCRATCH)/timing_$*.log; exit 1)
	@grep -h '^handoff:\|^worst slack' $(HANDOFF_SCRATCH)/timing_$*.log

# Sessions of the constraints, a mode and corner each (stem func_SS), with the drivers' library
# In the layout tool, at_mean_arrival picks another reference register than in the sign-off's
# timer, so these sessions read the final DEF in openroad, as the sign-off does.
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
handoff_session = HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_MODE_SDC=$(call handoff_mode_sdc,$(call handoff_mode,$(1))) \
  HANDOFF_CORNER=$(call handoff_corner,$(1)) HANDOFF_MACROS='$(MACROS)' HANDOFF_TYPICAL_CORNER=$(HANDOFF_TYPICAL_CORNER) \
  HANDOFF_LIB_FILES='$(subst _SS_,_$(call handoff_corner,$(1))_,$(CELL_LIBS) $(DRIVER_LIBS)) $(HANDOFF_MACRO_$(call handoff_corner,$(1)))' \
  openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_LAYOUT = $(HANDOFF_RESULTS)/final.def $(HANDOFF_SPEF) $(HANDOFF_MACRO_LIBS) $(HANDOFF_SDCS)

# Resolve each mode's port budgets on this layout
$(HANDOFF)/$(DESIGN_TOP)_%.sdc: $(HANDOFF_LAYOUT) flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_SCRATCH)
	@HANDOFF_STAMP=$(HANDOFF_STAMP) HANDOFF_OUT=$@ $(call handoff_session,$*) flow/handoff_sdc.tcl \
	  > $(HANDOFF_SCRATCH)/constraints_$*.log 2>&1 || (tail -20 $(HANDOFF_SCRATCH)/constraints_$*.log; exit 1)
	@grep -h '^handoff:' $(HANDOFF_SCRATCH)/constraints_$*.log

# Time the port paths with the committed constraints and at_mean_arrival
$(HANDOFF_SCRATCH)/flat_%.txt: $(HANDOFF_LAYOUT) scripts/check_handoff_sdc.tcl
	@mkdir -p $(@D)
	@HANDOFF_CHECK_ROLE=committed HANDOFF_FIGURES=$@ $(call handoff_session,$*) scripts/check_handoff_sdc.tcl \
	  > $(HANDOFF_SCRATCH)/flat_$*.log 2>&1 || (grep '^handoff sdc:' $(HANDOFF_SCRATCH)/flat_$*.log; \
	  tail -20 $(HANDOFF_SCRATCH)/flat_$*.log; exit 1)
	@grep -h '^handoff sdc:' $(HANDOFF_SCRATCH)/flat_$*.log

# Read each hand-off file back without the sign-off command and compare the slacks
handoff_readback = HANDOFF_CHECK_ROLE=handoff HANDOFF_SDC=$(2) HANDOFF_FIGURES=$(HANDOFF_SCRATCH)/flat_$(1).txt \
  $(call handoff_session,$(1)) scripts/check_handoff_sdc.tcl
$(HANDOFF_SCRATCH)/readback_%.txt: $(HANDOFF)/$(DESIGN_TOP)_%.sdc $(HANDOFF_SCRATCH)/flat_%.txt
	@$(call handoff_readback,$*,$<) > $@.log 2>&1; status=$$?; \
	  grep -h '^handoff sdc:' $@.log || tail -20 $@.log; \
	  if [ $$status -ne 0 ]; then exit 1; fi; grep -h '^handoff sdc: PASS' $@.log > $@

# Check one hand-off file of a mode and corner (the bad-input test names others)
HANDOFF_CHECK_CASE = func_SS
HANDOFF_CHECK_SDC = $(HANDOFF)/$(DESIGN_TOP)_$(HANDOFF_CHECK_CASE).sdc
.PHONY: views-constraints
views-constraints: $(HANDOFF_SCRATCH)/flat_$(HANDOFF_CHECK_CASE).txt
	$(call handoff_readback,$(HANDOFF_CHECK_CASE),$(HANDOFF_CHECK_SDC))

# Keep the flat figures, which the timing views' check and the bad-input test read again
.SECONDARY: $(foreach x,$(HANDOFF_CASES),$(HANDOFF_SCRATCH)/flat_$(x).txt)

# Compare the abstract with release 1.5's, which flow/release_1_5.lef holds without the
# writer's comment lines (make r15-views wrote it at 525e9e3), since the top keeps release 1.5's
# floorplan. The derivative has no release abstract, so its comparison fails rather than pass
# unchecked.
HANDOFF_BASE_LEF = flow/release_1_5.lef
.PHONY: views-compare
ifneq ($(BLOCK),goppingen_amc)
views-compare:
	@echo "views compare: FAIL, $(DESIGN_TOP) has no earlier release whose abstract it could equal"; exit 1
else
views-compare: $(HANDOFF)/$(DESIGN_TOP).lef
	@mkdir -p $(HANDOFF_SCRATCH)
	@grep -v '^#' $< > $(HANDOFF_SCRATCH)/abstract.lef
	@if cmp -s $(HANDOFF_BASE_LEF) $(HANDOFF_SCRATCH)/abstract.lef; then \
	  echo "views compare: PASS, the abstract equals release 1.5's byte for byte (comment lines left out)"; \
	else \
	  diff $(HANDOFF_BASE_LEF) $(HANDOFF_SCRATCH)/abstract.lef | head -40; \
	  echo "views compare: FAIL, the abstract differs from release 1.5's ($$(diff $(HANDOFF_BASE_LEF) \
	    $(HANDOFF_SCRATCH)/abstract.lef | grep -c '^[<>]') lines)"; exit 1; \
	fi
endif

# Views of the release layout, and its abstract against release 1.5's
# The derivative has no earlier release, so its release views are the views alone.
.PHONY: release-views
release-views: views
ifeq ($(BLOCK),goppingen_amc)
	$(MAKE) --no-print-directory views-compare
endif
