# Tool commands for the Makefile and flow/flow.mk. Nothing outside tools/
# names a tool, so a change of tools touches only this folder.

TOOL_THREADS := 4

# Synthesis: tools/synth.tcl with key=value words, then the hook that puts
# every clock gate's test enable on scan_en and holds the SLVT share
SYNTH_RUN := gatesyn tools/synth.tcl threads=$(TOOL_THREADS)
SYNTH_HOOK := python3 tools/synth_hook.py
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Equivalence: tools/equiv.sh with key=value words, which writes the job
EQUIV_RUN := TOOL_THREADS=$(TOOL_THREADS) tools/equiv.sh
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# Place and route: a Tcl script in OpenROAD's commands
PNR_RUN := laypnr -no_init -no_splash -exit -threads $(TOOL_THREADS)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
# A layout script that sets ::route_nets and ::route_layers sources this to
# keep those nets to those layers
PNR_ROUTE_LAYERS_HOOK := tools/route_layers.tcl

# Simulation: poppy sim takes a file list, the top and a seed
SIM_RUN := poppy sim
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# Start state of every register and memory in the listed modules, in place
# of X: $(call SIM_RANDOM_START,seed,modules) or $(call SIM_ONES_START,modules).
# Each instance draws its own random values.
SIM_RANDOM_START = --two-state=random:$(1) $(addprefix --two-state-module ,$(2))
SIM_ONES_START = --two-state=1 $(addprefix --two-state-module ,$(1))

# Reports in Verilator's words, so that the lockstep verdict finds a failed
# assertion ("%Error: FILE:LINE: Assertion failed in SCOPE") with one
# pattern in the logs of both runners
SIM_VERILATOR_MESSAGES := --messages verilator

# The first error ends the run, so a failed assertion is its last report
SIM_STOP_AT_ERROR := --stop-after-errors 1

TOOL_VERSIONS := $(SYNTH_VERSION) / $(EQUIV_VERSION) / $(PNR_VERSION) / $(SIM_VERSION)

# The four tools must be on PATH
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null 2>&1 || { echo "tools: $$tool is not installed" >&2; exit 1; }; \
	done
