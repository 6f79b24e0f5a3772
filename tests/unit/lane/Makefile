# Lane unit test

ROOT := ../../..
BUILD := $(ROOT)/build/rtl-control/lane
SOURCES := $(ROOT)/sim/asap7_icg.v $(ROOT)/sim/fakeregfile_128x64.v \
  $(ROOT)/rtl/amc_clock_gate.sv $(ROOT)/rtl/amc_hist_ram.sv $(ROOT)/rtl/amc_lane.sv lane_tb.sv

.PHONY: run
run: $(BUILD)/Vlane_tb
	$(BUILD)/Vlane_tb | tee $(BUILD)/run.log
	grep -q "LANE TEST PASS" $(BUILD)/run.log

$(BUILD)/Vlane_tb: $(SOURCES)
	verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lane_tb -Mdir $(BUILD) $(SOURCES)
