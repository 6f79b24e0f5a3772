# Equivalence of the routed netlist with the RTL

# The scan outputs are rewired by layout and the scan enable is held at 0, so the check is functional
export EQCHECK_LIBS = $(CELL_LIBS) $(DRIVER_LIBS) $(MACRO_LIBS)
export EQCHECK_CLOCKS = clk
export EQCHECK_CONSTANTS = scan_en: 0
export EQCHECK_REMOVED_PORTS = scan_out

# Both designs start from the reset, held through the three reset stages and the register after them
export EQCHECK_RESET = rst_n: 0
export EQCHECK_RESET_CYCLES = 4
export EQCHECK_BUDGET ?= 3600
export EQCHECK_THREADS ?= $(THREADS)
EQCHECK_NETLIST = $(RESULTS)/6_final.v
# EQUIVALENCE_HINTS names another synthesis's stages as hints
EQCHECK_STAGES = $(or $(EQUIVALENCE_HINTS),$(SYNTH_DIR)/stages)

# One gate of the bad-input copy changes its function
EQCHECK_FAULT = AND2x2_ASAP7_75t_L=OR2x2_ASAP7_75t_L

.PHONY: eqcheck eqcheck-bad

# Prove the netlist that the last make final left, and build nothing, so that a check started
# beside a sign-off run never rewrites the layout that sign-off reads
eqcheck:
	tools/eqcheck.sh $(EQCHECK_NETLIST) $(BUILD)/eqcheck $(EQCHECK_STAGES)
	@echo "eqcheck: PASS, the routed netlist equals the RTL"

# Exit 1 alone shows a difference found: 2 is no answer and higher codes a refusal
eqcheck-bad:
	@status=0; tools/eqcheck.sh $(EQCHECK_NETLIST) $(BUILD)/eqcheck-bad $(EQCHECK_STAGES) $(EQCHECK_FAULT) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "eqcheck-bad: PASS, the changed gate is found"; \
	else echo "eqcheck-bad: FAIL, exit $$status where 1 was due"; exit 1; fi

# Tool-neutral names of the targets, whose settings go by EQUIVALENCE_HINTS, _REGISTERS, _FOLDER
# and _FAULT outside this folder
.PHONY: equivalence equivalence-bad
equivalence: eqcheck
equivalence-bad: eqcheck-bad

# Containment of a change in EQCHECK_CONTAIN's registers. With them observed (each one's state
# an input and its next state an output) the check must find a difference at one of their next
# states and nowhere else. With them held at their power-up value, it must end in a proof.
EQCHECK_CONTAIN ?= $(EQUIVALENCE_REGISTERS)
EQCHECK_CONTAIN_FOLDER ?= $(or $(EQUIVALENCE_FOLDER),$(BUILD)/containment)
EQCHECK_CONTAIN_PORTS = $(foreach r,$(EQCHECK_CONTAIN),cut_d_$(subst .,_,$(r))*)
# The bad-input test plants EQCHECK_FAULT in both runs (EQUIVALENCE_FAULT=1)
EQCHECK_CONTAIN_FAULT ?= $(EQUIVALENCE_FAULT)
.PHONY: eqcheck-contained equivalence-contained
eqcheck-contained:
	@test -n "$(EQCHECK_CONTAIN)" || (echo "eqcheck-contained: FAIL, EQCHECK_CONTAIN names no register"; exit 1)
	@failed=""; status=0; \
	echo "eqcheck-contained: $(EQCHECK_CONTAIN) observed"; \
	EQCHECK_OBSERVE='$(EQCHECK_CONTAIN)' tools/eqcheck.sh $(EQCHECK_NETLIST) $(EQCHECK_CONTAIN_FOLDER)/observed \
	  $(EQCHECK_STAGES) $(if $(EQCHECK_CONTAIN_FAULT),$(EQCHECK_FAULT)) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "eqcheck-contained: FAIL, exit $$status with them observed, where 1 was due"; failed="$$failed observed"; \
	elif ! python3 tools/eqcheck_differences.py $(EQCHECK_CONTAIN_FOLDER)/observed/report.json \
	  --ports $(EQCHECK_CONTAIN_PORTS); then failed="$$failed observed"; fi; \
	echo "eqcheck-contained: $(EQCHECK_CONTAIN) held"; status=0; \
	EQCHECK_HOLD='$(EQCHECK_CONTAIN)' tools/eqcheck.sh $(EQCHECK_NETLIST) $(EQCHECK_CONTAIN_FOLDER)/held \
	  $(EQCHECK_STAGES) $(if $(EQCHECK_CONTAIN_FAULT),$(EQCHECK_FAULT)) || status=$$?; \
	if [ $$status -ne 0 ]; then echo "eqcheck-contained: FAIL, exit $$status with them held, where a proof was due"; failed="$$failed held"; fi; \
	if [ -n "$$failed" ]; then echo "eqcheck-contained: FAIL:$$failed"; exit 1; fi; \
	echo "eqcheck-contained: PASS, the netlist differs from the RTL at the next state of $(EQCHECK_CONTAIN) and nowhere else"
equivalence-contained: eqcheck-contained
