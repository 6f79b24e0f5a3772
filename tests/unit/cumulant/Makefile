# Cumulant engine unit test

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/rtl-stats/cumulant
VERILATOR ?= verilator
JOBS ?= 3
SEEDS ?= 1 2 3 4 5 6

HARNESS := $(BUILD)/obj/cumulant_tb
SOURCES := $(ROOT)/rtl/amc_cumulant.sv $(ROOT)/rtl/amc_clock_gate.sv $(ROOT)/sim/asap7_icg.v

.PHONY: test clean

test: $(HARNESS) $(foreach s,$(SEEDS),$(BUILD)/vectors_$(s).txt)
	@for s in $(SEEDS); do \
		echo "seed $$s"; \
		$(HARNESS) $(BUILD)/vectors_$$s.txt $(BUILD)/log_$$s.txt || exit 1; \
		python3 cumulant_test.py check $(BUILD)/vectors_$$s.txt --log $(BUILD)/log_$$s.txt \
			--seed $$s || exit 1; \
	done

$(HARNESS): $(SOURCES) cumulant_tb.cpp
	mkdir -p $(BUILD)
	$(VERILATOR) --cc --exe --build -O3 -j $(JOBS) -Wno-fatal -Wno-LATCH --public-flat-rw \
		--top-module amc_cumulant --Mdir $(BUILD)/obj -o cumulant_tb $(SOURCES) \
		$(abspath cumulant_tb.cpp)

$(BUILD)/vectors_%.txt: cumulant_test.py $(ROOT)/model/amc_model.py
	mkdir -p $(BUILD)
	python3 cumulant_test.py generate $@ --seed $*

clean:
	rm -rf $(BUILD)
