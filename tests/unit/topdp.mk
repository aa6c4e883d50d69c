# Top-level datapath unit test

TOPDP_BUILD ?= build/topdp
TOPDP_SEEDS ?= 1 2 3
TOPDP_PLUSARGS := +period_ns=0.869
TOPDP_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TOPDP_SOURCES := rtl/oit_pkg.sv rtl/oit_reset_sync.sv rtl/oit_clock_gate.sv $(TOPDP_CELL_MODELS) \
                 rtl/oit_regfile_128x64.sv models/fakeregfile_128x64.v \
                 rtl/oit_port_stage.sv rtl/oit_input_stage.sv rtl/oit_lane_fifo.sv rtl/oit_crossbar.sv \
                 rtl/oit_alloc_counter.sv rtl/oit_queue_bank.sv rtl/oit_writeout_queue.sv \
                 rtl/oit_write_port.sv rtl/oit_top.sv tests/unit/oit_top_dp_tb.sv
TOPDP_BINARY := $(TOPDP_BUILD)/verilator/Voit_top_dp_tb

.PHONY: topdp-test topdp-test-verilator topdp-test-sim

# The testbench carries its own bank and control models, so the real ones stay out of the source list.
topdp-test: topdp-test-verilator topdp-test-sim

# Build the testbench in Verilator
$(TOPDP_BINARY): $(TOPDP_SOURCES)
	@mkdir -p $(TOPDP_BUILD)
	@echo "topdp: building the testbench in Verilator"
	verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module oit_top_dp_tb -Mdir $(TOPDP_BUILD)/verilator -o Voit_top_dp_tb $(TOPDP_SOURCES) \
	  > $(TOPDP_BUILD)/verilator_build.log 2>&1 \
	  || { tail -n 30 $(TOPDP_BUILD)/verilator_build.log; exit 1; }

# Run every seed in Verilator
topdp-test-verilator: $(TOPDP_BINARY)
	@for seed in $(TOPDP_SEEDS); do \
	  log=$(TOPDP_BUILD)/verilator_seed$$seed.log; \
	  echo "topdp: Verilator, seed $$seed"; \
	  $(TOPDP_BINARY) +verilator+seed+$$seed $(TOPDP_PLUSARGS) > $$log 2>&1 \
	    || { grep -E 'ERROR|FAIL' $$log | head -n 20; echo "topdp: see $$log"; exit 1; }; \
	  grep -E '^\[.*\] (latency|throughput)' $$log; \
	  grep -q '^TOPDP PASS' $$log || { grep -E 'ERROR|FAIL' $$log | head -n 20; echo "topdp: see $$log"; exit 1; }; \
	done

# Run every seed in the simulator
# SIM_RUN comes from the tool include and takes the sources, the top and the seed.
topdp-test-sim:
	@test -n '$(value SIM_RUN)' || { echo "topdp: SIM_RUN is not defined, include the tool settings first"; exit 1; }
	@mkdir -p $(TOPDP_BUILD)
	@for seed in $(TOPDP_SEEDS); do \
	  log=$(TOPDP_BUILD)/sim_seed$$seed.log; \
	  echo "topdp: simulator, seed $$seed"; \
	  $(call SIM_RUN,$(TOPDP_SOURCES) $(TOPDP_PLUSARGS),oit_top_dp_tb,$$seed) > $$log 2>&1 \
	    || { grep -E 'ERROR|FAIL' $$log | head -n 20; echo "topdp: see $$log"; exit 1; }; \
	  grep -q '^TOPDP PASS' $$log || { grep -E 'ERROR|FAIL' $$log | head -n 20; echo "topdp: see $$log"; exit 1; }; \
	done
