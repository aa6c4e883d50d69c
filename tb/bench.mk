# Testbench runs

BENCH_TESTS := workload lockstep latency same_pixel evict flush exhaust backpressure core_reset fabric_reset restart random
BENCH_DIR := build/tb
BENCH_PERIOD := +period_ns=0.869
BENCH_SEED ?= 1
BENCH_SOURCES := tb/bench.f $(wildcard tb/*.sv) $(wildcard rtl/*.sv) $(wildcard models/*.v)

.PHONY: bench bench-sim

# Build the bench once, as sign-off does
$(BENCH_DIR)/obj/Voit_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --top-module oit_tb -f tb/bench.f -Mdir $(BENCH_DIR)/obj -j 4 \
		> $(BENCH_DIR)/build.log 2>&1 || (tail -n 20 $(BENCH_DIR)/build.log; exit 1)

# Run every test from the repository root; a run passes on a last line of BENCH PASS
bench: $(BENCH_DIR)/obj/Voit_tb
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Voit_tb +verilator+seed+$(BENCH_SEED) +test=$$test $(BENCH_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	  printf '%-14s %-11s %6.2f s  %s\n' $$test "$$last" $$seconds "$$(grep '^FIGURE' $$log | head -n 1)"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' $$log; then failed=1; fi; \
	done; \
	exit $$failed

# The same runs in the four-state simulator
bench-sim:
	@mkdir -p $(BENCH_DIR)/sim
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/sim/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(call SIM_RUN,-f tb/bench.f,oit_tb,$(BENCH_SEED)) +test=$$test $(BENCH_PERIOD) > $$log 2>&1 || failed=1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -E '^(BENCH|ERROR)' $$log | tail -n 1); \
	  printf '%-14s %-11s %6.2f s  %s\n' $$test "$$last" $$seconds "$$(grep '^FIGURE' $$log | head -n 1)"; \
	  if [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	exit $$failed
