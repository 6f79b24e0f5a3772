# Release 1.1: sweep state in the status report, as an ECO on the release 1.0 layout

ECO = build/eco
ECO_STAMPS = $(ECO)/stamps
ECO_SRC = $(ECO)/src
ECO_REF = $(ECO)/ref
ECO_PATCH = eco/status_state.patch
ECO_DESIGN = eco/design.json
ECO_BASE = $(wildcard rtl/*.sv) tb/goppingen_amc_tb.sv $(wildcard model/*.py) tests/cases/README.rst

.PHONY: eco-src eco-ref
eco-src: $(ECO_SRC)/design.done

# Patched copy of the release sources, with its test cases generated again
$(ECO_STAMPS)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(ECO_BASE)
$(ECO_SRC)/design.done: $(ECO_STAMPS)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	rm -f $(ECO_SRC)/tests/cases/*.hex
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO)/cases.log
	touch $@

# Patched RTL synthesized alone: the reference for equivalence, never laid out
eco-ref: $(ECO_SRC)/design.done
	$(MAKE) --no-print-directory synth BUILD=$(ECO_REF) DESIGN_JSON=$(ECO_DESIGN)

# Sweep state logic on its own, mapped to the release's cells for the ECO
ECO_LOGIC = $(ECO)/logic
.PHONY: eco-logic
eco-logic:
	$(MAKE) --no-print-directory synth BUILD=$(ECO_LOGIC) DESIGN_TOP=amc_status_state \
	  DESIGN_FILES=eco/status_state.v SDC_FILE=eco/status_state.sdc DESIGN_PARAMETERS=

# ECO on the routed release database: place, stitch, pad and route the new logic
ECO_FLOW = $(ECO)/flow
ECO_RESULTS = $(ECO_FLOW)/results
ECO_REPORTS = $(ECO_FLOW)/reports
ECO_CELLS = $(ECO_LOGIC)/cells.tcl
ECO_TAP_BUFFER = BUFx2_ASAP7_75t_L
ECO_ENV = ECO_TAP_BUFFER=$(ECO_TAP_BUFFER) RELEASE_DB=$(CURDIR)/$(RESULTS)/6_final.odb ECO_CELLS=$(CURDIR)/$(ECO_CELLS) \
  RESULTS_DIR=$(CURDIR)/$(ECO_RESULTS) REPORTS_DIR=$(CURDIR)/$(ECO_REPORTS) CORNERS="slow fast"

$(ECO_CELLS): $(ECO_LOGIC)/results/1_synth.v eco/cells_tcl.py
	python3 eco/cells_tcl.py $< $@ --prefix u_sequencer --release $(BUILD)/synth/reports/registers.tsv \
	  --patched $(ECO_REF)/synth/reports/registers.tsv

ECO_SETTINGS = $(ECO_TAP_BUFFER) $(HOLD_MARGIN) $(SETUP_MARGIN) $(SCAN_CHAIN_MAX) $(SCAN_CHAINS) $(ECO_HOLD_MARGIN) $(ECO_HOLD_BUFFER) $(MIN_ROUTING_LAYER) \
  $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(FILL_CELLS)
.PHONY: eco-layout
eco-layout: $(ECO_RESULTS)/7_1_eco.odb
$(ECO_STAMPS)/layout.stamp: FORCE $(ECO_CELLS)
	@$(STAMP) $@ $(RESULTS)/6_final.odb $(ECO_CELLS) eco/layout.tcl $(SDC_FILE) $(COMMON_SCRIPTS) $(MACRO_LIBS) \
	  -- $(PNR_TOOL) $(ECO_SETTINGS)
$(ECO_RESULTS)/7_1_eco.odb: $(ECO_STAMPS)/layout.stamp
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_FLOW)/logs
	$(ECO_ENV) $(PNR_RUN) -log $(ECO_FLOW)/logs/7_1_eco.log eco/layout.tcl > /dev/null 2>&1 \
	  || (tail -30 $(ECO_FLOW)/logs/7_1_eco.log; exit 1)
	@cat $(ECO_REPORTS)/eco_layout.txt

# Parasitics as the sign-off extracts them, from a stage's DEF
# Each step below has a content stamp of its inputs, like the layout stage, so a file that is
# written again unchanged runs nothing after it.
ECO_EXTRACT = openroad -exit -no_init -no_splash -threads $(THREADS) eco/extract.tcl
eco_extract = ECO_DEF=$(1) ECO_SPEF=$(2) HANDOFF_LIB_FILES='$(CELL_LIBS)' $(ECO_EXTRACT) > $(3) 2>&1 \
  || (tail -20 $(3); exit 1)
$(ECO_STAMPS)/extract_7_1.stamp: FORCE $(ECO_RESULTS)/7_1_eco.odb
	@$(STAMP) $@ $(ECO_RESULTS)/7_1_eco.def eco/extract.tcl -- $(CELL_LIBS)
$(ECO_RESULTS)/7_1_eco.spef: $(ECO_STAMPS)/extract_7_1.stamp
	$(call eco_extract,$(ECO_RESULTS)/7_1_eco.def,$@,$(ECO_FLOW)/logs/7_1_eco_extract.log)

# Hold repair on those parasitics, then the final views and their timing
ECO_REPAIR_RUN = $(ECO_ENV) ECO_STAGE_IN=7_1_eco ECO_SPEF=$(CURDIR)/$(ECO_RESULTS)/7_1_eco.spef
$(ECO_STAMPS)/repair.stamp: FORCE $(ECO_RESULTS)/7_1_eco.spef
	@$(STAMP) $@ $(ECO_RESULTS)/7_1_eco.odb $(ECO_RESULTS)/7_1_eco.spef eco/repair.tcl $(SDC_FILE) $(COMMON_SCRIPTS) \
	  -- $(PNR_TOOL) $(ECO_SETTINGS)
$(ECO_RESULTS)/7_2_eco.odb: $(ECO_STAMPS)/repair.stamp
	$(ECO_REPAIR_RUN) ECO_STAGE_OUT=7_2_eco ECO_REPAIR=1 $(PNR_RUN) -log $(ECO_FLOW)/logs/7_2_eco.log eco/repair.tcl \
	  > /dev/null 2>&1 || (tail -30 $(ECO_FLOW)/logs/7_2_eco.log; exit 1)
	@cat $(ECO_REPORTS)/7_2_eco.txt
$(ECO_STAMPS)/final.stamp: FORCE $(ECO_RESULTS)/7_2_eco.odb
	@$(STAMP) $@ $(ECO_RESULTS)/7_2_eco.odb $(ECO_RESULTS)/7_2_eco.def $(ECO_RESULTS)/7_2_eco.v $(MACRO_LIBS)
$(ECO_RESULTS)/final.def: $(ECO_STAMPS)/final.stamp
	rm -rf $(ECO_FLOW)/lib
	cp -r $(BUILD)/lib $(ECO_FLOW)/lib
	cp $(ECO_RESULTS)/7_2_eco.def $@
	cp $(ECO_RESULTS)/7_2_eco.v $(ECO_RESULTS)/6_final.v
	cp $(ECO_RESULTS)/7_2_eco.odb $(ECO_RESULTS)/6_final.odb
$(ECO_STAMPS)/extract_final.stamp: FORCE $(ECO_RESULTS)/final.def
	@$(STAMP) $@ $(ECO_RESULTS)/final.def eco/extract.tcl -- $(CELL_LIBS)
$(ECO_RESULTS)/6_final.spef: $(ECO_STAMPS)/extract_final.stamp
	$(call eco_extract,$(ECO_RESULTS)/final.def,$(ECO_RESULTS)/final.spef,$(ECO_FLOW)/logs/final_extract.log)
	cp $(ECO_RESULTS)/final.spef $@
$(ECO_STAMPS)/check.stamp: FORCE $(ECO_RESULTS)/6_final.spef
	@$(STAMP) $@ $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef eco/repair.tcl $(SDC_FILE) $(COMMON_SCRIPTS) \
	  -- $(PNR_TOOL) $(ECO_SETTINGS)
$(ECO_REPORTS)/7_3_check.txt: $(ECO_STAMPS)/check.stamp
	$(ECO_ENV) ECO_STAGE_IN=6_final ECO_SPEF=$(CURDIR)/$(ECO_RESULTS)/6_final.spef ECO_STAGE_OUT=7_3_check ECO_REPAIR=0 \
	  $(PNR_RUN) -log $(ECO_FLOW)/logs/7_3_check.log eco/repair.tcl > /dev/null 2>&1 \
	  || (tail -30 $(ECO_FLOW)/logs/7_3_check.log; exit 1)
	@cat $@
$(ECO_STAMPS)/gds.stamp: FORCE $(ECO_RESULTS)/final.def
	@$(STAMP) $@ $(ECO_RESULTS)/final.def flow/gds.py -- $(GDS_FILES) $(KLAYOUT_TECH)
$(ECO_RESULTS)/final.gds: $(ECO_STAMPS)/gds.stamp
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_RESULTS)/final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	  -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	  -rd gds_files="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO_FLOW)/logs/final_gds.log 2>&1 \
	  || (tail -20 $(ECO_FLOW)/logs/final_gds.log; exit 1)

# Whole ECO from the release database: patched sources, both syntheses, layout and views
.PHONY: eco-final eco-views eco-clean
eco-final:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory eco-ref
	$(MAKE) --no-print-directory eco-logic
	$(MAKE) --no-print-directory eco-views
eco-views: $(ECO_RESULTS)/final.gds $(ECO_REPORTS)/7_3_check.txt
eco-clean:
	rm -rf $(ECO)

# Own checks of the ECO layout, on copies as for the release
ECO_CHECK_VARS = BUILD=$(ECO_FLOW) CHECKS=$(ECO)/checks DESIGN_JSON=$(ECO_DESIGN)
.PHONY: eco-own-checks
eco-own-checks:
	$(MAKE) --no-print-directory checks-copy $(ECO_CHECK_VARS)
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)

# Hand-off views of the ECO layout, whose abstract must equal the release's
ECO_HANDOFF = $(ECO)/handoff
.PHONY: eco-handoff release-views
release-views: views eco-handoff
eco-handoff: $(HANDOFF)/$(DESIGN_TOP).lef
	$(MAKE) --no-print-directory views BUILD=$(ECO_FLOW) HANDOFF=$(ECO_HANDOFF) HANDOFF_SCRATCH=$(ECO)/handoff-scratch \
	  HANDOFF_STAMP=$(abspath $(ECO))/stamps/layout.stamp
	cmp $(HANDOFF)/$(DESIGN_TOP).lef $(ECO_HANDOFF)/$(DESIGN_TOP).lef
	@echo "eco-handoff: the abstract equals release 1.0's, pins and outline included"

# Hand-made mutants of the sweep state logic, each of which the patched testbench must catch
# (ECO_MUTANTS_INERT=--inert adds one that changes no logic, to see the check fail)
ECO_MUTANTS_INERT ?=
.PHONY: eco-mutants
eco-mutants: $(ECO_SRC)/design.done
	SIM_RTL='$(SIM_RTL)' python3 eco/mutants.py --source $(ECO_SRC) --design $(DESIGN_FILES) \
	  --models $(MACRO_MODELS) sim/asap7_icg.v --cases $(ECO_SRC)/tests/cases --out $(ECO)/mutants \
	  $(ECO_MUTANTS_INERT)
