# Lane unit test

LANE_BUILD ?= build/lane
LANE_SEEDS ?= 1 2 3
LANE_SOURCES := rtl/oit_pkg.sv rtl/oit_regfile_64x64.sv models/fakeregfile_64x64.v \
                rtl/oit_lane.sv tests/unit/oit_lane_tb.sv
LANE_BINARY := $(LANE_BUILD)/verilator/Voit_lane_tb

.PHONY: lane-test lane-test-verilator lane-test-sim

lane-test: lane-test-verilator lane-test-sim

# Build the testbench in Verilator
$(LANE_BINARY): $(LANE_SOURCES)
	@mkdir -p $(LANE_BUILD)
	@echo "lane: building the testbench in Verilator"
	verilator --binary --timing --assert -j 4 --top-module oit_lane_tb -Mdir $(LANE_BUILD)/verilator \
	  -o Voit_lane_tb $(LANE_SOURCES) > $(LANE_BUILD)/verilator_build.log 2>&1 \
	  || { tail -n 30 $(LANE_BUILD)/verilator_build.log; exit 1; }

# Run every seed in Verilator
lane-test-verilator: $(LANE_BINARY)
	@for seed in $(LANE_SEEDS); do \
	  log=$(LANE_BUILD)/verilator_seed$$seed.log; \
	  echo "lane: Verilator, seed $$seed"; \
	  $(LANE_BINARY) +verilator+seed+$$seed > $$log 2>&1 \
	    || { grep -E 'ERROR|FAIL|watchdog' $$log | head -n 20; echo "lane: see $$log"; exit 1; }; \
	  grep -E 'passed, [0-9]+ failed' $$log || { echo "lane: no result line in $$log"; exit 1; }; \
	done

# Run every seed in the simulator
# SIM_RUN comes from the tool include and takes the sources, the top and the seed.
lane-test-sim:
	@test -n '$(value SIM_RUN)' || { echo "lane: SIM_RUN is not defined, include the tool settings first"; exit 1; }
	@mkdir -p $(LANE_BUILD)
	@for seed in $(LANE_SEEDS); do \
	  log=$(LANE_BUILD)/sim_seed$$seed.log; \
	  echo "lane: simulator, seed $$seed"; \
	  $(call SIM_RUN,$(LANE_SOURCES),oit_lane_tb,$$seed) > $$log 2>&1 \
	    || { grep -E 'ERROR|FAIL|watchdog' $$log | head -n 20; echo "lane: see $$log"; exit 1; }; \
	  grep -E 'passed, [0-9]+ failed' $$log || { echo "lane: no result line in $$log"; exit 1; }; \
	done
