# Tool commands for the flow makefiles. Nothing outside tools/ names the tools themselves.

TOOL_THREADS ?= 4

# Synthesis: tools/synth.tcl reads SYNTH_* from the environment
SYNTH := gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)

# Place and route takes OpenROAD scripts
PNR := laypnr -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# Simulator
SIM := poppy

# Equivalence of the last slice netlist with the RTL: NETLIST STAGES WORK RTL...
EQUIVALENCE_SLICE := tools/eqcheck_slice.sh
EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

# Fails on a constraint that matched nothing or a line that the tool could not run: LOG
LOG_CHECK := tools/check_log.sh

TOOL_VERSIONS := $(SYNTH_VERSION) / $(PNR_VERSION) / $(EQCHECK_VERSION)
