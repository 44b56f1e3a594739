# Tool commands

# Synthesis
SYNTHESIZE = gatesyn
SYNTH_RUN = $(SYNTHESIZE) tools/synth.tcl
SYNTH_SUMMARY = grep -h "FLOW-040" $(BUILD)/synth/log.txt || true

# Place and route, for the flow scripts and the layout checks
PLACE_ROUTE = laypnr -no_splash -threads $(THREADS) -exit

# Simulation
SIMULATE = poppy

# Equivalence of a netlist with the RTL
EQUIVALENCE = bash tools/equiv.sh

# Tool versions, for the build record
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
