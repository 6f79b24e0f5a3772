# Hand-off views

HANDOFF = build/handoff
HANDOFF_SCRATCH = build/handoff-scratch
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS = SS TT FF
HANDOFF_SDCS = $(wildcard constraints/*.sdc)
HANDOFF_MODE_SDC = constraints/$(DESIGN_TOP)_func.sdc
HANDOFF_PERIOD = $(shell awk '/^set period/ {print $$3}' $(HANDOFF_MODE_SDC))
HANDOFF_PINS = $(HANDOFF_SCRATCH)/abstract_pins.txt
# The functional constraints hold scan_en at 0, so the views give it no arcs.
HANDOFF_NO_ARCS = scan_en

# Name the flow's results by absolute path, so that make never reruns a layout stage for a view
# and stops where a result is missing.
HANDOFF_RESULTS = $(abspath $(RESULTS))
HANDOFF_MACRO_LIBS = $(abspath $(MACRO_LIBS))

# Libraries of each corner, cells and macros
# The macros have a typical view alone, which every corner reads.
HANDOFF_LIBS_SS = $(CELL_LIBS) $(HANDOFF_MACRO_LIBS)
HANDOFF_LIBS_TT = $(subst _SS_,_TT_,$(CELL_LIBS)) $(HANDOFF_MACRO_LIBS)
HANDOFF_LIBS_FF = $(subst _SS_,_FF_,$(CELL_LIBS)) $(HANDOFF_MACRO_LIBS)

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN_TOP),.gds .lef .v .spef $(foreach c,$(HANDOFF_CORNERS),_$(c).lib)) \
  $(addprefix $(HANDOFF)/,$(notdir $(HANDOFF_SDCS)))

# Read the views back: the abstract behind the technology LEF, and the timing views in the timer
.PHONY: views
views: $(HANDOFF_VIEWS)
	HANDOFF_LEF=$(HANDOFF)/$(DESIGN_TOP).lef HANDOFF_PINS=$(HANDOFF_PINS) \
	  openroad -exit -no_init -no_splash scripts/check_abstract.tcl
	HANDOFF_DIR=$(HANDOFF) HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) HANDOFF_PINS=$(HANDOFF_PINS) \
	  HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_PERIOD=$(HANDOFF_PERIOD) HANDOFF_NO_ARCS='$(HANDOFF_NO_ARCS)' \
	  sta -no_init -no_splash -exit scripts/check_timing_views.tcl
	@ls -l $(HANDOFF_VIEWS)

# Run the sessions on fewer threads than the flow
$(HANDOFF)/%: THREADS = $(HANDOFF_THREADS)

# Copy the layout, netlist, parasitics and constraints
$(HANDOFF)/$(DESIGN_TOP).gds: $(HANDOFF_RESULTS)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/$(DESIGN_TOP).v: $(HANDOFF_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/$(DESIGN_TOP).spef: $(HANDOFF_RESULTS)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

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
$(HANDOFF)/$(DESIGN_TOP)_%.lib: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_MACRO_LIBS) \
  $(HANDOFF_SCRATCH)/$(DESIGN_TOP)_views.sdc flow/handoff.tcl
	@mkdir -p $(@D)
	@HANDOFF_VIEW=liberty HANDOFF_CORNER=$* HANDOFF_LIB_FILES='$(HANDOFF_LIBS_$*)' \
	  HANDOFF_SDC=$(HANDOFF_SCRATCH)/$(DESIGN_TOP)_views.sdc HANDOFF_OUT=$@ \
	  $(PNR_RUN) -log $(HANDOFF_SCRATCH)/timing_$*.log flow/handoff.tcl > /dev/null 2>&1 \
	  || (tail -20 $(HANDOFF_SCRATCH)/timing_$*.log; exit 1)
	@grep -h '^handoff:\|^worst slack' $(HANDOFF_SCRATCH)/timing_$*.log
