# Tinian-PTW tool commands, included by the Makefile

THREADS ?= 4

# Synthesis: the script reads its inputs from the environment
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)
SYNTH_SCRIPT := tools/synth.tcl
# $(call synthesize,top,file list,include folders,constraints,output folder)
synthesize = SYNTH_TOP=$(1) SYNTH_FILES=$(2) SYNTH_INCLUDE="$(3)" SYNTH_SDC=$(4) SYNTH_OUT=$(5) \
	SYNTH_THREADS=$(THREADS) gatesyn $(SYNTH_SCRIPT)

# Place and route: flow scripts in OpenROAD's commands, with this tool's own settings in the hooks
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -n 1)
LAYOUT_HOOKS := $(wildcard tools/hooks/*.tcl)
# $(call layout,script)
layout = FLOW_HOOKS=tools/hooks laypnr -exit $(1)

TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT) $(LAYOUT_HOOKS)

# Simulation of a netlist with the kit's cell models, from a random start as sign-off does
# $(call simulate,file list,top,plusargs)
simulate = poppy sim -f $(1) -I tb --top $(2) -nospecify --timescale 1ns/1ps -initreg random:1 \
	--threads $(THREADS) --build-threads $(THREADS) $(3)
# The same run writing each net's activity as SAIF from a start time
# $(call simulate_activity,file list,top,plusargs,scope,start in ns,SAIF file)
simulate_activity = $(call simulate,$(1),$(2),$(3)) --activity $(6) --activity-scope $(4) \
	--activity-from $$(python3 -c 'import sys; print(round(float(sys.argv[1]) * 1000))' $(5))

# Four-state simulation: $(SIM4) FILE_LIST TOP [PLUSARGS..], exit 1 on $error or a failed assertion
SIM4 := tools/sim4.sh

# Stop early when a tool of the flow is missing
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck
tools-check:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool >/dev/null || { echo "make: $$tool is not installed"; exit 1; }; done
