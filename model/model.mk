# Protocol models

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16 -pthread
MODEL_CHECKER_FLAGS ?= --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck
MODEL_NAMES := oit_tiles oit_lane

# Design rules that each model can switch off to show the check that catches it
TILES_HAZARDS := REFILL_WAITS_ACK REFILL_CHECKS_ALL_SLOTS QUEUE_UNTIL_FILLED VICTIM_IDLE_ONLY \
                 VICTIM_WAITS_ACK HOLD_BEHIND_QUEUE BUSY_COVERS_FILL STATUS_WITH_CREDITS
LANE_HAZARDS := FORWARD_THREE HEAD_IN_SORT COUNT_AT_ISSUE ROOM_COUNTS_FLIGHT

.PHONY: model model-hazards
.SECONDARY:

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_NAMES)))

# Generate the verifier
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $@"
	rumur $(MODEL_CHECKER_FLAGS) --output $@ $<

# Compile it
$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# Run it within five minutes
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "model: checking $*"
	@timeout 300 $< > $@.run 2>&1; status=$$?; \
	  grep -A4 '^Status' $@.run; tail -n 1 $@.run; \
	  if [ $$status -ne 0 ]; then echo "model: $* FAILED (exit $$status)"; exit 1; fi; \
	  mv $@.run $@; echo "model: $* passed"

# Each rule switched off must fail its model
model-hazards:
	@mkdir -p $(MODEL_BUILD)/hazards
	@failed=0; \
	for pair in $(addprefix oit_tiles:,$(TILES_HAZARDS)) $(addprefix oit_lane:,$(LANE_HAZARDS)); do \
	  name=$${pair%%:*}; rule=$${pair##*:}; \
	  base=$(MODEL_BUILD)/hazards/$$name.$$rule; \
	  echo "model-hazards: $$name without $$rule"; \
	  sed "s/^  $$rule: true;/  $$rule: false;/" $(MODEL_DIR)/$$name.m > $$base.m; \
	  rumur --quiet $(MODEL_CHECKER_FLAGS) --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.bin $$base.c || exit 1; \
	  timeout 300 $$base.bin > $$base.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	    echo "model-hazards: $$name without $$rule was NOT caught"; failed=1; \
	  else \
	    grep -m1 -E 'Assertion failed|invariant .* failed|undefined value|deadlock|liveness' $$base.log; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "model-hazards: every rule is needed"
