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

# One gate of the bad-input copy changes its function: the AND2 in front of the register of the
# first output port that has one (eqcheck_netlist.py), which differs at that port a clock later
EQCHECK_FAULT = AND2x2_ASAP7_75t_L=OR2x2_ASAP7_75t_L

.PHONY: eqcheck eqcheck-bad

# Prove the netlist that the last make final left, and build nothing, so that a check started
# beside a sign-off run never rewrites the layout that sign-off reads
eqcheck:
	tools/eqcheck.sh $(EQCHECK_NETLIST) $(BUILD)/eqcheck $(EQCHECK_STAGES)
	@echo "eqcheck: PASS, the routed netlist equals the RTL"

# Exit 1 alone shows a difference found: 2 is no answer and higher codes a refusal. The
# difference must lie at the output port that the changed gate feeds.
EQCHECK_BAD_FOLDER = $(BUILD)/eqcheck-bad
eqcheck-bad:
	@status=0; tools/eqcheck.sh $(EQCHECK_NETLIST) $(EQCHECK_BAD_FOLDER) $(EQCHECK_STAGES) $(EQCHECK_FAULT) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "eqcheck-bad: FAIL, exit $$status where 1 was due"; exit 1; fi; \
	port=$$(cat $(EQCHECK_BAD_FOLDER)/fault_port.txt 2> /dev/null) || { echo "eqcheck-bad: FAIL, no output port named for the changed gate"; exit 1; }; \
	if python3 tools/eqcheck_differences.py $(EQCHECK_BAD_FOLDER)/report.json --ports "$$port"; then \
	  echo "eqcheck-bad: PASS, the changed gate is found at $$port"; \
	else echo "eqcheck-bad: FAIL, the difference lies elsewhere than at $$port, which the changed gate feeds"; exit 1; fi

# Tool-neutral names of the targets, whose settings go by EQUIVALENCE_HINTS, _REGISTERS, _FOLDER
# and _FAULT outside this folder
.PHONY: equivalence equivalence-bad
equivalence: eqcheck
equivalence-bad: eqcheck-bad

