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

# Simulation
# Call as $(call SIM_RUN,sources,top,seed).
SIMULATE = poppy sim
SIM_RUN = $(SIMULATE) $(1) --top $(2) --seed $(3)

# Equivalence
PROVE_EQUIVALENT = eqcheck --config
