# Sequencer unit test

ROOT := ../../..
BUILD := $(ROOT)/build/rtl-control/sequencer
SOURCES := $(ROOT)/sim/asap7_icg.v $(ROOT)/sim/fakeregfile_128x64.v $(ROOT)/sim/fakeram_256x64.v \
  $(ROOT)/rtl/amc_clock_gate.sv $(ROOT)/rtl/amc_hist_ram.sv $(ROOT)/rtl/amc_template_ram.sv \
  $(ROOT)/rtl/amc_lane.sv $(ROOT)/rtl/amc_sequencer.sv sequencer_tb.sv

.PHONY: run
run: $(BUILD)/Vsequencer_tb
	$(BUILD)/Vsequencer_tb | tee $(BUILD)/run.log
	grep -q "SEQUENCER TEST PASS" $(BUILD)/run.log

$(BUILD)/Vsequencer_tb: $(SOURCES)
	verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module sequencer_tb -Mdir $(BUILD) $(SOURCES)
