# Tool command lines

# Synthesis
# Call as $(call SYNTHESIZE,top,folder,constraints,black boxes).
SYNTH_THREADS ?= 4
SYNTHESIZE = mkdir -p $(2) && set -o pipefail && \
	DESIGN=$(1) RESULTS_DIR=$(2) SDC_FILE=$(3) BLACKBOXES="$(4)" RTL_FILES="$(SYNTH_RTL)" \
	FLOW_HOME=$(FLOW_HOME) NUM_THREADS=$(SYNTH_THREADS) \
	gatesyn tools/synth.tcl 2>&1 | tee $(2)/synth.log

# Place and route
PLACE_ROUTE = laypnr -exit -no_splash -threads 4

# Clock tree options of the layout tool: skew bound and register clock slew at the slow corner
export CTS_ARGS = -max_skew 30 -max_slew 50

# Tool settings sourced before each timing repair
export REPAIR_HOOK = tools/hooks/repair.tcl

# Length bounds on the clock nets before global routing, for levels that set them
export CLOCK_ROUTE_HOOK = tools/hooks/clock_route.tcl

# Repair options of the ECO stage on the routed database
export ECO_HOOK = tools/hooks/eco.tcl

# Repair settings of the frozen levels' ECO stage only
export ECO_FROZEN_HOOK = tools/hooks/eco_frozen.tcl

# Simulation
# Call as $(call SIM_RUN,sources,top,seed).
SIMULATE = poppy sim
SIM_RUN = $(SIMULATE) $(1) --top $(2) --seed $(3)

# Equivalence
# Call as $(call EQUIV_PROVE,top,netlist,job name,stages folder of the same synthesis run).
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 300
EQUIV_WORK ?= build/equiv
EQUIV_PROVE = mkdir -p $(EQUIV_WORK)/$(1) && set -o pipefail && \
	TOP=$(1) NETLIST=$(2) JOB=$(3) STAGES=$(4) WORK=$(EQUIV_WORK)/$(1) \
	BLACKBOXES="$(EQUIV_BOXES_$(1))" CLOCKS="$(EQUIV_CLOCKS_$(1))" HELD="$(EQUIV_HELD)" \
	SCAN_OUTPUTS="$(EQUIV_SCAN_OUTPUTS)" SCAN_BOX_INPUTS="$(EQUIV_SCAN_BOX_INPUTS)" \
	RTL_FILES="$(SYNTH_RTL)" FLOW_HOME=$(FLOW_HOME) THREADS=$(EQUIV_THREADS) WALL=$(EQUIV_WALL) \
	tclsh tools/equiv.tcl 2>&1 | tee $(EQUIV_WORK)/$(1)/$(3).progress
