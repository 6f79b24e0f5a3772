# Input stage unit test

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/rtl-stats/input_stage
VERILATOR ?= verilator
JOBS ?= 3
SEEDS ?= 1 2 3

HARNESS := $(BUILD)/obj/input_stage_tb
SOURCES := $(ROOT)/rtl/amc_input_stage.sv $(ROOT)/rtl/amc_phase.sv $(ROOT)/rtl/amc_clock_gate.sv \
	$(ROOT)/sim/asap7_icg.v

.PHONY: test clean

test: $(HARNESS) $(foreach s,$(SEEDS),$(BUILD)/vectors_$(s).txt)
	@for s in $(SEEDS); do \
		echo "seed $$s"; \
		$(HARNESS) $(BUILD)/vectors_$$s.txt || exit 1; \
	done

$(HARNESS): $(SOURCES) input_stage_tb.cpp
	mkdir -p $(BUILD)
	$(VERILATOR) --cc --exe --build -O3 -j $(JOBS) -Wno-fatal -Wno-LATCH --top-module amc_input_stage \
		--Mdir $(BUILD)/obj -o input_stage_tb $(SOURCES) $(abspath input_stage_tb.cpp)

$(BUILD)/vectors_%.txt: gen_input_stage.py $(ROOT)/model/amc_model.py
	mkdir -p $(BUILD)
	python3 gen_input_stage.py --seed $* $@

clean:
	rm -rf $(BUILD)
