# Tool commands for the flow; the Makefile calls only these variables and functions.

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export PLATFORM_DIR
SYNTH_THREADS ?= 4
FLOW_THREADS ?= 8

# synthesis: $(call synthesize,RTL files,SDC files,output folder,top parameters[,top[,macros]]);
# the top and its macros default to the base's
synthesize = SYNTH_RTL="$(1)" SYNTH_TOP=$(or $(5),mar_top) SYNTH_SDC="$(2)" SYNTH_OUT=$(3) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PARAMS="$(4)" SYNTH_MACROS="$(or $(6),fakeram_256x128 fakeram7_256x32)" \
	gatesyn tools/synth.tcl

# the summary lines of a synthesis log: $(call synth_summary,log)
synth_summary = grep -aE "FLOW-040|^cells|^area|worst slack" $(1)

# An SDC line that synthesis cannot run is only a warning there: $(call synth_sdc_failed,log)
synth_sdc_failed = grep -a "SDC-002.*constraints/" $(1)

# layout step: $(call layout,script); the scripts source LAYOUT_HOOKS for the tool's own settings
LAYOUT_FILES := tools/layout_hooks.tcl
layout = env FLOW_THREADS=$(FLOW_THREADS) LAYOUT_HOOKS=$(LAYOUT_FILES) laypnr -exit $(1)

# simulation: $(call simulate,file list,testbench top,seed)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# unit bench simulation on at most SIM_THREADS threads; sources without a time unit of
# their own (the RTL and the models) take 1ps/1ps: $(call simulate_unit,file list,testbench top,seed)
SIM_THREADS ?= 4
simulate_unit = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	--timescale 1ps/1ps

# option of simulate_unit that starts every register at 0 instead of unknown
SIM_ZERO_START := --x-initial 0

# equivalence: $(call equivalence,job file)
equivalence = eqcheck --config $(1)

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
