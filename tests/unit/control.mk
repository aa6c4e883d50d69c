# Control unit test

CONTROL_BUILD ?= build/control
CONTROL_SEEDS ?= 1 2 3
CONTROL_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CONTROL_SOURCES := rtl/oit_pkg.sv rtl/oit_sync.sv rtl/oit_reset_sync.sv rtl/oit_clock_gate.sv \
                   $(CONTROL_CELL_MODELS) rtl/oit_axi_queue.sv \
                   rtl/oit_axi_arbiter.sv rtl/oit_axi_master.sv rtl/oit_reg_crossing.sv \
                   rtl/oit_ahb_slave.sv rtl/oit_registers.sv rtl/oit_flush_sequencer.sv \
                   rtl/oit_restart_sequencer.sv rtl/oit_control.sv tests/unit/oit_control_tb.sv
CONTROL_BINARY := $(CONTROL_BUILD)/verilator/Voit_control_tb

.PHONY: control-test control-test-verilator control-test-sim

control-test: control-test-verilator control-test-sim

# Build the testbench in Verilator
# The testbench keeps time in picoseconds so that the 869 ps core clock is exact.
$(CONTROL_BINARY): $(CONTROL_SOURCES)
	@mkdir -p $(CONTROL_BUILD)
	@echo "control: building the testbench in Verilator"
	verilator --binary --timing --assert -j 4 --timescale 1ps/100fs -Wno-fatal --top-module oit_control_tb \
	  -Mdir $(CONTROL_BUILD)/verilator -o Voit_control_tb $(CONTROL_SOURCES) \
	  > $(CONTROL_BUILD)/verilator_build.log 2>&1 \
	  || { tail -n 30 $(CONTROL_BUILD)/verilator_build.log; exit 1; }

# Run every seed in Verilator
control-test-verilator: $(CONTROL_BINARY)
	@for seed in $(CONTROL_SEEDS); do \
	  log=$(CONTROL_BUILD)/verilator_seed$$seed.log; \
	  echo "control: Verilator, seed $$seed"; \
	  $(CONTROL_BINARY) +seed=$$seed > $$log 2>&1 \
	    || { grep -E 'ERROR|FAIL' $$log | head -n 20; echo "control: see $$log"; exit 1; }; \
	  grep -q '^TEST PASS' $$log || { echo "control: no pass line in $$log"; exit 1; }; \
	done

# Run every seed in the simulator
# SIM_RUN comes from the tool include and takes the sources, the top and the seed.
control-test-sim:
	@test -n '$(value SIM_RUN)' || { echo "control: SIM_RUN is not defined, include the tool settings first"; exit 1; }
	@mkdir -p $(CONTROL_BUILD)
	@for seed in $(CONTROL_SEEDS); do \
	  log=$(CONTROL_BUILD)/sim_seed$$seed.log; \
	  echo "control: simulator, seed $$seed"; \
	  $(call SIM_RUN,$(CONTROL_SOURCES) +seed=$$seed,oit_control_tb,$$seed) > $$log 2>&1 \
	    || { grep -E 'ERROR|FAIL' $$log | head -n 20; echo "control: see $$log"; exit 1; }; \
	  grep -q '^TEST PASS' $$log || { echo "control: no pass line in $$log"; exit 1; }; \
	done
