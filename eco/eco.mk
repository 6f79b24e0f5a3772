# Release 1.1: sweep state in the status report, as an ECO on the release 1.0 layout

ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_REF = $(ECO)/ref
ECO_PATCH = eco/status_state.patch
ECO_DESIGN = eco/design.json
ECO_BASE = $(wildcard rtl/*.sv) tb/goppingen_amc_tb.sv $(wildcard model/*.py) tests/cases/README.rst

.PHONY: eco-src eco-ref
eco-src: $(ECO_SRC)/design.done

# Patched copy of the release sources, with its test cases generated again
$(ECO)/stamps/src.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(ECO_BASE)
$(ECO_SRC)/design.done: $(ECO)/stamps/src.stamp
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
