# Tool commands

# Synthesis
SYNTHESIZE = gatesyn
SYNTH_RUN = $(SYNTHESIZE) tools/synth.tcl
SYNTH_SUMMARY = grep -h "FLOW-040" $(BUILD)/synth/log.txt || true

# Place and route, for the flow scripts and the layout checks
PLACE_ROUTE = laypnr -no_splash -threads $(THREADS) -exit

# Simulation
SIMULATE = poppy
SIM_THREADS = 4
# Run a file list from X in four states: $(call SIM_RTL,FILES.f,TOP)
SIM_RTL = $(SIMULATE) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -f $(1) --top $(2)
# Run a netlist with the kit's cell models and no specify blocks
SIM_NETLIST = $(SIMULATE) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify -f $(1) --top $(2)

# Equivalence of a netlist with the RTL
EQUIVALENCE = bash tools/equiv.sh

# Tool versions, for the build record
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# Bench build with Verilator's options, for the ECO's mutant runs
VERILATE = $(SIMULATE) verilate
