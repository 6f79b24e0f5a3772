# Tool commands of the flow

SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)
SYNTH_SUMMARY = grep -h 'FLOW-040'
# The stamps name the command without its thread count, which leaves the results as they are
PNR_TOOL = laypnr -exit -no_splash
PNR_RUN = $(PNR_TOOL) -threads $(THREADS)

# Hooks: a layout stage sources HOOK_<STAGE> at its end where one is set
PNR_HOOK_FILES = $(wildcard tools/hooks/*.tcl)
# The clock tree stage sources HOOK_CTS_SETTINGS before it builds the tree
export HOOK_CTS_SETTINGS = $(abspath tools/hooks/cts_settings.tcl)

# Extraction keeps its parasitics where the route left faults
export EXTRACT_OPTIONS = -allow_connection_faults
