# Exhaustive phase unit test

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/rtl-stats/phase
VERILATOR ?= verilator
JOBS ?= 3

HARNESS := $(BUILD)/obj/phase_tb
EXPECTED := $(BUILD)/expected_phase.bin
SPOILED := $(BUILD)/spoiled_phase.bin

.PHONY: test fail-check clean

test: $(HARNESS) $(EXPECTED)
	$(HARNESS) $(EXPECTED)

# Check that a wrong expected file makes the comparison fail
fail-check: $(HARNESS) $(SPOILED)
	@if $(HARNESS) $(SPOILED); then \
		echo "FAIL: the comparison passed a spoiled expected file"; exit 1; \
	else \
		echo "PASS: the comparison rejected the spoiled expected file"; \
	fi

$(HARNESS): $(ROOT)/rtl/amc_phase.sv phase_tb.cpp
	mkdir -p $(BUILD)
	$(VERILATOR) --cc --exe --build -O3 -j $(JOBS) --Mdir $(BUILD)/obj -o phase_tb \
		$(ROOT)/rtl/amc_phase.sv $(abspath phase_tb.cpp)

$(EXPECTED): $(ROOT)/model/amc_model.py expected_phase.py
	mkdir -p $(BUILD)
	python3 expected_phase.py $@

$(SPOILED): $(ROOT)/model/amc_model.py expected_phase.py
	mkdir -p $(BUILD)
	python3 expected_phase.py --corrupt 3 $@

clean:
	rm -rf $(BUILD)