# Containment of a change in EQCHECK_CONTAIN's registers. With them observed (each one's state
# an input and its next state an output) the check must find a difference at one of their next
# states and nowhere else. With them held at their power-up value, it must end in a proof.
# EQCHECK_CONTAIN_WATCH's registers are observed in the first run as well, where a difference at
# their next state fails the check and names them. They are left in place in the held run,
# because ports of the cut keep the synthesis stages from serving as hints there.
EQCHECK_CONTAIN ?= $(EQUIVALENCE_REGISTERS)
EQCHECK_CONTAIN_WATCH ?= $(EQUIVALENCE_WATCH)
EQCHECK_CONTAIN_FOLDER ?= $(or $(EQUIVALENCE_FOLDER),$(BUILD)/containment)
EQCHECK_CONTAIN_PORTS = $(foreach r,$(EQCHECK_CONTAIN),cut_d_$(subst .,_,$(r))*)
# EQUIVALENCE_FAULT plants a fault in the netlist of both runs: 1 for EQCHECK_FAULT's gate, or
# FLOP=OTHER for a flip-flop that loads another one's next state
EQCHECK_CONTAIN_FAULT ?= $(if $(filter 1,$(EQUIVALENCE_FAULT)),$(EQCHECK_FAULT),$(EQUIVALENCE_FAULT))
EQCHECK_HELD_BUDGET ?= $(or $(EQUIVALENCE_HELD_BUDGET),$(EQCHECK_BUDGET))
.PHONY: eqcheck-contained equivalence-contained
eqcheck-contained:
	@test -n "$(EQCHECK_CONTAIN)" || (echo "eqcheck-contained: FAIL, EQCHECK_CONTAIN names no register"; exit 1)
	@rm -f $(EQCHECK_CONTAIN_FOLDER)/observed/report.json $(EQCHECK_CONTAIN_FOLDER)/held/report.json; \
	echo "eqcheck-contained: $(EQCHECK_CONTAIN) observed$(if $(EQCHECK_CONTAIN_WATCH), and $(EQCHECK_CONTAIN_WATCH) watched)"; \
	start=$$(date +%s); status=0; \
	EQCHECK_OBSERVE='$(EQCHECK_CONTAIN) $(EQCHECK_CONTAIN_WATCH)' tools/eqcheck.sh $(EQCHECK_NETLIST) \
	  $(EQCHECK_CONTAIN_FOLDER)/observed $(EQCHECK_STAGES) '$(EQCHECK_CONTAIN_FAULT)' || status=$$?; \
	observed=$$(( $$(date +%s) - start )); \
	echo "eqcheck-contained: observed run ended with exit $$status after $$observed s"; \
	case $$status in \
	  1) python3 tools/eqcheck_differences.py $(EQCHECK_CONTAIN_FOLDER)/observed/report.json \
	       --ports $(EQCHECK_CONTAIN_PORTS) || \
	     { echo "eqcheck-contained: FAIL, a difference with them observed lies outside their next state, so the held run is left out"; exit 1; } ;; \
	  0) echo "eqcheck-contained: FAIL, a proof with them observed, where a difference at their next state was due, so the held run is left out"; exit 1 ;; \
	  2) echo "eqcheck-contained: FAIL, no answer with them observed within $(EQCHECK_BUDGET) s (exit 2), so the held run is left out"; exit 1 ;; \
	  *) echo "eqcheck-contained: FAIL, the run with them observed could not run (exit $$status), so the held run is left out"; exit 1 ;; \
	esac; \
	echo "eqcheck-contained: $(EQCHECK_CONTAIN) held"; \
	start=$$(date +%s); status=0; \
	EQCHECK_HOLD='$(EQCHECK_CONTAIN)' EQCHECK_BUDGET=$(EQCHECK_HELD_BUDGET) tools/eqcheck.sh $(EQCHECK_NETLIST) \
	  $(EQCHECK_CONTAIN_FOLDER)/held $(EQCHECK_STAGES) '$(EQCHECK_CONTAIN_FAULT)' || status=$$?; \
	held=$$(( $$(date +%s) - start )); \
	echo "eqcheck-contained: held run ended with exit $$status after $$held s"; \
	case $$status in \
	  0) ;; \
	  1) python3 tools/eqcheck_differences.py $(EQCHECK_CONTAIN_FOLDER)/held/report.json; \
	     echo "eqcheck-contained: FAIL, a difference with them held, where a proof was due"; exit 1 ;; \
	  2) echo "eqcheck-contained: FAIL, no answer with them held within $(EQCHECK_HELD_BUDGET) s (exit 2), where a proof was due"; exit 1 ;; \
	  *) echo "eqcheck-contained: FAIL, the run with them held could not run (exit $$status)"; exit 1 ;; \
	esac; \
	echo "eqcheck-contained: PASS, the netlist differs from the RTL at the next state of $(EQCHECK_CONTAIN) and nowhere else ($$observed s observed, $$held s held)"
equivalence-contained: eqcheck-contained

# Release 1.6's netlist against release 1.4's RTL, which is the repository's RTL with the RTL part
# of release 1.5's counters patch taken back. The packet error counters may differ, and the
# packet tracking registers beside them are watched. The runs take the repository's own
# synthesis stages as hints.
CONTAINMENT_PATCH ?= release_1_5/counters.patch
CONTAINMENT_FOLDER ?= $(BUILD)/containment
CONTAINMENT_RTL = $(CONTAINMENT_FOLDER)/release_1_4
CONTAINMENT_REGISTERS ?= u_west_port.malformed_count u_west_port.short_count u_west_port.long_count
CONTAINMENT_WATCH ?= u_west_port.mode u_west_port.remaining u_west_port.word_position
CONTAINMENT_BUDGET ?= 900
.PHONY: containment containment-bad containment-no-answer
containment:
	python3 scripts/rtl_before_patch.py $(CONTAINMENT_PATCH) $(CONTAINMENT_RTL)
	@if $(MAKE) --no-print-directory eqcheck-contained \
	  DESIGN_FILES='$(patsubst rtl/%,$(CONTAINMENT_RTL)/rtl/%,$(DESIGN_FILES))' \
	  EQUIVALENCE_REGISTERS='$(CONTAINMENT_REGISTERS)' EQUIVALENCE_WATCH='$(CONTAINMENT_WATCH)' \
	  EQUIVALENCE_FOLDER=$(CONTAINMENT_FOLDER) EQCHECK_BUDGET=$(CONTAINMENT_BUDGET); then \
	  echo "containment: PASS, the netlist differs from release 1.4's RTL at the next state of $(CONTAINMENT_REGISTERS) alone"; \
	else echo "containment: FAIL, the netlist against release 1.4's RTL (see the lines above)"; exit 1; fi

