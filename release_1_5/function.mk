# Release 1.5: packet error counters that stop at 255, in a patched copy of the sources

R15 ?= build/r15
R15_SRC = $(R15)/src
R15_PATCH = release_1_5/counters.patch
R15_DESIGN ?= release_1_5/design.json
R15_BASE = $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard model/*.py) $(wildcard model/tests/*.py) \
  tests/cases/README.rst
R15_JSON = python3 -c 'import json; design = json.load(open("$(R15_DESIGN)")); print($(1))'
R15_FILES = $(shell $(call R15_JSON,"\n".join(design["files"])))

.PHONY: r15-src r15-bench r15-mutants
r15-src: $(R15_SRC)/design.done

# Patched copy of the sources, with every run's vectors generated again
$(R15)/stamps/src.stamp: FORCE
	@$(STAMP) $@ $(R15_PATCH) $(R15_BASE)
$(R15_SRC)/design.done: $(R15)/stamps/src.stamp
	rm -rf $(R15_SRC)
	mkdir -p $(R15_SRC)/tests
	cp -r rtl tb model $(R15_SRC)/
	cp -r tests/cases $(R15_SRC)/tests/
	find $(R15_SRC) -name __pycache__ -prune -exec rm -rf {} +
	patch -s -p1 -d $(R15_SRC) < $(R15_PATCH)
	rm -f $(R15_SRC)/tests/cases/*.hex
	python3 $(R15_SRC)/model/gen_cases.py --out $(R15_SRC)/tests/cases > $(R15)/cases.log 2>&1 \
	  || (cat $(R15)/cases.log; exit 1)
	@cat $(R15)/cases.log
	@changed=0; \
	for file in tests/cases/*.hex; do \
	  cmp -s $$file $(R15_SRC)/$$file || { echo "r15-src: $$file differs from release 1.4's"; changed=$$((changed + 1)); }; \
	done; \
	echo "r15-src: $$changed of $$(ls tests/cases/*.hex | wc -l) vector files of release 1.4 changed"
	touch $@

# Every run of the patched design's bench at RTL, as the sign-off runs it: from the project's
# root, with the first clock's period added last
R15_BENCH = $(R15)/bench
r15-bench: $(R15_SRC)/design.done
	@rm -rf $(R15_BENCH)
	@mkdir -p $(R15_BENCH)
	@$(call R15_JSON,"\n".join(design["files"] + "$(MACRO_MODELS) sim/asap7_icg.v".split() \
	  + design["bench"]["files"])) > $(R15_BENCH)/files.f
	@$(call R15_JSON,"\n".join(design["bench"]["plusargs"])) > $(R15_BENCH)/plusargs.txt
	@$(call R15_JSON,design["clocks"][0]["period_ns"]) > $(R15_BENCH)/period.txt
	@$(call R15_JSON,design["bench"]["top"]) > $(R15_BENCH)/top.txt
	@command='$(subst {files},$(R15_BENCH)/files.f,$(subst {seed},1,$(SIM_RTL)))'; \
	top=$$(cat $(R15_BENCH)/top.txt); period=$$(cat $(R15_BENCH)/period.txt); \
	runs=0; failed=""; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	  [ -n "$$name" ] || name=run$$runs; \
	  runs=$$((runs + 1)); \
	  log=$(R15_BENCH)/$$name.log; \
	  start=$$(date +%s); \
	  echo "$$command" | sed "s#{top}#$$top#; s#{plusargs}#$$plusargs +period_ns=$$period#" > $$log.cmd; \
	  sh $$log.cmd < /dev/null > $$log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "r15-bench: $$name PASS, $$(sed -n 's/.*: \([0-9]* cycles compared\)/\1/p' $$log), $$seconds s"; \
	  else \
	    echo "r15-bench: $$name FAIL, $$(grep -m 1 -E '^[^ ]+: [0-9]+ mismatches$$|^ERROR' $$log || tail -n 1 $$log), log in $$log"; \
	    failed="$$failed $$name"; \
	  fi; \
	done < $(R15_BENCH)/plusargs.txt; \
	if [ $$runs -eq 0 ]; then echo "r15-bench: FAIL, no runs in $(R15_DESIGN)"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "r15-bench: FAIL,$$failed"; exit 1; fi; \
	echo "r15-bench: PASS, $$runs runs"

# Hand-made mutants of the counters, each of which the patched testbench must catch
# (R15_MUTANTS_INERT=--inert adds one that changes no logic, to see the check fail). One
# simulator thread for each of four jobs keeps the mutants to four threads.
R15_MUTANTS_INERT ?=
R15_MUTANT_TESTS ?= packets
R15_MUTANT_JOBS ?= 4
r15-mutants: SIM_THREADS = 1
r15-mutants: $(R15_SRC)/design.done
	SIM_RTL='$(SIM_RTL)' python3 release_1_5/mutants.py --source $(R15_SRC) --design $(R15_FILES) \
	  --models $(MACRO_MODELS) sim/asap7_icg.v --cases $(R15_SRC)/tests/cases --out $(R15)/mutants \
	  --tests $(R15_MUTANT_TESTS) --jobs $(R15_MUTANT_JOBS) $(R15_MUTANTS_INERT)
