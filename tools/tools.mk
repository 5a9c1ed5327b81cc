# Tool commands of the build

# Synthesis
SYNTH = gatesyn
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)
RUN_SYNTH = $(SYNTH) tools/synth.tcl

# Place and route
PNR = laypnr -no_splash -exit -threads $(THREADS)
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -n 1)

# Simulation
SIM = poppy sim
SIM_VERSION := $(shell poppy --version 2>/dev/null | head -n 1)
RUN_SIM = tclsh tools/sim.tcl

# Equivalence
EQUIV = eqcheck
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)
RUN_EQUIV = tclsh tools/equiv.tcl

# Stop a recipe whose tool is missing
need_tool = @test -n '$(1)' || { echo "$(2) is not installed"; exit 1; }

# Gate-level runs of the routed netlist, with cell models written from Liberty
CELL_MODELS = gatesyn models
RUN_NETSIM = tclsh tools/netsim.tcl
