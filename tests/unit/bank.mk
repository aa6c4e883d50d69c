# Bank unit test

BANK_BUILD ?= build/bank
BANK_TESTS := resident evict_refill five_tiles flush index_starvation node_backpressure restart core_reset random
BANK_SOURCES := \
  rtl/oit_pkg.sv \
  models/fakeregfile_64x64.v \
  models/fakeregfile_128x64.v \
  rtl/oit_regfile_64x64.sv \
  rtl/oit_regfile_128x64.sv \
  rtl/oit_lane.sv \
  rtl/oit_bank_arbiter.sv \
  rtl/oit_bank_input.sv \
  rtl/oit_bank_directory.sv \
  rtl/oit_bank_fill_queue.sv \
  rtl/oit_bank_fill_engine.sv \
  rtl/oit_bank_evict_engine.sv \
  rtl/oit_bank_index_fifo.sv \
  rtl/oit_bank_node_arbiter.sv \
  rtl/oit_bank.sv \
  tests/unit/oit_bank_tb.sv

BANK_SEED ?= 1

UNIT_TESTS += bank-test

.PHONY: bank-test bank-test-verilator bank-test-sim

bank-test: bank-test-verilator bank-test-sim

# Build once, then run every test and stop at the first failure
bank-test-verilator: $(BANK_BUILD)/vl/Voit_bank_tb
	@for test in $(BANK_TESTS); do \
	  log=$(BANK_BUILD)/verilator_$$test.log; \
	  $(BANK_BUILD)/vl/Voit_bank_tb +verilator+seed+$(BANK_SEED) +test=$$test > $$log 2>&1 || true; \
	  if grep -q "^BANK TEST PASS" $$log && ! grep -q "ERROR" $$log; then \
	    echo "bank: Verilator, $$test passed"; \
	  else \
	    tail -n 20 $$log; \
	    echo "bank: Verilator, $$test failed, see $$log"; \
	    exit 1; \
	  fi; \
	done

# Run every test in the simulator
# SIM_RUN comes from the tool include and takes the sources, the top and the seed.
bank-test-sim:
	@test -n '$(value SIM_RUN)' || { echo "bank: SIM_RUN is not defined, include the tool settings first"; exit 1; }
	@mkdir -p $(BANK_BUILD)
	@for test in $(BANK_TESTS); do \
	  log=$(BANK_BUILD)/sim_$$test.log; \
	  $(call SIM_RUN,$(BANK_SOURCES) +test=$$test,oit_bank_tb,$(BANK_SEED)) > $$log 2>&1 || true; \
	  if grep -q "^BANK TEST PASS" $$log && ! grep -q "ERROR" $$log; then \
	    echo "bank: simulator, $$test passed"; \
	  else \
	    tail -n 20 $$log; \
	    echo "bank: simulator, $$test failed, see $$log"; \
	    exit 1; \
	  fi; \
	done

$(BANK_BUILD)/vl/Voit_bank_tb: $(BANK_SOURCES) tests/unit/bank.mk
	mkdir -p $(BANK_BUILD)
	verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module oit_bank_tb -Mdir $(BANK_BUILD)/vl $(BANK_SOURCES)