# Bad input: bit 0 of a watched register loads bit 1's next state. The containment check must
# fail, and its report must place the difference at that register's next state.
CONTAINMENT_FAULT ?= u_west_port.word_position[0]=u_west_port.word_position[1]
CONTAINMENT_FAULT_REGISTER = $(firstword $(subst [, ,$(firstword $(subst =, ,$(CONTAINMENT_FAULT)))))
CONTAINMENT_BAD_FOLDER = $(CONTAINMENT_FOLDER)-bad
containment-bad:
	@case " $(CONTAINMENT_WATCH) " in *" $(CONTAINMENT_FAULT_REGISTER) "*) ;; \
	  *) echo "containment-bad: FAIL, $(CONTAINMENT_FAULT_REGISTER) is not watched"; exit 1 ;; esac
	@mkdir -p $(CONTAINMENT_BAD_FOLDER); rm -f $(CONTAINMENT_BAD_FOLDER)/*/report.json; status=0; \
	$(MAKE) --no-print-directory containment EQUIVALENCE_FAULT='$(CONTAINMENT_FAULT)' \
	  CONTAINMENT_FOLDER=$(CONTAINMENT_BAD_FOLDER) > $(CONTAINMENT_BAD_FOLDER)/containment.log 2>&1 || status=$$?; \
	grep -E '^(eqcheck|rtl before patch)' $(CONTAINMENT_BAD_FOLDER)/containment.log | grep -v '^eqcheck_cut'; \
	if [ $$status -eq 0 ]; then echo "containment-bad: FAIL, the check passed with $(CONTAINMENT_FAULT)"; exit 1; fi; \
	for run in observed held; do \
	  report=$(CONTAINMENT_BAD_FOLDER)/$$run/report.json; \
	  if [ -f $$report ] && python3 tools/eqcheck_differences.py $$report \
	       --ports 'cut_d_$(subst .,_,$(CONTAINMENT_FAULT_REGISTER))*' > /dev/null; then \
	    echo "containment-bad: PASS, the check failed and its $$run run differs at the next state of $(CONTAINMENT_FAULT_REGISTER)"; \
	    exit 0; \
	  fi; \
	done; \
	echo "containment-bad: FAIL, the check failed without a difference at the next state of $(CONTAINMENT_FAULT_REGISTER) (see $(CONTAINMENT_BAD_FOLDER)/containment.log)"; \
	exit 1

# Bad input: a held run with a budget too short for any answer. The check must fail and say so.
CONTAINMENT_SHORT_BUDGET ?= 5
CONTAINMENT_NO_ANSWER_FOLDER = $(CONTAINMENT_FOLDER)-no-answer
containment-no-answer:
	@mkdir -p $(CONTAINMENT_NO_ANSWER_FOLDER); status=0; \
	$(MAKE) --no-print-directory containment EQUIVALENCE_HELD_BUDGET=$(CONTAINMENT_SHORT_BUDGET) \
	  CONTAINMENT_FOLDER=$(CONTAINMENT_NO_ANSWER_FOLDER) > $(CONTAINMENT_NO_ANSWER_FOLDER)/containment.log 2>&1 || status=$$?; \
	grep -E '^(eqcheck|rtl before patch)' $(CONTAINMENT_NO_ANSWER_FOLDER)/containment.log | grep -v '^eqcheck_cut'; \
	if [ $$status -eq 0 ]; then echo "containment-no-answer: FAIL, the check passed with a held run of $(CONTAINMENT_SHORT_BUDGET) s"; exit 1; \
	elif grep -q '^eqcheck-contained: FAIL, no answer with them held' $(CONTAINMENT_NO_ANSWER_FOLDER)/containment.log; then \
	  echo "containment-no-answer: PASS, the check failed because the held run had no answer"; \
	else echo "containment-no-answer: FAIL, the check failed for another reason (see $(CONTAINMENT_NO_ANSWER_FOLDER)/containment.log)"; exit 1; fi
