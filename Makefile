# Tondern-OIT build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/synth.mk
include flow/place.mk
include flow/route.mk
include flow/final.mk
include flow/equiv.mk
-include tb/bench.mk
include scripts/checks.mk
include eco/eco.mk
-include model/model.mk
-include $(sort $(wildcard tests/unit/*.mk))

help:
	@echo "make ci         checks that CI runs on every landing"
	@echo "make bench      testbench runs on the RTL"
	@echo "make unit       unit testbenches"
	@echo "make synth      synthesis of both levels"
	@echo "make place      floorplan and placement of both levels"
	@echo "make route      clock trees, routing, fill, GDS and the bank's views"
	@echo "make equiv      equivalence of the synthesized and placed netlists with the RTL"
	@echo "make early      sign-off of constraints on the placed levels"
	@echo "make model      protocol models (outside CI)"
	@echo "make final-timing  timing of both routed levels in every mode and corner, and their layout checks"
	@echo "make kit-eco    the late kit update and its ECO of both levels"
	@echo "make handoff    views of the frozen levels and of their ECO into build/handoff"
	@echo "make signoff    every level to GDS, the whole sign-off of each and the project's checks (outside CI)"

UNIT_TESTS = lane-test bank-test topdp-test control-test

unit: $(UNIT_TESTS)

synth: synth-bank synth-top

place: place-bank place-top

route: finish-bank finish-top

# Check the routed levels: macros, supplies, routing and slack
signoff-routed: signoff-routed-bank signoff-routed-top

signoff-routed-bank: finish-bank
	signoff run signoff/oit_bank.toml --only macros,grid,routing,slack -j 4 --out build/signoff/routed_bank

signoff-routed-top: finish-top
	signoff run signoff/oit_top.toml --only macros,grid,routing,slack -j 4 --out build/signoff/routed_top

# Check constraints and taps on the placed levels
early: build/oit_bank/3_place.def build/oit_top/3_place.def
	signoff run signoff/oit_bank.toml --early build/oit_bank/3_place.def --out build/signoff/early_bank
	signoff run signoff/oit_top.toml --early build/oit_top/3_place.def --out build/signoff/early_top

# Check the lock, the design description, the testbench, its coverage and its mutants
signoff-front:
	signoff run signoff/oit_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/front_bank
	signoff run signoff/oit_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/front_top

# Rebuild every level to GDS, frozen and after the kit update's ECO, and run the project's checks and
# the four whole sign-off runs, one at a time (each takes up to 18 GB; the top's about four hours).
# The kit margin reads the top's own sign-off extraction, so it runs after that run. Only when
# everything has passed do the release runs follow. Every step runs, and the target fails at the end
# if any failed.
SIGNOFF_CONFIGS = oit_bank oit_top oit_bank_eco oit_top_eco
SIGNOFF_CORES ?= 8

signoff:
	failed=0; \
	$(MAKE) route kit-eco || failed=1; \
	$(MAKE) check-floorplan checks equiv final-timing flat-timing kit-eco-ci kit-eco-kept || failed=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) --record || failed=1; \
	done; \
	$(MAKE) kit-margin || failed=1; \
	if [ $$failed = 0 ]; then \
	  for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) --release --out build/signoff/release/$$config \
	      || failed=1; \
	  done; \
	else \
	  echo "signoff: a step failed, so the release runs are not made"; \
	fi; \
	exit $$failed

# CI builds both levels first, then runs its checks three at a time, the kit update's ECO of both
# levels among them. The routed top's sign-off checks (over an hour) run in make signoff.
ci: route
	$(MAKE) -j3 ci-checks

ci-checks: signoff-front unit check-floorplan checks equiv early signoff-routed-bank final-timing final-timing-bad \
  kit-eco-ci patch-cone-bad equiv-top-base-bad

clean:
	rm -rf build/*

.PHONY: help unit synth place route early signoff-front signoff-routed signoff-routed-bank signoff-routed-top signoff \
  ci ci-checks clean
