# Final timing and layout checks of the routed levels

CHECK_FINAL = python3 scripts/check_final.py --layout build --pending signoff/pending

# Time each level in one session a mode, so that the two can run side by side under make -j. The func
# session also checks the routing, the supplies and the placement. The sessions depend on no
# database, because a rule on 6_final.odb would start the whole flow of the level over whenever an
# earlier stage is out of date. The gate fails on tables older than the database instead.
FINAL_SESSIONS = $(foreach level,oit_bank oit_top,final-session-$(level)-func final-session-$(level)-shift)

$(filter %-func,$(FINAL_SESSIONS)): final-session-%-func:
	$(call PNR_STAGE,$*,final_timing,MODE=func LAYOUT_CHECKS=1,_func)

$(filter %-shift,$(FINAL_SESSIONS)): final-session-%-shift:
	$(call PNR_STAGE,$*,final_timing,MODE=shift,_shift)

final-timing-bank: final-session-oit_bank-func final-session-oit_bank-shift
	$(CHECK_FINAL) oit_bank

final-timing-top: final-session-oit_top-func final-session-oit_top-shift
	$(CHECK_FINAL) oit_top

final-timing: final-timing-bank final-timing-top

# Make the top miss hold at FF in a copy of its func table, which the gate must catch
FINAL_BAD_BUILD ?= build/final_bad

final-timing-bad: final-session-oit_top-func final-session-oit_top-shift
	rm -rf $(FINAL_BAD_BUILD)/oit_top
	mkdir -p $(FINAL_BAD_BUILD)/oit_top
	cp build/oit_top/final_timing_shift.tsv build/oit_top/final_checks.tsv $(FINAL_BAD_BUILD)/oit_top/
	awk -F '\t' -v OFS='\t' '$$3 == "FF" && $$4 == "hold" { $$5 = "-3.50"; $$6 = "-3.50"; $$7 = 1 } { print }' \
	  build/oit_top/final_timing_func.tsv > $(FINAL_BAD_BUILD)/oit_top/final_timing_func.tsv
	! cmp -s build/oit_top/final_timing_func.tsv $(FINAL_BAD_BUILD)/oit_top/final_timing_func.tsv
	$(CHECK_FINAL) --tables $(FINAL_BAD_BUILD) oit_top > $(FINAL_BAD_BUILD)/oit_top/check_final.log 2>&1 || true
	cat $(FINAL_BAD_BUILD)/oit_top/check_final.log
	if grep -q '^  FAIL  *final/oit_top/hold/func/FF ' $(FINAL_BAD_BUILD)/oit_top/check_final.log \
	    && grep -q '^check_final: FAIL' $(FINAL_BAD_BUILD)/oit_top/check_final.log; then \
	  echo "check_final: the hold miss was caught"; \
	else \
	  echo "check_final: the hold miss was not caught"; exit 1; \
	fi

# Report the setup slack at SS of the paths that the kit update slows most, on sign-off's extraction
# where sign-off has judged the layout
KIT_MARGIN_BUILD ?= build/oit_top

kit-margin:
	mkdir -p $(KIT_MARGIN_BUILD)
	set -o pipefail; DESIGN=oit_top BUILD_DIR=build/oit_top SDC=constraints/oit_top.sdc \
	  PARASITICS=build/signoff/oit_top/parasitics OUT=$(KIT_MARGIN_BUILD) \
	  $(PLACE_ROUTE) scripts/kit_margin.tcl 2>&1 | tee $(KIT_MARGIN_BUILD)/kit_margin.log

.PHONY: $(FINAL_SESSIONS) final-timing final-timing-bank final-timing-top final-timing-bad kit-margin
